#!/usr/bin/env bash
# Build and run the qeq_divider unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/divider/unit"
mkdir -p "$build"

verilator --binary -j 2 --timing -Wall -Wno-DECLFILENAME \
  --top-module qeq_divider_tb -Mdir "$build" -o qeq_divider_tb \
  "$root/rtl/qeq_leading_zero_count.sv" \
  "$root/rtl/qeq_divider.sv" \
  "$root/tests/unit/qeq_divider_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

"$build/qeq_divider_tb" "$@" > "$build/run.log" 2>&1 || true
grep -v '^[0-9]* passed, [0-9]* failed$' "$build/run.log" || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [[ -z "$summary" ]]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ "$summary" == *", 0 failed" ]]
