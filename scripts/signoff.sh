#!/usr/bin/env bash
# Sign-off run and the project's own checks
#
# Usage: scripts/signoff.sh [SIGNOFF_ARGUMENTS...], from make signoff once the GDS is built.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/papr}
reports=$build/reports
logs=$build/logs/signoff
mkdir -p "$reports" "$logs"
summary=$reports/signoff_summary.txt
: > "$summary"
passed=0
failed=0

# Run one check with its log and add its verdict to the summary
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff: $name started, log in $logs/$name.log"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-16s PASS  %5d s\n' "$name" $(( $(date +%s) - start )) | tee -a "$summary"
  else
    failed=$((failed + 1))
    tail -n 15 "$logs/$name.log"
    printf '%-16s FAIL  %5d s  %s\n' "$name" $(( $(date +%s) - start )) "$logs/$name.log" | tee -a "$summary"
  fi
}

# Accept the command's verdict only on its own last line
# OPEN passes here, since every miss it names stands in signoff/pending.
verdict() {
  signoff run signoff/papr.toml --out build/signoff/papr "$@"
  grep -q -E "^SIGNOFF (PASS|OPEN)" "$logs/command.log"
}

for file in "$build/6_final.odb" "$build/6_final.spef" "$build/6_final.gds" "$build/2_1_floorplan.odb" "$reports/scan_chains_tree.rpt"; do
  [ -f "$file" ] || { echo "signoff: $file is missing, build it with make gds"; exit 1; }
done

# Sign-off command
step command verdict "$@"

# Own checks on the final database
step scan_shift bash tests/scan/run.sh "$build/6_final.odb" "$reports/scan_chains_tree.rpt"
step reset bash tests/reset/run.sh "$build/6_final.odb"
step floorplan python3 scripts/check_floorplan.py --floorplan "$build/2_1_floorplan.odb" --placed "$build/6_final.odb"
step vt_mix python3 scripts/vt_mix.py "$build/6_final.odb"
step clocks bash scripts/clock_report.sh "$build/6_final.odb" "$build/6_final.spef"
step regfile_ports bash scripts/regfile_ports.sh "$build/6_final.odb" "$build/6_final.spef"
step latency bash tests/latency/run.sh

# ECO holding the SRAMs still in scan shift, on its own database and patched copy
# The checks of the ECO write under its own folder, so that the 1.1 reports stay beside them.
eco=$build/7_sram_shift
eco_build=$build/sram_shift
eco_src=$eco_build/src
eco_verdict() {
  signoff run signoff/papr_sram_shift.toml --out build/signoff/papr-sram_shift "$@"
  grep -q -E "^SIGNOFF (PASS|OPEN)" "$logs/eco_command.log"
}
for file in "$eco.odb" "$eco.spef" "$eco.gds" "$eco_src/design.json" "$eco_build/1_synth.v"; do
  [ -f "$file" ] || { echo "signoff: $file is missing, build it with make eco-sram_shift"; exit 1; }
done
mkdir -p "$eco_build/reports"
step eco_command eco_verdict "$@"
step eco_scan_shift env SCAN_WORK="$PWD/$eco_build/scan_sim" \
  bash "$eco_src/tests/scan/run.sh" "$PWD/$eco.odb" "$PWD/$reports/scan_chains_tree.rpt"
step eco_reset env RESET_WORK="$eco_build/reset_sim" bash tests/reset/run.sh "$eco.odb"
step eco_floorplan python3 scripts/check_floorplan.py --floorplan "$build/2_1_floorplan.odb" --placed "$eco.odb" \
  --tied-low '*.u_clock_gate.u_cell'
step eco_vt_mix python3 scripts/vt_mix.py "$eco.odb"
step eco_clocks env BUILD="$eco_build" SDC_FUNC="$eco_src/constraints/papr_func.sdc" \
  bash scripts/clock_report.sh "$eco.odb" "$eco.spef"
step eco_regfile_ports env BUILD="$eco_build" SDC_FUNC="$eco_src/constraints/papr_func.sdc" \
  bash scripts/regfile_ports.sh "$eco.odb" "$eco.spef"
step eco_latency bash "$eco_src/tests/latency/run.sh"

# Compact derivative
# The patched scan test runs from inside its copy, so it is given absolute paths.
compact=build/papr_compact
compact_src=$compact/sram_shift/src
compact_verdict() {
  signoff run signoff/papr_compact.toml --out build/signoff/papr_compact "$@"
  grep -q -E "^SIGNOFF (PASS|OPEN)" "$logs/compact_command.log"
}
for file in "$compact/6_final.odb" "$compact/6_final.spef" "$compact/6_final.gds" "$compact/2_1_floorplan.odb" \
  "$compact/reports/scan_chains_tree.rpt" "$compact/1_synth.v" "$compact_src/design.json"; do
  [ -f "$file" ] || { echo "signoff: $file is missing, build it with make compact"; exit 1; }
done
step compact_command compact_verdict "$@"
step compact_scan_shift bash "$compact_src/tests/scan/run.sh" "$PWD/$compact/6_final.odb" \
  "$PWD/$compact/reports/scan_chains_tree.rpt"
step compact_reset bash tests/reset/run.sh "$compact/6_final.odb"
step compact_floorplan python3 scripts/check_floorplan.py --settings flow/papr_compact/setup.tcl \
  --floorplan "$compact/2_1_floorplan.odb" --placed "$compact/6_final.odb" --tied-low '*.u_clock_gate.u_cell'
step compact_vt_mix env BUILD="$compact" python3 scripts/vt_mix.py "$compact/6_final.odb"
step compact_clocks env BUILD="$compact" FLOW_BLOCK=flow/papr_compact SDC_FUNC="$compact_src/constraints/papr_func.sdc" \
  bash scripts/clock_report.sh "$compact/6_final.odb" "$compact/6_final.spef"
step compact_regfile_ports env BUILD="$compact" FLOW_BLOCK=flow/papr_compact SDC_FUNC="$compact_src/constraints/papr_func.sdc" \
  bash scripts/regfile_ports.sh "$compact/6_final.odb" "$compact/6_final.spef"
step compact_latency bash "$compact_src/tests/latency/run.sh"
for corner in SS FF; do
  step "compact_scan_enable_${corner,,}" env BUILD="$compact" FLOW_BLOCK=flow/papr_compact \
    SDC_FUNC="$compact_src/constraints/papr_func.sdc" CORNER=$corner CHECK_DB="$compact/6_final.odb" \
    CHECK_SPEF="$compact/6_final.spef" PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" THREADS="${THREADS:-4}" \
    timeout 3600 openroad -no_init -exit scripts/scan_enable_timing.tcl
done

grep -h -E "^SIGNOFF " "$logs/command.log" "$logs/eco_command.log" | tee -a "$summary"
grep -h -E "^SIGNOFF " "$logs/compact_command.log" | tee -a "$summary"
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
