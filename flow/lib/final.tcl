# Final views

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]

# Time with the built trees
# The port budgets in the SDC follow the mean clock arrival once the tree is built.
set ::clock_tree_built 1
flow_load 5_3_eco
set_propagated_clock [all_clocks]
global_connect

# Write the routed views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $build_dir 6_final.v]
puts "Saved 6_final.odb, 6_final.def and 6_final.v"

# Extract and time the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]
flow_report_timing "Routed, SS"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file join $report_dir final_setup.rpt]
report_tns -digits 1 >> [file join $report_dir final_setup.rpt]
