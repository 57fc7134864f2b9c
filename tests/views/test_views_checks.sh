#!/bin/bash
# View checks self-test

set -u
cd "$(dirname "$0")/../.."

export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export FLOW_BLOCK=${FLOW_BLOCK:-flow/papr}
export THREADS=${THREADS:-4}
SOURCE=${BUILD:-build/papr}
DATABASE=${VIEWS_DB:-$SOURCE/6_final.odb}
DATABASE_NAME=$(basename "$DATABASE")
export VIEWS_DB_NAME=$DATABASE_NAME
VIEWS_SIGNOFF=${VIEWS_SIGNOFF:-build/signoff/papr/report.json}
WORK=$SOURCE/views_faults
DAMAGE="python3 tests/views/damage.py"
passed=0
failed=0

# Build a scratch folder that links every view and table of the source build
scratch() {
    local name=$1
    local folder=$WORK/$name
    rm -rf "$folder"
    mkdir -p "$folder/views" "$folder/reports"
    ln -s "$(realpath "$DATABASE")" "$folder/$DATABASE_NAME"
    for file in "$SOURCE"/views/*; do
        ln -s "$(realpath "$file")" "$folder/views/"
    done
    for file in "$SOURCE"/reports/views_counts.txt "$SOURCE"/reports/views_ports.txt "$SOURCE"/reports/views_port_timing_*.txt; do
        ln -s "$(realpath "$file")" "$folder/reports/"
    done
    echo "$folder"
}

# Run a check and compare its verdict and one of its lines
expect() {
    local title=$1 status=$2 line=$3
    shift 3
    echo "== $title"
    "$@" > "$WORK/last.log" 2>&1
    local result=$?
    grep -E "CHECK FAIL|FLOW FAIL|Checks passed|^netlist, |^(setup|hold) " "$WORK/last.log" | head -n 8
    if [ "$result" -eq "$status" ] && grep -q -- "$line" "$WORK/last.log"; then
        echo "-- as expected (exit $result)"
        passed=$((passed + 1))
    else
        echo "-- NOT as expected: exit $result, wanted $status with '$line'"
        failed=$((failed + 1))
    fi
}

# Run the netlist and abstract check of one mode on a scratch folder
netlist_check() {
    local folder=$1 mode=$2 report=$3 spef=$4
    BUILD=$folder VIEWS_DB=$folder/$DATABASE_NAME VIEWS_MODE=$mode VIEWS_SIGNOFF=$report VIEWS_SPEF=$spef \
        openroad -no_init -exit flow/lib/views_check.tcl
}

# Run the timing model check on a scratch folder
model_check() {
    BUILD=$1 sta -no_init -exit flow/lib/views_liberty_check.tcl
}

for file in "$DATABASE" "$SOURCE/views/papr.lef" "$SOURCE/views/papr.v" "$SOURCE/views/papr_func.sdc" \
        "$SOURCE/views/papr_SS.lib" "$SOURCE/reports/views_port_timing_SS.txt"; do
    if [ ! -f "$file" ]; then
        echo "missing $file: run make views first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$WORK"
SPEF=""
[ -f "$SOURCE/views/papr.spef" ] && SPEF=$SOURCE/views/papr.spef
echo "views from $SOURCE, SPEF ${SPEF:-none}, sign-off report $VIEWS_SIGNOFF"

# Abstract
folder=$(scratch moved_pin)
$DAMAGE move_pin "$SOURCE/views/papr.lef" "$folder/views/papr.lef.new" "in_data[0]" 5.0
mv "$folder/views/papr.lef.new" "$folder/views/papr.lef"
expect "LEF with in_data[0] moved 5 um into the block" 1 "abstract pin in_data\[0\] is on M4 at the inside edge" \
    netlist_check "$folder" func "$VIEWS_SIGNOFF" "${SPEF/#$SOURCE/$folder}"

folder=$(scratch wide_outline)
$DAMAGE resize "$SOURCE/views/papr.lef" "$folder/views/papr.lef.new" 0.216
mv "$folder/views/papr.lef.new" "$folder/views/papr.lef"
die=$(awk '$1 == "SIZE" { printf "%.3f x %.3f um", $2, $4; exit }' "$SOURCE/views/papr.lef")
expect "LEF with the outline widened" 1 "the frozen die $die" \
    netlist_check "$folder" func "$VIEWS_SIGNOFF" "${SPEF/#$SOURCE/$folder}"

folder=$(scratch pin_on_m8)
$DAMAGE pin_layer "$SOURCE/views/papr.lef" "$folder/views/papr.lef.new" "cfg_wdata[5]" M8
mv "$folder/views/papr.lef.new" "$folder/views/papr.lef"
expect "LEF with cfg_wdata[5] on M8" 1 "abstract pin cfg_wdata\[5\] is on M8, above the top signal layer M7" \
    netlist_check "$folder" func "$VIEWS_SIGNOFF" "${SPEF/#$SOURCE/$folder}"

folder=$(scratch vdd_on_m8)
$DAMAGE pin_layer "$SOURCE/views/papr.lef" "$folder/views/papr.lef.new" VDD M8
mv "$folder/views/papr.lef.new" "$folder/views/papr.lef"
expect "LEF with the VDD straps on M8" 1 "abstract has no M9 strap of VDD" \
    netlist_check "$folder" func "$VIEWS_SIGNOFF" "${SPEF/#$SOURCE/$folder}"

folder=$(scratch open_m3)
$DAMAGE open_layer "$SOURCE/views/papr.lef" "$folder/views/papr.lef.new" M3 2.0
mv "$folder/views/papr.lef.new" "$folder/views/papr.lef"
expect "LEF with M3 unobstructed along the south edge" 1 "of M3 open away from the pins" \
    netlist_check "$folder" func "$VIEWS_SIGNOFF" "${SPEF/#$SOURCE/$folder}"

# Timing models
folder=$(scratch setup_arc)
$DAMAGE liberty_values "$SOURCE/views/papr_SS.lib" "$folder/views/papr_SS.lib.new" "in_data[0]" setup_rising 20
mv "$folder/views/papr_SS.lib.new" "$folder/views/papr_SS.lib"
expect "SS model with the setup of in_data[0] 20 ps larger" 1 "SS in_data\[0\] setup" model_check "$folder"

folder=$(scratch output_arc)
$DAMAGE liberty_values "$SOURCE/views/papr_FF.lib" "$folder/views/papr_FF.lib.new" out_valid rising_edge -10
mv "$folder/views/papr_FF.lib.new" "$folder/views/papr_FF.lib"
expect "FF model with out_valid 10 ps early" 1 "FF out_valid clock_to_output" model_check "$folder"

folder=$(scratch capacitance)
$DAMAGE liberty_capacitance "$SOURCE/views/papr_TT.lib" "$folder/views/papr_TT.lib.new" "cfg_wdata[3]" 0.5
mv "$folder/views/papr_TT.lib.new" "$folder/views/papr_TT.lib"
expect "TT model with cfg_wdata[3] 0.5 fF heavier" 1 "TT cfg_wdata\[3\] capacitance" model_check "$folder"

# Netlist and SPEF against the sign-off
folder=$(scratch no_report)
expect "netlist check without a sign-off report" 1 "no sign-off report" \
    netlist_check "$folder" func "$folder/no_report.json" "${SPEF/#$SOURCE/$folder}"

if [ -n "$SPEF" ]; then
    # Take the slack of the undamaged views as a stand-in where the sign-off report is missing
    reference=$VIEWS_SIGNOFF
    odb_hash=$(sha256sum "$DATABASE" | cut -d ' ' -f 1)
    if [ ! -f "$reference" ]; then
        folder=$(scratch clean)
        netlist_check "$folder" func "$folder/none.json" "$folder/views/papr.spef" > "$WORK/clean.log" 2>&1
        read -r setup hold < <(sed -n -E 's/^netlist, .*: setup slack (-?[0-9.]+) ps at SS, hold slack (-?[0-9.]+) ps at FF$/\1 \2/p' "$WORK/clean.log")
        reference=$WORK/stand_in_report.json
        $DAMAGE signoff_report "$reference" "$odb_hash" \
            "setup_slack_func_SS_ns=$(echo "$setup / 1000" | bc -l)" "hold_slack_func_FF_ns=$(echo "$hold / 1000" | bc -l)"
        echo "no sign-off report: the undamaged views' own slack stands in for it"
    fi

    folder=$(scratch heavy_spef)
    $DAMAGE spef_capacitance "$SPEF" "$folder/views/papr.spef.new" 2
    rm "$folder/views/papr.spef"
    mv "$folder/views/papr.spef.new" "$folder/views/papr.spef"
    expect "SPEF with every capacitance doubled" 1 "slack .* in func mode, the sign-off" \
        netlist_check "$folder" func "$reference" "$folder/views/papr.spef"

    folder=$(scratch other_database)
    $DAMAGE signoff_report "$folder/other.json" "$(echo other | sha256sum | cut -d ' ' -f 1)" \
        setup_slack_func_SS_ns=0.0 hold_slack_func_FF_ns=0.0
    expect "sign-off report of another database" 1 "judged another $DATABASE_NAME" \
        netlist_check "$folder" func "$folder/other.json" "$folder/views/papr.spef"

    folder=$(scratch moved_figure)
    $DAMAGE report_figure "$reference" "$folder/moved.json" setup_slack_func_SS_ns 0.003
    expect "sign-off report with the setup figure 3 ps larger" 1 "setup slack .* at SS in func mode" \
        netlist_check "$folder" func "$folder/moved.json" "$folder/views/papr.spef"
else
    echo "== no SPEF in $SOURCE/views: the SPEF and slack cases need a routed database"
    failed=$((failed + 1))
fi

# Extraction rules
folder=$(scratch two_corners)
mkdir -p "$folder/platform"
for file in "$PLATFORM_DIR"/*; do
    ln -s "$file" "$folder/platform/"
done
rm -f "$folder/platform/rcx_patterns.rules" "$folder/views/papr.spef"
$DAMAGE two_corners "$PLATFORM_DIR/rcx_patterns.rules" "$folder/platform/rcx_patterns.rules"
expect "extraction rules with two corners" 1 "holds 2 corners" \
    env BUILD="$folder" PLATFORM_DIR="$folder/platform" VIEWS_STEP=extract openroad -no_init -exit flow/lib/views.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
