#!/usr/bin/env bash
# Register file port timing at SS and FF
# Usage: scripts/regfile_ports.sh DB [SPEF], with the report in $BUILD/reports/regfile_ports.txt (BUILD defaults to build/papr)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "regfile_ports: FAIL, usage: $0 DB [SPEF]"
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
report=$reports/regfile_ports.txt
mkdir -p "$reports" "$logs"
rm -f "$report" "$reports"/regfile_ports_ss.txt "$reports"/regfile_ports_ff.txt

# Check the inputs
command -v openroad > /dev/null || { echo "regfile_ports: FAIL, openroad is not on the path"; exit 1; }
for file in "$db" $spef; do
  [ -f "$file" ] && [ -r "$file" ] || { echo "regfile_ports: FAIL, $file is missing or unreadable"; exit 1; }
done

# Time one corner in its own session
failed=0
reasons=""
run_corner() {
  local corner=$1
  local lower=${corner,,}
  local log=$logs/regfile_ports_$lower.log
  local start
  start=$(date +%s)
  echo "regfile_ports: $corner session started, log in $log"
  CORNER=$corner CHECK_DB=$db CHECK_SPEF=$spef CHECK_REPORT=$reports/regfile_ports_$lower.txt \
    timeout "$limit" openroad -no_init -exit scripts/regfile_ports.tcl > "$log" 2>&1
  local status=$?
  grep -h -e "^CHECK FAIL" -e "^Result" "$log"
  if [ "$status" -eq 124 ]; then
    echo "regfile_ports: FAIL, the $corner session timed out after $limit s"
    reasons="$reasons; $corner: timed out after $limit s"
    failed=1
  elif [ "$status" -ne 0 ]; then
    local found
    found=$(sed -n -e "s/^CHECK FAIL: /; $corner: /p" -e "s/^Result: FAIL, /; $corner: /p" "$log" | tr -d '\n')
    [ -n "$found" ] || tail -n 5 "$log"
    reasons="$reasons${found:-; $corner: exited with status $status}"
    echo "regfile_ports: FAIL, the $corner session exited with status $status"
    failed=1
  fi
  echo "regfile_ports: $corner session done in $(( $(date +%s) - start )) s"
}
run_corner SS
run_corner FF

# Join the corners into one table
# Every row of both corner reports must parse, and every port needs setup and hold at SS and hold at FF.
missing=""
for corner in ss ff; do
  [ -f "$reports/regfile_ports_$corner.txt" ] || missing="$missing $corner"
done
if [ -n "$missing" ]; then
  table="No table, because the corner reports of${missing} are missing"
  reasons="$reasons; no table"
  failed=1
else
  table=$(awk '
    FNR == 1 { corner = (FILENAME ~ /_ss\.txt$/) ? "ss" : "ff"; rows = 0; ended[corner] = 0 }
    /^port / { rows = 1; next }
    /^Result: / { rows = 0; ended[corner] = 1; next }
    /^Parasitics: / && corner == "ss" { parasitics = $0 }
    /^Depth: / && corner == "ss" { depth = $0 }
    rows && NF == 0 { next }
    rows {
      if (NF != 6 || $1 !~ /^(read|write)[0-7]$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^(setup|hold)$/ || $4 !~ /^-?[0-9]+\.[0-9]$/) {
        print "unparsed line in the " corner " report: " $0; bad = 1; next
      }
      key = $1 SUBSEP corner SUBSEP $3
      if (key in slack) { print "two " corner " " $3 " rows for " $1; bad = 1 }
      slack[key] = $4; endpoint[key] = $5; count[$1] = $2
    }
    END {
      if (!ended["ss"] || !ended["ff"]) { print "a corner report has no result line"; bad = 1 }
      printf "%s\n%s\n\n", parasitics, depth
      printf "%-7s %9s %9s %9s %9s  %-44s  %s\n", "port", "endpoints", "setup SS", "hold SS", "hold FF", "worst setup endpoint (SS)", "worst hold endpoint (FF)"
      worst = 1e9
      for (kind = 0; kind < 2; kind++) {
        for (n = 0; n < 8; n++) {
          port = (kind ? "write" : "read") n
          s = port SUBSEP "ss" SUBSEP "setup"; h = port SUBSEP "ss" SUBSEP "hold"; f = port SUBSEP "ff" SUBSEP "hold"
          if (!(s in slack) || !(h in slack) || !(f in slack)) { print "missing figures for " port; bad = 1; continue }
          printf "%-7s %9d %9.1f %9.1f %9.1f  %-44s  %s\n", port, count[port], slack[s], slack[h], slack[f], endpoint[s], endpoint[f]
          if (slack[s] + 0 < worst) worst = slack[s] + 0
          if (slack[h] + 0 < worst) worst = slack[h] + 0
          if (slack[f] + 0 < worst) worst = slack[f] + 0
        }
      }
      printf "\nWorst port slack %.1f ps\n", worst
      exit bad
    }' "$reports"/regfile_ports_ss.txt "$reports"/regfile_ports_ff.txt 2>&1)
  if [ $? -ne 0 ]; then
    echo "$table"
    echo "regfile_ports: FAIL, the corner reports could not be joined"
    reasons="$reasons; the corner reports could not be joined"
    failed=1
  fi
fi

# Write the report
{
  echo "Register file ports, setup at SS and hold at SS and FF, one session a corner"
  echo "Database: $db"
  echo "$table"
  echo
  if [ "$failed" -eq 0 ]; then
    echo "Result: PASS"
  else
    echo "Result: FAIL${reasons:+, ${reasons#; }}"
  fi
  for corner in ss ff; do
    echo
    cat "$reports/regfile_ports_$corner.txt" 2>/dev/null || echo "No $corner report"
  done
} > "$report"
sed -n '1,/^Result/p' "$report"
echo "regfile_ports: report in $report"
[ "$failed" -eq 0 ]
