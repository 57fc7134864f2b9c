#!/usr/bin/env bash
# Project test suite
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step with its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  echo "test: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log"
    echo "test: $name FAILED in $(( $(date +%s) - start )) s, log in $log"
  fi
}

# Check that a sign-off report ended on an accepted verdict
verdict() {
  local log=$1
  shift
  "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ "$status" -eq 0 ] && grep -q -E "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log.out"
}

# Model and unit tests
step model python3 -m pytest -q -p no:cacheprovider model
step unit_datapath bash tests/unit/datapath/run.sh
step unit_control bash tests/unit/control/run.sh
step unit_interface bash tests/unit/interface/run_tests.sh

# Bench and mutants on the RTL
step signoff_function verdict build/ci/signoff_function \
  signoff run signoff/papr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Pass latencies and register file depths
step latency bash tests/latency/run.sh

# Flow through placement, with its constraint, macro and supply checks
step flow make place

# Scan chains by placement, and a shift through every chain
step scan make scan

# Constraints and taps on the placed and stitched database
step signoff_early verdict build/ci/signoff_early \
  signoff run signoff/papr.toml --early build/papr/3_5_scan.odb --out build/signoff/ci-early

# Floorplan and scan targets, and the check's own failing case
step floorplan bash tests/test_check_floorplan.sh

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
