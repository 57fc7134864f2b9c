# Placement report

source [file join [file dirname [info script]] common.tcl]

flow_load 3_3_dplace
estimate_parasitics -placement

# Measure slack, area, flavours and cell counts at the slow corner
set core_slack [get_property [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 1] slack]
set timing [flow_report_timing "Placement"]
set area [flow_utilization]
set share [flow_slvt_share]
set macros 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master isSequential]} {
        incr flops
    }
}

set report [open [file join $report_dir place.txt] w]
foreach line [list \
    [format "clk_core worst setup slack (SS)  %8.1f ps" $core_slack] \
    [format "worst setup slack (SS)           %8.1f ps" [dict get $timing wns]] \
    [format "total negative slack (SS)        %8.1f ps" [dict get $timing tns]] \
    [format "standard cells                   %8d" [dict get $share cells]] \
    [format "sequential cells                 %8d" $flops] \
    [format "macros                           %8d" $macros] \
    [format "cell area (taps included)        %8.1f um2" [dict get $area cells]] \
    [format "utilization (core less macros)   %8.2f %%" [expr {100 * [dict get $area utilization]}]] \
    [format "SLVT share                       %8.2f %% (%d cells)" [expr {100 * [dict get $share share]}] [dict get $share slvt]]] {
    puts $line
    puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file join $report_dir place_setup.rpt]
report_cell_usage -file [file join $report_dir place_cells.rpt]

# Draw the placement, register file highlighted
set def_file [file join $build_dir 3_3_dplace.def]
write_def $def_file
puts [exec klayout -b -rd def_file=$def_file -rd lefs=[join [lef_files]] -rd highlight=$regfile_pattern \
    -rd png=[file join $report_dir place.png] -r [file join [file dirname [info script]] picture.py]]
