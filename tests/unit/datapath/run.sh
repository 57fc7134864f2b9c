#!/usr/bin/env bash
# Datapath unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
out=$root/build/datapath
simulators=${SIMULATORS:-verilator}
cd "$root"

# Generate vectors from the model
python3 "$here/vectors.py" "$out/vectors" || exit 1

declare -A sources=(
  [butterfly]="rtl/papr_butterfly.v"
  [twiddle]="rtl/papr_twiddle.v"
  [clip_table]="rtl/papr_clip_table.v"
  [clipper]="rtl/papr_clipper.v rtl/papr_clip_table.v"
  [projector]="rtl/papr_projector.v"
)
units="butterfly twiddle clip_table clipper projector"
progress="^(butterfly|twiddle|clip table|clipper|projector):"
failed=""

for simulator in $simulators; do
  for unit in $units; do
    bench=papr_${unit}_tb
    log=$out/sim/$simulator.$unit.log
    mkdir -p "$out/sim"
    echo "run: $unit on $simulator"

    # Build and run the bench, showing its progress lines as they come
    if [ "$simulator" = icarus ]; then
      iverilog -g2012 -Irtl -o "$out/sim/$unit.vvp" "$here/$bench.v" ${sources[$unit]} > "$log" 2>&1 \
        && vvp -n "$out/sim/$unit.vvp" 2>&1 | tee -a "$log" | grep --line-buffered -E "$progress" | sed -u 's/^/  /'
    else
      mkdir -p "$out/verilator/$unit"
      verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Irtl --top-module "$bench" \
        -Mdir "$out/verilator/$unit" "$here/$bench.v" ${sources[$unit]} > "$log" 2>&1 \
        && "$out/verilator/$unit/V$bench" 2>&1 | tee -a "$log" | grep --line-buffered -E "$progress" | sed -u 's/^/  /'
    fi

    # Keep the verdict
    if ! grep -qE ": PASS," "$log"; then
      failed="$failed $simulator/$unit"
    fi
  done
done

if [ -z "$failed" ]; then
  echo "DATAPATH UNIT TESTS PASS"
else
  echo "DATAPATH UNIT TESTS FAIL:$failed"
  exit 1
fi
