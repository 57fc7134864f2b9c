# SRAMs held still in scan shift, final views

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]

set routed_db $::env(ECO_ROUTED)
set final_db $::env(ECO_FINAL)
set base [file rootname $final_db]

# Read the routed ECO
set ::clock_tree_built 1
flow_read_libraries
read_db $routed_db
read_sdc $::env(ECO_SDC_FUNC)
flow_set_rc
set_propagated_clock [all_clocks]

# Write the database, DEF and netlist
write_db $final_db
write_def $base.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $base.v
puts "Saved [file tail $final_db], [file tail $base].def and [file tail $base].v"

# Extract and time the new paths at SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
write_spef $base.spef
read_spef $base.spef
set report [file join $report_dir [file tail $base]_timing.rpt]
set paths [concat [get_pins */ce_in] [get_pins *.u_clock_gate.u_cell/ENA]]
report_checks -from [get_ports scan_en] -to $paths -path_delay max -group_path_count 12 \
    -format full_clock_expanded -digits 1 > $report
report_checks -from [get_ports scan_en] -to $paths -path_delay min -group_path_count 12 \
    -format full_clock_expanded -digits 1 >> $report
report_checks -to $paths -path_delay max -group_path_count 12 -format end -digits 1 >> $report
report_checks -to $paths -path_delay min -group_path_count 12 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_wns -digits 1
report_tns -digits 1
