#!/usr/bin/env bash
# Clock tree report at SS and FF
# Usage: scripts/clock_report.sh DB [SPEF], with the report in $BUILD/reports/clock_report.txt (BUILD defaults to build/papr)
# CLOCK_CORNERS="SS TT FF" adds the typical corner, whose figures the integration notes give.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "clock_report: FAIL, usage: $0 DB [SPEF]"
  exit 2
fi
db=$(realpath -m -s --relative-base="$root" -- "$1")
spef=""
[ $# -eq 2 ] && spef=$(realpath -m -s --relative-base="$root" -- "$2")
cd "$root"

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export BUILD=${BUILD:-build/papr}
export FLOW_BLOCK=${FLOW_BLOCK:-flow/papr}
export THREADS=${THREADS:-4}
export SDC_FUNC=${SDC_FUNC:-constraints/papr_func.sdc}
limit=${CHECK_TIMEOUT:-3600}
reports=$BUILD/reports
logs=$BUILD/logs
report=$reports/clock_report.txt
mkdir -p "$reports" "$logs"
corners=${CLOCK_CORNERS:-SS FF}
for corner in $corners; do
  case $corner in
    SS|TT|FF) ;;
    *) echo "clock_report: FAIL, corner $corner is not SS, TT or FF"; exit 2 ;;
  esac
done
rm -f "$report" "$reports"/clock_report_ss.txt "$reports"/clock_report_tt.txt "$reports"/clock_report_ff.txt

# Check the inputs
command -v openroad > /dev/null || { echo "clock_report: FAIL, openroad is not on the path"; exit 1; }
for file in "$db" $spef; do
  [ -f "$file" ] && [ -r "$file" ] || { echo "clock_report: FAIL, $file is missing or unreadable"; exit 1; }
done

# Measure one corner in its own session
# A corner counts only with its report complete: the four tables and a result line.
failed=0
reasons=""
run_corner() {
  local corner=$1
  local lower=${corner,,}
  local log=$logs/clock_report_$lower.log
  local part=$reports/clock_report_$lower.txt
  local start
  start=$(date +%s)
  echo "clock_report: $corner session started, log in $log"
  CORNER=$corner CHECK_DB=$db CHECK_SPEF=$spef CHECK_REPORT=$part \
    timeout "$limit" openroad -no_init -exit scripts/clock_report.tcl > "$log" 2>&1
  local status=$?
  grep -h -e "^CHECK FAIL" -e "^FAIL" -e "^Result" "$log"
  if [ "$status" -eq 124 ]; then
    echo "clock_report: FAIL, the $corner session timed out after $limit s"
    reasons="$reasons; $corner: timed out after $limit s"
    failed=1
  elif [ "$status" -ne 0 ]; then
    local found
    found=$(sed -n -e "s/^CHECK FAIL: /; $corner: /p" -e "s/^FAIL /; $corner: /p" "$log" | tr -d '\n')
    [ -n "$found" ] || tail -n 5 "$log"
    reasons="$reasons${found:-; $corner: exited with status $status}"
    echo "clock_report: FAIL, the $corner session exited with status $status"
    failed=1
  elif [ "$(grep -c -e "^clock  *registers" -e "^clk_cfg - clk_core mean insertion" -e "^SRAM clock pin" \
      -e "^clock  *port registers" "$part")" -ne 4 ] || ! grep -q "^Result: PASS at $corner" "$part"; then
    echo "clock_report: FAIL, the $corner report $part is incomplete"
    reasons="$reasons; $corner: incomplete report"
    failed=1
  fi
  echo "clock_report: $corner session done in $(( $(date +%s) - start )) s"
}
for corner in $corners; do
  run_corner "$corner"
done

# Write the report
{
  echo "Clock trees of $db at ${corners// /, }, one session a corner"
  echo
  for corner in $corners; do
    sed -n -e "s/^\(PASS\|FAIL\) /$corner  \1 /p" "$reports/clock_report_${corner,,}.txt" 2>/dev/null
  done
  echo
  if [ "$failed" -eq 0 ]; then
    echo "Result: PASS"
  else
    echo "Result: FAIL${reasons:+, ${reasons#; }}"
  fi
  for corner in $corners; do
    echo
    cat "$reports/clock_report_${corner,,}.txt" 2>/dev/null || echo "No $corner report"
  done
} > "$report"
sed -n '1,/^Result/p' "$report"
echo "clock_report: report in $report"
[ "$failed" -eq 0 ]
