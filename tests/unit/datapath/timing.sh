#!/usr/bin/env bash
# Unit synthesis and timing of the datapath
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library_source=$flow_home/platforms/asap7/lib/NLDM
units=${*:-papr_butterfly papr_twiddle papr_clipper papr_projector}
libraries_folder=$root/build/datapath/lib
mkdir -p "$libraries_folder"

# Unpack the LVT SS libraries
for group in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$library_source"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  target=$libraries_folder/$(basename "$source_file" .gz)
  [ -f "$target" ] || gunzip -c "$source_file" > "$target"
done
cp -f "$library_source"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$libraries_folder/"
libraries=$(ls "$libraries_folder"/*.lib | tr "\n" " ")
sequential=$libraries_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
liberty_options=""
for library in $libraries; do
  liberty_options="$liberty_options -liberty $library"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFASR* -dont_use DFFL* -dont_use DH* -dont_use DL*"

# Choose the mapping. The stock ABC script that synth and abc run folds
# prefix adders into ripple chains (a 34-bit add takes about 950 ps), so by
# default the generic pass is skipped and the delay script of the flow maps
# the logic. MAPPING=stock repeats the plain run for comparison.
if [ "${MAPPING:-delay}" = stock ]; then
  out=$root/build/datapath/timing/stock
  synth_command="synth -flatten -top"
  abc_command="abc -D 1000"
else
  out=$root/build/datapath/timing
  synth_command="synth -flatten -noabc -top"
  abc_command="abc -script $flow_home/scripts/abc_speed.script -D 1000"
fi
mkdir -p "$out"

# Drive and load seen by the mapper
cat > "$out/abc.constr" <<EOF
set_driving_cell BUFx2_ASAP7_75t_L
set_load 3.898
EOF

summary=$out/summary.txt
: > "$summary"

for unit in $units; do
  echo "timing: synthesizing $unit"
  files="$root/rtl/$unit.v"
  [ "$unit" = papr_clipper ] && files="$files $root/rtl/papr_clip_table.v"

  # Map to LVT SS cells, with registers named after their signals
  cat > "$out/$unit.ys" <<EOF
read_verilog -I$root/rtl $files
$synth_command $unit
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap $dont_use -liberty $sequential
$abc_command -constr $out/abc.constr $dont_use $liberty_options
opt_clean -purge
tee -o $out/$unit.stat.txt stat $liberty_options
write_verilog -noattr $out/$unit.netlist.v
EOF
  yosys -q -l "$out/$unit.yosys.log" "$out/$unit.ys" > /dev/null

  # Time every path group at 1 GHz
  cat > "$out/$unit.sta.tcl" <<EOF
foreach library [list $libraries] { read_liberty \$library }
read_verilog $out/$unit.netlist.v
link_design $unit
create_clock -name clk -period 1000 [get_ports clk]
set_load 3.898 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 > $out/$unit.register.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] -format full -digits 1 > $out/$unit.output.rpt
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1 > $out/$unit.input.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 100000 -endpoint_path_count 1 -format end > $out/$unit.endpoints.rpt
exit
EOF
  sta -no_init -no_splash -exit "$out/$unit.sta.tcl" > "$out/$unit.sta.log" 2>&1

  # Sum up cells, flops and the worst arrival of each path group
  cells=$(awk '$NF == "cells" {print $1; exit}' "$out/$unit.stat.txt")
  flops=$(awk '$2 ~ /^DFF/ || $3 ~ /^DFF/ {n += $1} END {print n + 0}' "$out/$unit.stat.txt")
  register=$(awk '/data arrival time/ {print $1; exit}' "$out/$unit.register.rpt")
  input=$(awk '/data arrival time/ {print $1; exit}' "$out/$unit.input.rpt")
  output=$(awk '/data arrival time/ {print $1; exit}' "$out/$unit.output.rpt")
  printf '%-16s cells %6s  flops %5s  ps: register to register %6s, input to register %6s, register to output %6s\n' \
    "$unit" "$cells" "$flops" "${register:--}" "${input:--}" "${output:--}" | tee -a "$summary"

  # List the worst arrival at each register, by name
  awk '/_reg\/D/ {name = $1; sub(/\[[0-9]+\]_reg\/D/, "", name); sub(/_reg\/D/, "", name);
       gsub(/\[[0-9]+\]\./, ".", name); if (!(name in worst) || $4 > worst[name]) worst[name] = $4}
       END {for (name in worst) printf "  %-40s %7.1f ps\n", name, worst[name]}' \
    "$out/$unit.endpoints.rpt" | sort -k2 -n -r > "$out/$unit.stages.txt"
done
