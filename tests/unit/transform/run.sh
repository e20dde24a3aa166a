#!/bin/sh
# Build the transform unit bench and run it on each vector set given (default: all)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/transform}
mkdir -p "$out"
cd "$root"
verilator --binary --timing -O2 -j 4 -Wno-fatal --top-module tb_transform \
  -Mdir "$out/obj" -o tb_transform \
  rtl/idc_pkg.sv rtl/idc_sram_2048x39.sv rtl/idc_clock_gate.sv \
  tb/models/fakeram7_2048x39.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  rtl/idc_band_store.sv rtl/idc_line_store.sv rtl/idc_transform_column.sv \
  rtl/idc_transform_row.sv rtl/idc_transform_level.sv rtl/idc_output.sv rtl/idc_transform.sv \
  tests/unit/transform/tb_transform.sv > "$out/build.log"
# The vectors come from the committed model, so that work in progress there
# cannot change them.
rm -rf "$out/snapshot"
mkdir -p "$out/snapshot"
git archive HEAD model | tar -x -C "$out/snapshot"
export IDC_MODEL_PATH="$out/snapshot/model"

sets=${*:-smoke small medium wide clamp back onestrip}
status=0
for set in $sets; do
  python3 tests/unit/transform/make_vectors.py "$set" "$out/$set.hex"
  "$out/obj/tb_transform" +vectors="$out/$set.hex" +stall=${STALL:-0} +gap=${GAP:-0} \
    | tee "$out/$set.log" | grep -E "PASS|FAIL|MISMATCH|TIMEOUT|TKEEP|TLAST|TUSER|EV_|IMAGE_DONE|cycles a strip|steady" | head -40
  grep -q "^PASS" "$out/$set.log" || status=1
done
exit $status
