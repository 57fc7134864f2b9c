# Scan stitching stage

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) scan.tcl]

flow_load 3_3_dplace
estimate_parasitics -placement
flow_report_timing "Before stitching"

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Order by placement and stitch
set scan_group_by place
set scan_report [file join $report_dir scan_chains.rpt]
source [file join [file dirname [info script]] scan_chains.tcl]

# Legalize only if the check finds a cell off its site
# Stitching changes connections and removes the scan_out tie cells, but moves no cell.
set check_file [file join $report_dir scan_check.rpt]
if {[catch {check_placement -verbose -report_file_name $check_file} message]} {
    puts "Placement check after stitching failed, running detailed placement: $message"
    detailed_placement
    check_placement -verbose -report_file_name $check_file
} else {
    puts "Placement legal after stitching, no cell moved"
}

estimate_parasitics -placement
flow_report_timing "After stitching"
puts [format "After stitching: worst hold slack %.1f ps" [sta::worst_slack -min]]
flow_save 3_5_scan
