#!/bin/bash
# Interface unit tests

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/interface
out=${BUILD_DIR:-$root/build/interface}/sim
simulator=${1:-verilator}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

declare -A sources=(
  [papr_cfg_tb]="rtl/papr_cfg.v rtl/papr_reset_sync.v rtl/papr_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v"
  [papr_in_stream_tb]="rtl/papr_in_stream.v rtl/papr_reset_sync.v rtl/papr_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v"
  [papr_out_stream_tb]="rtl/papr_out_stream.v rtl/papr_reset_sync.v"
  [papr_wrappers_tb]="rtl/papr_sram_grid.v rtl/papr_sram_spectrum.v rtl/papr_clock_gate.v rtl/papr_reset_sync.v
                      tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v tb/models/ICGx1_ASAP7_75t_L.v"
)

failures=0
cd "$root"
for bench in papr_cfg_tb papr_in_stream_tb papr_out_stream_tb papr_wrappers_tb; do
  echo "test: building $bench with $simulator"
  files="$here/$bench.v ${sources[$bench]}"
  if [ "$simulator" = icarus ]; then
    echo "+timescale+1ns/1ps" > "$out/timescale.cf"
    iverilog -g2012 -c "$out/timescale.cf" -o "$out/$bench.vvp" $files > "$out/$bench.build.log" 2>&1
    built=$?
    command="vvp -n $out/$bench.vvp"
  else
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$out/$bench" -o "$bench" $files > "$out/$bench.build.log" 2>&1
    built=$?
    command="$out/$bench/$bench"
  fi
  if [ $built -ne 0 ]; then
    echo "test: $bench did not build, see $out/$bench.build.log"
    failures=$((failures + 1))
    continue
  fi

  # run each seed and keep its log
  for seed in $seeds; do
    log=$out/$bench.seed$seed.log
    $command +seed=$seed > "$log" 2>&1
    verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
    if [ -z "$verdict" ] || grep -qE '^FAIL|%Error|Assertion failed' "$log"; then
      echo "test: $bench seed $seed FAIL, see $log"
      grep -E 'ERROR|%Error' "$log" | head -5
      failures=$((failures + 1))
    else
      echo "test: $bench seed $seed $verdict"
    fi
  done
done

if [ $failures -eq 0 ]; then
  echo "test: interface units PASS"
else
  echo "test: interface units FAIL, $failures runs failed"
  exit 1
fi
