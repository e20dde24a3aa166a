#!/bin/sh
# Build the top-level testbench with the state word, handshake, mutant claim and SRAM gate watches and run every case; logs go to build/tb/
set -e
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
[ $# -gt 0 ] && runs="$*"
mkdir -p $out

# every RTL file, the package first, so units that are not yet listed in design.json still build
sources="rtl/idc_pkg.sv $(ls rtl/*.sv | grep -v idc_pkg.sv)"
models=$(ls tb/models/*.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 4 \
  --top-module idc_tb -Mdir $out/obj -o idc_tb \
  $models $sources tb/idc_tb_ring_node.sv tb/idc_tb.sv tb/idc_tb_state_watch.sv tb/idc_tb_mutant_watch.sv tb/idc_tb_handshake_watch.sv \
  tb/idc_tb_sram_gate_watch.sv \
  > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }

failed=""
for run in $runs; do
  start=$(date +%s.%N)
  $out/obj/idc_tb +test=$run +period_ns=0.952 > $out/$run.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own report lines start with "- "
  result=$(grep -v '^- ' $out/$run.log | tail -1)
  printf '%-14s %6.1f s  %s\n' $run $seconds "$result"
  # the watch is part of this build, so a run without its figure has lost it
  if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $out/$run.log \
     || ! grep -q '^FIGURE state_word_cycles ' $out/$run.log; then
    failed="$failed $run"
  fi
done

[ -z "$failed" ] || { echo "failed:$failed"; exit 1; }
