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

grep -h -E "^SIGNOFF " "$logs/command.log" | tee -a "$summary"
echo "signoff: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
