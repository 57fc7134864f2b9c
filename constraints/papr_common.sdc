# Vasteras-PAPR constraints common to both modes

# Set clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add chip-level skew between the two clocks
# The clk_core and clk_cfg pins can arrive up to 50 ps apart at the chip level, so every path between them carries 50 ps on top of the margin of its capturing clock.
set_clock_uncertainty -setup 80 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 80 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 58 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 58 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load outputs
set_load 10 [get_ports {out_valid out_sos out_data[*]}]
set_load 5 [get_ports {in_ready scan_out[*]}]
set_load 5 [get_ports -filter "direction == output" cfg_*]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate SRAM macros
# The fakeram macros have a typical view only, so their delays and checks take 10% at every corner.
foreach macro {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# Bound reset inputs
# rst_core_n and rst_cfg_n are asynchronous and reach only the first flop of their two-flop synchronizers. Each keeps a delay bound of one period of its own functional clock and no hold check, because the second flop settles a late or early edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# Read the mean clock arrival procedures
source /opt/signoff/sdc.tcl
