#!/usr/bin/env bash
# Project test suite
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
: > build/ci/results

# Run one step with its log
# Each step writes its result to a file, so that steps run in a background group count too.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start
  start=$(date +%s)
  echo "test: $name started"
  if "$@" > "$log" 2>&1; then
    echo "$name passed" >> build/ci/results
    echo "test: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "$name FAILED" >> build/ci/results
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

# Flow through placement, scan and the floorplan check, beside the RTL tests
# The flow needs nothing from the RTL tests, so it runs in the background to keep CI within its aim.
(
  # Flow through placement, with its constraint, macro and supply checks
  step flow make place

  # Scan chains by placement, and a shift through every chain
  step scan make scan

  # Constraints and taps on the placed and stitched database
  step signoff_early verdict build/ci/signoff_early \
    signoff run signoff/papr.toml --early build/papr/3_5_scan.odb --out build/signoff/ci-early

  # Floorplan and scan targets, and the check's own failing case
  step floorplan bash tests/test_check_floorplan.sh
) &
flow_group=$!

# Model and unit tests
step model python3 -m pytest -q -p no:cacheprovider model
step unit_datapath bash tests/unit/datapath/run.sh
step unit_control bash tests/unit/control/run.sh
step unit_interface bash tests/unit/interface/run_tests.sh

# Bench and mutants on the RTL
step signoff_function verdict build/ci/signoff_function \
  signoff run signoff/papr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Bench and mutants of the ECO on its patched copy
step eco_function verdict build/ci/eco_function \
  bash -c "make eco-sram_shift-src && signoff run signoff/papr_sram_shift.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco-function"

# Bench and mutants of the compact derivative on its patched copy
step compact_function verdict build/ci/compact_function \
  bash -c "make compact-src && signoff run signoff/papr_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-compact-function"

# Pass latencies and register file depths
step latency bash tests/latency/run.sh

wait "$flow_group"

# Count the results
passed=$(grep -c " passed$" build/ci/results || true)
failed=$(grep -c " FAILED$" build/ci/results || true)
failures=($(sed -n 's/ FAILED$//p' build/ci/results))
if [ $((passed + failed)) -ne 12 ]; then
  echo "tests: $((passed + failed)) results for 12 steps"
  failed=$((failed + 1))
fi
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
