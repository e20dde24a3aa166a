#!/bin/sh
# Equivalence proofs of the release 1.0 mutant survivors 0, 1, 23 and 26, and of mutant 25 to see
# a failure. Usage: tests/mutant_proofs.sh [scratch folder [case ...]]; exits 1 unless every case
# is proved. MUTANT_PROOF_WALL (seconds) replaces each case's budget.
set -u
cd "$(dirname "$0")/.."
scratch=${1:-build/mutant_proofs}
[ $# -gt 0 ] && shift
cases=${*:-0 1 23 26}
ref_wall=120
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd -P)
tool=$(pwd)/tools/mutant_proof.sh
start_all=$(date +%s)

# case: level, budget in seconds, file, line text before, line text after
describe() {
  case $1 in
    # lane 2's seg_ready stuck at 1 in its accept: needs the dispatcher, which offers a record
    # only to a lane that was ready when it was chosen
    0) set -- dispatch_lane 180 rtl/idc_lane.sv \
         "assign accept    = seg_valid && seg_ready;" \
         "assign accept    = seg_valid;" ;;
    # bit 0 of BitDepthDC stuck at 1 in the third case of the DC quantization factor
    1) set -- parser 120 rtl/idc_lane_parser.sv \
         "else if ({1'b0, bitdepth_dc} > half + 6'd10) q = {1'b0, bitdepth_dc} - 6'd10;" \
         "else if ({1'b0, bitdepth_dc[4:1], 1'b1} > half + 6'd10) q = {1'b0, bitdepth_dc} - 6'd10;" ;;
    # bit 3 of plane stuck at 1 at the end of a gaggle that is not the last of the DC values or
    # AC bit depths (the arm where plane holds, as the sign-off's mutated netlist has it)
    23) set -- parser 180 rtl/idc_lane_parser.sv \
         "gaggle_start <= gaggle_stop;" \
         "gaggle_start <= gaggle_stop; plane[3] <= 1'b1;" ;;
    # visit_tran_b cleared instead of held in a pass cycle that cuts and does not fit; the flag
    # leaves the parser as bit 0 of the state word written back, so the parser alone differs
    26) set -- parser 330 rtl/idc_lane_parser.sv \
         "item_done <= '1;" \
         "item_done <= '1; visit_tran_b <= 1'b0;" ;;
    # killed by flat: lane goes on to the AC bit depths when BitDepthAC is 0
    25) set -- parser 120 rtl/idc_lane_parser.sv \
         "if (stop_after_dc || depth_ac == 5'd0) begin" \
         "if (stop_after_dc) begin" ;;
    *) return 1 ;;
  esac
  level=$1 wall=${MUTANT_PROOF_WALL:-$2} file=$3 before=$4 after=$5
}

copy_sources() {
  mkdir -p "$1/tests"
  cp -r rtl "$1/"
  cp -r tests/mutant_proofs "$1/tests/"
}

seconds() { echo $(($(date +%s) - $1)); }

verdict() {
  case $1 in
    0) echo "proved" ;;
    1) echo "not proved" ;;
    *) echo "undecided" ;;
  esac
}

what() {
  case $1 in
    0) echo "equivalent" ;;
    1) echo "a difference" ;;
    2) echo "no answer" ;;
    124) echo "killed at the wall-clock limit" ;;
    *) echo "refused or failed" ;;
  esac
}

failed=0
levels_done=" "
for name in $cases; do
  if ! describe "$name"; then
    echo "mutant $name: unknown case"
    failed=1
    continue
  fi

  # the mutant, written into a copy by the text of its line
  copy=$scratch/mutant$name
  copy_sources "$copy/src"
  if ! grep -qF "$before" "$copy/src/$file"; then
    echo "mutant $name: not proved: the line to mutate is not in $file"
    failed=1
    continue
  fi
  if ! BEFORE="$before" AFTER="$after" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["BEFORE"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["BEFORE"], os.environ["AFTER"]))
' "$copy/src/$file"; then
    echo "mutant $name: not proved: the line to mutate is not unique in $file"
    failed=1
    continue
  fi
  diff "$file" "$copy/src/$file" > "$copy/mutation.diff"

  # the unmutated design at this level, once: netlist, reference, and the check between them
  if [ "${levels_done#* $level=}" = "$levels_done" ]; then
    base=$scratch/orig_$level
    copy_sources "$base/src"
    t=$(date +%s)
    status=0
    sh "$tool" synth "$level" "$base/src" "$base/net" || status=$?
    [ $status -eq 0 ] && { sh "$tool" ref "$level" "$base/src" "$base/ref" || status=$?; }
    [ $status -eq 0 ] && { sh "$tool" check "$base/job" "$base/ref" "$base/net" "$level" $ref_wall || status=$?; }
    echo "level $level: unmutated RTL against its netlist: check exit $status ($(what $status)) in $(seconds $t) s"
    levels_done="$levels_done$level=$status "
  fi
  base=$scratch/orig_$level
  base_status=${levels_done#* $level=}
  base_status=${base_status%% *}

  t=$(date +%s)
  status=0
  sh "$tool" ref "$level" "$copy/src" "$copy/ref" || status=$?
  if [ $status -eq 0 ]; then
    sh "$tool" check "$copy/job" "$copy/ref" "$base/net" "$level" "$wall" || status=$?
  fi
  result=$(verdict $status)
  # a mutant is proved only if the netlist it was proved against is proved equal to the RTL too
  if [ "$result" = proved ] && [ "$base_status" != 0 ]; then
    result="undecided"
  fi
  echo "mutant $name: $result (level $level, $file: check exit $status, $(what $status), in $(seconds $t) s;" \
    "unmutated RTL against the netlist: exit $base_status)"
  [ "$result" = proved ] || failed=1
done

echo "total $(seconds $start_all) s; logs in $scratch"
exit $failed
