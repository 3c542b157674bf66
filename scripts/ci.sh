#!/usr/bin/env bash
# Checks run on every landing; the last line counts them as 'N passed, N failed'
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-$(nproc)}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -20 "$out/$name.log"
  fi
}

# A signoff run passes here only with a PARTIAL or PASS verdict
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

# Model and unit tests
step model python3 model/test_model.py
step divider bash tests/unit/run_divider.sh

# Function at both levels, with coverage and mutants at the top
step signoff_top_function signoff_step "$out/signoff_top_function.txt" signoff/damselfly_qeq.toml \
  --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/signoff/damselfly_qeq"
step signoff_partition_function signoff_step "$out/signoff_partition_function.txt" signoff/qeq_partition.toml \
  --only lock,design,bench,coverage -j "$cores" --out "$out/signoff/qeq_partition"

# Own checks on the RTL
step latency_legs python3 scripts/latency_legs.py
step four_state_reset python3 scripts/four_state_reset.py --via-yosys

# Partition flow through global placement, with its own checks
step partition_gpl make partition-gpl NUM_CORES="$cores"
step check_floorplan make check-floorplan NUM_CORES="$cores"

# Constraints and taps before routing, on every level
step early_partition signoff_step "$out/early_partition.txt" signoff/qeq_partition.toml \
  -j "$cores" --early build/qeq_partition/3_gpl.odb --out "$out/early/qeq_partition"
step top_synth make top-synth NUM_CORES="$cores"
step early_top signoff_step "$out/early_top.txt" signoff/damselfly_qeq.toml \
  -j "$cores" --early build/damselfly_qeq/1_synth.v --out "$out/early/damselfly_qeq"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
