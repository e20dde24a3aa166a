#!/bin/sh
# Tries to prove the claims behind the equivalence arguments of mutants 0, 23 and 26 by induction,
# with the open model checker on the smallest level that holds each claim. Two engines race on
# each claim: property directed reachability (abc pdr) and k-induction (smtbmc with yices).
# Usage: tests/mutant_proofs_claims.sh [scratch folder [claim ...]]; claims are offer (0), plane (23) and
# cut (26). Exits 1 unless every claim is proved. CLAIM_WALL (seconds, 600) is each claim's budget,
# CLAIM_ENGINES (separated by ";") replaces the two engines, and CLAIM_RTL names another RTL
# folder, such as a broken copy from tests/watch_selfcheck.sh.
set -u
cd "$(dirname "$0")/.."
scratch=${1:-build/mutant_proofs_claims}
[ $# -gt 0 ] && shift
claims=${*:-offer plane cut}
wall=${CLAIM_WALL:-600}
depth=${CLAIM_DEPTH:-24}
engines=${CLAIM_ENGINES:-abc pdr;smtbmc yices}
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd -P)
root=$(pwd -P)
rtl=$(cd "${CLAIM_RTL:-rtl}" && pwd -P)
harness=$root/tests/mutant_proofs

failed=0
for claim in $claims; do
  case $claim in
    offer) top=idc_claim_offer
           files="$rtl/idc_pkg.sv $rtl/idc_dispatcher.sv $harness/idc_claim_offer.sv" ;;
    plane) top=idc_lane_parser
           files="$rtl/idc_pkg.sv $rtl/idc_lane_code.sv $rtl/idc_lane_parser.sv $harness/idc_claim_plane.sv" ;;
    cut)   top=idc_claim_cut
           files="$rtl/idc_pkg.sv $rtl/idc_lane_code.sv $rtl/idc_lane_parser.sv $rtl/idc_lane_store.sv $harness/idc_claim_cut.sv" ;;
    *) echo "claim $claim: unknown"; failed=1; continue ;;
  esac

  job=$scratch/$claim
  rm -rf "$job" "$job.sby"
  # The model is lowered to gates, because the dispatcher's header parse is a loop at word level
  # that the solvers refuse. Undriven nets and x values, the SRAM's read data among them, become
  # free inputs in every cycle.
  cat > "$job.sby" <<SBY
[options]
mode prove
depth $depth
timeout $wall

[engines]
$(echo "$engines" | tr ';' '\n')

[script]
read_slang $files --top $top
prep -top $top
flatten
memory_map
opt -fast
techmap
opt -fast
setundef -undriven -anyseq

SBY
  start=$(date +%s)
  status=0
  timeout $((wall + 120)) sby -f "$job.sby" > "$job.log" 2>&1 || status=$?
  seconds=$(($(date +%s) - start))
  summary=$(grep -E 'summary: engine_[0-9]+ \(.*\) (returned|did)|DONE' "$job.log" | sed 's/.*summary: //; s/.*\] //' | paste -sd';' -)
  if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$job.log"; then
    echo "claim $claim: proved in $seconds s ($summary)"
  elif grep -q 'DONE (FAIL' "$job.log"; then
    echo "claim $claim: not proved, a counterexample in $seconds s ($summary)"
    failed=1
  else
    echo "claim $claim: undecided after $seconds s, sby exit $status ($summary)"
    failed=1
  fi
done
exit $failed
