#!/usr/bin/env bash
# Control unit tests: register file and pass schedule at every supported depth
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=$root/build/control/unit
depths=${DEPTHS:-16 32 48}
mkdir -p "$out"

passed=0
failed=0

for depth in $depths; do
  # Build and run the register file test
  echo "run: regfile_tb at DEPTH $depth"
  verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-LATCH -GDEPTH="$depth" \
    --top-module regfile_tb -Mdir "$out/regfile$depth" -o regfile_tb \
    "$here/regfile_tb.v" "$root/rtl/papr_regfile.v" "$root/rtl/papr_clock_gate.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$out/regfile$depth.build.log" 2>&1
  "$out/regfile$depth/regfile_tb" > "$out/regfile$depth.log" 2>&1 || true
  if grep -q "regfile_tb: PASS" "$out/regfile$depth.log" && ! grep -qi "assert" "$out/regfile$depth.log"; then
    passed=$((passed + 1))
    grep "regfile_tb: PASS" "$out/regfile$depth.log"
  else
    failed=$((failed + 1))
    tail -5 "$out/regfile$depth.log"
  fi

  # Build the sequencer trace and check it against the pass tables
  echo "run: sequencer_tb at DEPTH $depth"
  verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -GDEPTH="$depth" \
    --top-module sequencer_tb -Mdir "$out/sequencer$depth" -o sequencer_tb \
    "$here/sequencer_tb.v" "$root/rtl/papr_sequencer.v" > "$out/sequencer$depth.build.log" 2>&1
  "$out/sequencer$depth/sequencer_tb" > "$out/sequencer$depth.trace" 2>&1 || true
  if grep -qi "assert" "$out/sequencer$depth.trace"; then
    failed=$((failed + 1))
    grep -i -m 3 "assert" "$out/sequencer$depth.trace"
  elif python3 "$here/check_schedule.py" --depth "$depth" "$out/sequencer$depth.trace"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Check the control outputs after reset in four-state simulation
echo "run: reset_known_tb with Icarus"
iverilog -g2012 -I"$root/rtl" -s reset_known_tb -o "$out/reset_known.vvp" \
  $(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))") \
  "$root"/tb/models/*.v "$here/reset_known_tb.v" > "$out/reset_known.build.log" 2>&1
if vvp -n "$out/reset_known.vvp" | tee "$out/reset_known.log" | grep "reset_known_tb: PASS"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  tail -5 "$out/reset_known.log"
fi

# Run symbols through the whole top against the model
echo "run: top-level smoke test"
if python3 "$here/smoke.py" --depths 16,32 --iterations 0,1,4; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
