#!/bin/sh
# Shows that each watch of the bench fails on a design that breaks its rule. Each case copies the
# sources into a scratch folder, breaks one line of the RTL or one bind of a watch there, runs
# tests/run_bench.sh on the copy with the named runs, and expects the watch's own message in a
# log. The checkout is not changed. Usage: tests/watch_selfcheck.sh [scratch folder [case ...]];
# exits 1 if a watch stays silent.
set -u
cd "$(dirname "$0")/.."
scratch=${1:-build/watch_selfcheck}
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
[ $# -gt 1 ] && shift && only=" $* " || only=""

missed=""

# name, file, line text before, line text after, runs, expected message
check() {
  name=$1 file=$2 before=$3 after=$4 runs=$5 message=$6
  [ -z "$only" ] || case "$only" in *" $name "*) ;; *) return ;; esac
  copy="$scratch/$name"
  mkdir -p "$copy/tests"
  cp -r rtl tb design.json "$copy/"
  cp -r tests/cases tests/run_bench.sh "$copy/tests/"
  if ! grep -qF "$before" "$copy/$file"; then
    echo "$name: the line to break is not in $file"
    missed="$missed $name"
    return
  fi
  BEFORE="$before" AFTER="$after" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
assert text.count(os.environ["BEFORE"]) == 1, "the line to break is not unique"
open(path, "w").write(text.replace(os.environ["BEFORE"], os.environ["AFTER"]))
' "$copy/$file" || { missed="$missed $name"; return; }
  BENCH_OUT="$copy/out" sh "$copy/tests/run_bench.sh" $runs > "$copy/bench.txt" 2>&1
  if grep -qF "$message" "$copy"/out/*.log; then
    echo "$name: caught ($(grep -lF "$message" "$copy"/out/*.log | xargs -n1 basename | tr '\n' ' '))"
  else
    echo "$name: NOT caught"
    missed="$missed $name"
  fi
}

# the next block's read may pick the block still being visited, whose change is in flight
check state_word rtl/idc_lane_parser.sv \
  "if (visit_needed[j] && 6'(j) > fetch_block) next_needed = 6'(j);" \
  "if (visit_needed[j] && 6'(j) >= fetch_block) next_needed = 6'(j);" \
  "workload lossless" "while a change of it is still in flight"

# a visit that ends at age 4 leaves its last write-back to the next cycle, at age 5
check late_write_back rtl/idc_lane_parser.sv \
  "assign end_write   = visit_end && need_final && (age >= 3'd4 || !want_fetch);" \
  "assign end_write   = visit_end && need_final && (age >= 3'd5 || !want_fetch);" \
  "workload lossless" "cycles after its read or write-back"

# a word read ahead of an element that was not taken is kept for a later visit start
check stale_read rtl/idc_lane_parser.sv \
  "end else if (fetch_state == 2'd1 && !visit_start) begin" \
  "end else if (1'b0) begin" \
  "workload lossless" "with a word that the SRAM does not hold"

# a visit of stages 1 to 3 never writes back its last change
check lost_write_back rtl/idc_lane_parser.sv \
  "      need_final = dirty;" \
  "      need_final = 1'b0;" \
  "workload lossless" "with a change that was not written back"

# the ring node withdraws its register request without waiting for the acknowledge
check request rtl/idc_ring_node.sv \
  "end else if (access_request && access_acknowledge_sync) begin" \
  "end else if (access_request) begin" \
  "ring" "request withdrawn before its acknowledge was seen"

# the dispatcher chooses a lane without asking whether its waiting slot is free
check record rtl/idc_dispatcher.sv \
  "assign candidates[i] = choose_lanes[i] && seg_ready[i] && (ring_room[i] >= words_needed);" \
  "assign candidates[i] = choose_lanes[i] && (ring_room[i] >= words_needed);" \
  "workload backtoback" "record offered while the waiting slot is full"

# mutant 0: the dispatcher closes an image on a lane without asking whether its waiting slot is free
check close_record rtl/idc_dispatcher.sv \
  "assign close_candidates[i] = image_lanes[i] && seg_ready[i];" \
  "assign close_candidates[i] = image_lanes[i];" \
  "truncation errors mixed" "mutant 0 claim broken"

# mutant 23: the flush after a cut ahead of the first bit plane sends updates with plane as it stands
check plane_read rtl/idc_lane_parser.sv \
  "if (flush_block >= blocks || !((truncated || last_stage != 3'd4) && store_used)) begin" \
  "if (flush_block >= blocks || !(truncated || last_stage != 3'd4)) begin" \
  "truncation errors" "mutant 23 claim broken"

# mutant 26: a pass cut short still reads the state word of its next block
check read_after_cut rtl/idc_lane_parser.sv \
  "assign want_fetch = (phase == PHASE_PASS) && fetch_state == 2'd0 && fetch_block < blocks && !truncated;" \
  "assign want_fetch = (phase == PHASE_PASS) && fetch_state == 2'd0 && fetch_block < blocks;" \
  "truncation" "mutant 26 claim broken"

# the 2048x39 gate drops its clock on writes, so a write reaches a macro with its clock gated
check sram_gate_write rtl/idc_sram_2048x39.sv \
  ".enable      (enable)," \
  ".enable      (enable & ~write)," \
  "ring" "while the macro's clock is gated"

# the 256x256 gate's test enable tied high, so the lane stores' clocks run in idle cycles
check sram_gate_idle rtl/idc_sram_256x256.sv \
  ".test_enable (1'b0)," \
  ".test_enable (1'b1)," \
  "ring" "without an access"

# the SRAM gate watch left off the lane stores, so it sees 26 macros
check sram_gate_count tb/idc_tb_sram_gate_watch.sv \
  "bind idc_sram_256x256 idc_tb_sram_gate_watch u_gate_watch (
  .clk       (clk),
  .gated_clk (gated_clk),
  .enable    (enable),
  .write     (write)
);" \
  "" \
  "ring" "SRAM gate watch on 26 macros, not 30"

# the claim watches' count check, on a run of a case that the bench does not have, so nothing is decoded
if [ -z "$only" ] || case "$only" in *" reach "*) true ;; *) false ;; esac; then
  bench=$(ls "$scratch"/*/out/obj/idc_tb 2>/dev/null | head -1)
  if [ -z "$bench" ]; then
    echo "reach: no bench built to run"
    missed="$missed reach"
  else
    "$bench" +test=none +period_ns=0.952 > "$scratch/reach.log" 2>&1
    if grep -qF "mutant 0 claim watch checked no offer" "$scratch/reach.log" \
       && grep -qF "mutant 23 claim watch checked no plane window" "$scratch/reach.log"; then
      echo "reach: caught (reach.log)"
    else
      echo "reach: NOT caught"
      missed="$missed reach"
    fi
  fi
fi

[ -z "$missed" ] || { echo "not caught:$missed"; exit 1; }
echo "every watch caught its broken design"
