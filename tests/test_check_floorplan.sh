#!/bin/bash
# Floorplan check self-test

set -u
cd "$(dirname "$0")/.."

FLOORPLAN_DB=${FLOORPLAN_DB:-build/papr/2_1_floorplan.odb}
PLACED_DB=${PLACED_DB:-$(ls -t build/papr/3_*.odb 2>/dev/null | head -1)}
PLACED_DB=${PLACED_DB:-build/papr/2_2_pdn.odb}
SETTINGS=${SETTINGS:-flow/papr/setup.tcl}
WORK=build/constraints/faults
mkdir -p "$WORK"
passed=0
failed=0

# Run the check and compare its verdict and one of its lines
expect() {
    local title=$1 status=$2 line=$3
    shift 3
    echo "== $title"
    scripts/check_floorplan.py "$@" > "$WORK/last.log" 2>&1
    local result=$?
    grep -E "^(PASS|FAIL|SKIP) |^FLOORPLAN" "$WORK/last.log"
    if [ "$result" -eq "$status" ] && grep -q -- "$line" "$WORK/last.log"; then
        echo "-- as expected (exit $result)"
        passed=$((passed + 1))
    else
        echo "-- NOT as expected: exit $result, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}

for file in "$FLOORPLAN_DB" "$PLACED_DB" "$SETTINGS"; do
    if [ ! -f "$file" ]; then
        echo "missing $file: build the floorplan and placement first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

expect "flow databases" 0 "FLOORPLAN CHECK PASSED" \
    --floorplan "$FLOORPLAN_DB" --placed "$PLACED_DB" --settings "$SETTINGS"

echo "== making a copy with u_grid1 moved"
openroad -python -exit -no_splash -no_init tests/faults/move_macro.py "$PLACED_DB" "$WORK/moved_macro.odb" 2>&1 | grep -v "^OpenROAD\|^Features\|license\|ORD-0039"
expect "moved macro" 1 "FAIL macros/u_grid1/place" \
    --floorplan "$FLOORPLAN_DB" --placed "$WORK/moved_macro.odb" --settings "$SETTINGS"

echo "== making a copy with the die widened"
openroad -python -exit -no_splash -no_init tests/faults/resize_die.py "$PLACED_DB" "$WORK/wide_die.odb" 2>&1 | grep -v "^OpenROAD\|^Features\|license\|ORD-0039"
expect "changed outline" 1 "FAIL outline/frozen_die" \
    --floorplan "$FLOORPLAN_DB" --placed "$WORK/wide_die.odb" --settings "$SETTINGS"

echo "== holding the released layout to the compact derivative's settings"
expect "derivative outline" 1 "FAIL outline/die" \
    --floorplan "$FLOORPLAN_DB" --placed "$PLACED_DB" --settings flow/papr_compact/setup.tcl

echo "== making settings with signals up to M8"
sed -E 's/^(set signal_layers ).*/\1M2-M8/' "$SETTINGS" > "$WORK/wrong_layer.tcl"
expect "signal layer above M7" 1 "FAIL settings/signal_layers" \
    --floorplan "$FLOORPLAN_DB" --placed "$PLACED_DB" --settings "$WORK/wrong_layer.tcl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
