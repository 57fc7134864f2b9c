#!/usr/bin/env bash
# Unit synthesis and timing of the control units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control/timing
library_source=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
depth=${DEPTH:-32}
units=${*:-papr_sequencer papr_regfile}
mkdir -p "$out/lib"

# Unpack the LVT SS libraries
for group in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$library_source"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  target=$out/lib/$(basename "$source_file" .gz)
  [ -f "$target" ] || gunzip -c "$source_file" > "$target"
done
cp -f "$library_source"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/lib/"
libraries=$(ls "$out"/lib/*.lib | tr "\n" " ")
sequential=$out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

liberty_options=""
for library in $libraries; do
  liberty_options="$liberty_options -liberty $library"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFASR* -dont_use DFFL* -dont_use DH* -dont_use DL*"
abc_script=${FLOW_HOME:-/opt/orfs/flow}/scripts/abc_speed.script

cat > "$out/abc.constr" <<EOF
set_driving_cell BUFx2_ASAP7_75t_L
set_load 3.898
EOF

summary=$out/summary.txt
: > "$summary"

for unit in $units; do
  echo "timing: synthesizing $unit at DEPTH $depth"
  files="$root/rtl/$unit.v"
  [ "$unit" = papr_regfile ] && files="$files $root/rtl/papr_clock_gate.v"

  # Map to LVT SS cells, with assertions left out and the ICG kept as a cell
  cat > "$out/$unit.ys" <<EOF
read_liberty -lib $sequential
read_verilog -sv -noassert -I$root/rtl $files
chparam -set DEPTH $depth $unit
synth -flatten -noabc -top $unit
rename -wire -suffix _reg t:\$_DFF_*
dfflibmap $dont_use -liberty $sequential
abc -script $abc_script -D 1000 -constr $out/abc.constr $dont_use $liberty_options
opt_clean -purge
tee -o $out/$unit.stat.txt stat $liberty_options
write_verilog -noattr $out/$unit.netlist.v
EOF
  yosys -q -l "$out/$unit.yosys.log" "$out/$unit.ys" > /dev/null

  # Report the worst paths at 1 GHz
  cat > "$out/$unit.sta.tcl" <<EOF
foreach library [list $libraries] { read_liberty \$library }
read_verilog $out/$unit.netlist.v
link_design $unit
create_clock -name clk -period 1000 [get_ports clk]
set_load 3.898 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 > $out/$unit.register.rpt
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1 > $out/$unit.input.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 40 -format end > $out/$unit.endpoints.rpt
exit
EOF
  sta -no_init -no_splash -exit "$out/$unit.sta.tcl" > "$out/$unit.sta.log" 2>&1 || true

  cells=$(awk '$NF == "cells" {print $1; exit}' "$out/$unit.stat.txt")
  flops=$(awk '$2 ~ /^DFF/ || $3 ~ /^DFF/ {n += $1} END {print n + 0}' "$out/$unit.stat.txt")
  register=$(awk '/data arrival time/ {print $1; exit}' "$out/$unit.register.rpt")
  input=$(awk '/data arrival time/ {print $1; exit}' "$out/$unit.input.rpt")
  printf '%-16s cells %6s  flops %5s  ps: register to register %6s, input to register %6s\n' \
    "$unit" "$cells" "$flops" "${register:--}" "${input:--}" | tee -a "$summary"
done
