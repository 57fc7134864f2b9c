#!/usr/bin/env bash
# Top-level testbench runner
#
# Usage: tests/run_bench.sh [-p period_ns] [-G NAME=VALUE] [run ...]
# A run is a test name (workload, stream, ...); with none given, every sign-off run is made.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

period=1
parameters=()
while getopts "p:G:" option; do
  case $option in
    p) period=$OPTARG ;;
    G) parameters+=("-G$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Sign-off runs, one plusargs entry each
declare -A runs=(
  [workload]="+test=workload"
  [iterations]="+test=iterations"
  [grids_full]="+test=grids_full"
  [apply_set]="+test=apply_set"
  [core_reset]="+test=core_reset"
  [cfg_reset]="+test=cfg_reset"
  [ready_drops]="+test=ready_drops"
  [threshold]="+test=threshold"
  [random]="+test=random +seed=7"
  [mask]="+test=mask"
  [saturation]="+test=saturation"
  [stream]="+test=stream"
)
order=(workload iterations grids_full apply_set core_reset cfg_reset ready_drops threshold random mask saturation stream)
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${order[@]}")
fi

# Build the bench as sign-off does
build=build/tb/bench${parameters[*]:+_${parameters[*]//[^A-Za-z0-9]/_}}
mkdir -p "$build"
echo "run_bench: building in $build"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module papr_tb --prefix Vbench -o bench \
  --Mdir "$build/obj" -Irtl "${parameters[@]}" \
  tb/models/*.v rtl/*.v tb/papr_tb.sv > "$build/verilate.log" 2>&1 || { tail -20 "$build/verilate.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; exit 1; }

# Run up to four at a time
echo "run_bench: ${#selected[@]} runs at clk_core period $period ns"
pids=()
for name in "${selected[@]}"; do
  args=${runs[$name]:-"+test=$name"}
  (
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$build/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    printf '%s %.1f\n' "$name" "$seconds" > "$build/$name.time"
  ) &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
done
wait

# Summarize
passed=0
failed=0
for name in "${selected[@]}"; do
  log=$build/$name.log
  seconds=$(cut -d' ' -f2 "$build/$name.time")
  last=$(grep -v '^- \|^FIGURE\|^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    passed=$((passed + 1))
    printf '%-12s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
  fi
done
echo "run_bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
