#!/usr/bin/env bash
# Pass latencies and register file depth
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/tb/latency
mkdir -p "$build"

# Build and run one depth
run_depth() {
  local depth=$1
  local folder=$build/depth$depth
  echo "latency: building REGFILE_DEPTH $depth"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module papr_latency_tb -GREGFILE_DEPTH="$depth" -o bench --Mdir "$folder" -Irtl -j 4 \
    tb/models/*.v rtl/*.v tests/latency/papr_latency_tb.sv > "$folder.build.log" 2>&1 \
    || { tail -20 "$folder.build.log"; exit 1; }
  echo "latency: running REGFILE_DEPTH $depth"
  "$folder/bench" > "$folder.log" 2>&1 || true
}

status=0
declare -A cycles
for depth in 16 32 48; do
  run_depth "$depth"
  cycles[$depth]=$(sed -n 's/^latency: symbol_cycles //p' "$build/depth$depth.log")
  if ! grep -q "^latency: PASS" "$build/depth$depth.log"; then
    grep "FAIL" "$build/depth$depth.log" || tail -5 "$build/depth$depth.log"
    status=1
  fi
done

# Sign-off bench workload at the default depth
echo "latency: running the sign-off workload"
tests/run_bench.sh workload > "$build/workload.log" 2>&1 || status=1
cycles[bench]=$(sed -n 's/^FIGURE symbol_cycles //p' build/tb/bench/workload.log)

# Report
echo
echo "Pass latency at the SRAM pins, REGFILE_DEPTH 32 (cycles)"
sed -n 's/^latency: row|//p' "$build/depth32.log" \
  | awk -F'|' '{ printf "  %-26s %7s %8s %5s %6s %7s\n", $1, $2, $3, $4, $5, $6 }'
echo
printf '  %-26s %s\n' "build" "symbol_cycles"
for depth in 16 32 48; do
  printf '  %-26s %s\n' "latency bench, depth $depth" "${cycles[$depth]:-none}"
done
printf '  %-26s %s\n' "sign-off workload" "${cycles[bench]:-none}"
for key in 16 32 48; do
  if [ -z "${cycles[$key]:-}" ] || [ "${cycles[$key]}" != "${cycles[bench]:-}" ]; then
    echo "latency: FAIL, symbol_cycles at depth $key differs from the sign-off workload"
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "latency: PASS" || echo "latency: FAIL"
exit "$status"
