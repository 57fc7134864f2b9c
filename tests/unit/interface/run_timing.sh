#!/bin/bash
# Interface unit synthesis and timing

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/interface
export RTL_DIR=$root/rtl
build=${BUILD_DIR:-$root/build/interface}
export OUT_DIR=$build/timing
export LIB_DIR=$build/lib
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$OUT_DIR" "$LIB_DIR"

# unpack the LVT SS libraries
echo "timing: preparing ASAP7 LVT SS libraries"
for group in AO INVBUF OA SIMPLE; do
  for packed in "$kit"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz; do
    plain=$LIB_DIR/$(basename "$packed" .gz)
    [ -f "$plain" ] || zcat "$packed" > "$plain"
  done
done
cp -u "$kit"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$kit"/fakeram_256x128.lib "$kit"/fakeram7_128x64.lib "$LIB_DIR"/

summary=$OUT_DIR/summary.txt
: > "$summary"
for unit in papr_cfg papr_in_stream papr_out_stream papr_sram_grid papr_sram_spectrum papr_clock_gate papr_reset_sync; do
  export UNIT=$unit
  export PERIOD_PS=1000
  [ $unit = papr_cfg ] && PERIOD_PS=2000
  echo "timing: synthesizing $unit"
  yosys -q -l "$OUT_DIR/$unit.synth.log" -c "$here/unit_synth.tcl" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$OUT_DIR/$unit.stat")
  area=$(awk '/Chip area/ {print $NF; exit}' "$OUT_DIR/$unit.stat")
  flops=$(grep -cE '^ *DFF' "$OUT_DIR/$unit.v" || true)
  echo "timing: running OpenSTA on $unit"
  result=$(sta -no_init -exit "$here/unit_timing.tcl" 2> "$OUT_DIR/$unit.sta.err" | tee "$OUT_DIR/$unit.sta.log" | grep '^TIMING')
  echo "$result cells $cells flops $flops area_um2 $area" | tee -a "$summary"
done

# fail on any negative slack
if awk '{ if ($4 < 0 || $8 < 0) bad = 1 } END { exit !bad }' "$summary"; then
  echo "timing: FAIL, negative slack"
  exit 1
fi
echo "timing: PASS"
