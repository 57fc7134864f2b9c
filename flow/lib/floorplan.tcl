# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Read the scan netlist
flow_read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design
flow_read_sdc

# Take the frozen die, then place macros, rows, taps and pins
source [file join $build_dir 2_0_outline.tcl]
source [file join $::env(FLOW_BLOCK) floorplan.tcl]

# Report utilization against the synthesis estimate
set figures [flow_utilization]
set report [open [file join $report_dir floorplan.txt] w]
foreach line [list \
    [format "die            %s um" $die_area] \
    [format "core           %s um" $core_area] \
    [format "core area      %.1f um2" [dict get $figures core]] \
    [format "macro area     %.1f um2" [dict get $figures macro]] \
    [format "cell area      %.1f um2 (taps included)" [dict get $figures cells]] \
    [format "utilization    %.2f %% (estimate %.2f %%)" [expr {100 * [dict get $figures utilization]}] [expr {100 * $utilization_estimate}]]] {
    puts $line
    puts $report $line
}
close $report

flow_save 2_1_floorplan
