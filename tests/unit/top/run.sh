#!/bin/sh
# Run the top-level cases on a bench built in the given folder (default: every case)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:?usage: run.sh BUILD_FOLDER [CASE...]}
shift
cd "$root"
python3 tests/unit/top/make_vectors.py "$out/vectors"

cases=${*:-busy_gather ring_reset_late port_reset_skew port_reset_stray closed_one_strip}
passed=0
failed=0
for name in $cases; do
  log=$out/$name.log
  start=$(date +%s%N)
  "$out/obj/tb_top" +case="$name" +vectors="$out/vectors" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  grep -E "^(ERROR|$name: )" "$log" | head -12 | sed 's/^/  /'
  result=$(grep -E "^(PASS|FAIL) $name( |:|\$)" "$log" || true)
  if [ "$result" = "PASS $name" ] && ! grep -q -E '%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$result" ] || result="FAIL $name: no result line in $log"
  fi
  printf '%s (%d ms)\n' "$result" "$milliseconds"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
