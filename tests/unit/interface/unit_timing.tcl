# Unit timing at the SS corner, no wires

set unit $::env(UNIT)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)

foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $out_dir/$unit.v
link_design $unit

# Library time unit is 1 ps and capacitance 1 fF.
set driver BUFx2_ASAP7_75t_L
set core_period 1000
set cfg_period 2000

# Ports that face other units are given a clock-to-output of 60 ps at
# the source, and 300 ps of the destination cycle is left for the wire,
# the top-level mux and the capture setup.
set register_delay 60
set destination_budget 300

switch $unit {
  papr_cfg {
    create_clock -name clk_cfg -period $cfg_period [get_ports clk]
    create_clock -name clk_core -period $core_period
    set_input_delay 900 -clock clk_cfg [get_ports cfg_*]
    set_output_delay 900 -clock clk_cfg [get_ports cfg_*]
    set_input_delay $register_delay -clock clk_core [get_ports status_*]
    set_input_delay $register_delay -clock clk_cfg [get_ports {port_reset reset test_enable}]
    set_output_delay $destination_budget -clock clk_core [get_ports applied*]
    set_load 5 [all_outputs]
  }
  papr_in_stream {
    create_clock -name clk_core -period $core_period [get_ports clk]
    create_clock -name clk_cfg -period $cfg_period
    set_input_delay 400 -clock clk_core [get_ports in_*]
    set_output_delay 400 -clock clk_core [get_ports in_ready]
    set_input_delay $register_delay -clock clk_cfg [get_ports applied*]
    set_input_delay $register_delay -clock clk_core [get_ports {port_reset reset test_enable grid_release*}]
    set_output_delay $destination_budget -clock clk_core [get_ports {grid_* write_* dropped*}]
    set_load 5 [all_outputs]
  }
  papr_out_stream {
    create_clock -name clk_core -period $core_period [get_ports clk]
    create_clock -name clk_cfg -period $cfg_period
    set_input_delay 500 -clock clk_core [get_ports out_ready]
    set_output_delay 500 -clock clk_core [get_ports {out_valid out_sos out_data*}]
    # rd_out of the 128x64 macro is 218 ps after its clock, plus the mux
    set_input_delay 300 -clock clk_core [get_ports read_data*]
    set_input_delay $register_delay -clock clk_core [get_ports {port_reset reset correction_full*}]
    set_output_delay $destination_budget -clock clk_core [get_ports {read_enable read_macro read_address* correction_release*}]
    set_load 5 [all_outputs]
    set_load 10 [get_ports {out_valid out_sos out_data*}]
  }
  papr_reset_sync {
    create_clock -name clk_core -period $core_period [get_ports clock]
    # the pin is asynchronous and meets the first stage only
    set_false_path -from [get_ports reset_n]
    set_output_delay $destination_budget -clock clk_core [get_ports {port_reset reset}]
    set_load 5 [all_outputs]
  }
  papr_clock_gate {
    create_clock -name clk_core -period $core_period [get_ports clock]
    set_input_delay [expr $core_period - $destination_budget] -clock clk_core [get_ports enable]
    set_input_delay 0 -clock clk_core [get_ports test_enable]
    set_load 5 [all_outputs]
  }
  default {
    create_clock -name clk_core -period $core_period [get_ports clk]
    set_input_delay [expr $core_period - $destination_budget] -clock clk_core [get_ports {enable write address* write_data*}]
    set_output_delay [expr $core_period - 218 - $destination_budget] -clock clk_core [get_ports read_data*]
    set_load 5 [all_outputs]
  }
}

set_driving_cell -lib_cell $driver [delete_from_list [all_inputs] [all_clocks]]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# add the 50 ps chip-level skew between the two clock pins
if {[llength [get_clocks -quiet clk_cfg]] && [llength [get_clocks -quiet clk_core]]} {
  set_clock_uncertainty -setup 80 -from clk_core -to clk_cfg
  set_clock_uncertainty -setup 80 -from clk_cfg -to clk_core
  set_clock_uncertainty -hold 58 -from clk_core -to clk_cfg
  set_clock_uncertainty -hold 58 -from clk_cfg -to clk_core
}

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/$unit.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out_dir/$unit.hold.rpt

# Hold between the two clocks is reported apart and left to the flow's hold
# repair. A clk_cfg flop switches about 30 ps after its edge at the fast
# corner, inside the 58 ps margin, so a crossing bit needs a hold buffer
# there with or without a mux in front of its capture flop.
set crossing_hold 1e30
if {[llength [get_clocks -quiet clk_cfg]] && [llength [get_clocks -quiet clk_core]]} {
  foreach {launch capture} {clk_cfg clk_core clk_core clk_cfg} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture]] {
      set crossing_hold [expr min($crossing_hold, [get_property $path slack])]
    }
  }
  report_checks -path_delay min -from [get_clocks clk_cfg] -to [get_clocks clk_core] -digits 1 > $out_dir/$unit.crossing.rpt
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}

# slack in ps, the commands return seconds and path properties ps
set setup [expr [sta::worst_slack_cmd max] * 1e12]
set hold [expr [sta::worst_slack_cmd min] * 1e12]
set tns [expr [sta::total_negative_slack_cmd max] * 1e12]
if {$crossing_hold < 1e29} {
  puts [format "TIMING %s setup_wns %.1f setup_tns %.1f hold_wns %.1f crossing_hold_wns %.1f" $unit $setup $tns $hold $crossing_hold]
} else {
  puts [format "TIMING %s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $unit $setup $tns $hold]
}
