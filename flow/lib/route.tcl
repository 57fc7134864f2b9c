# Detailed route stage

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]

flow_load 5_1_grt
if {![grt::have_routes]} {
    flow_fail "5_1_grt.odb holds no global routes"
}

# Fill the rows
# Fill goes in ahead of the router, because decap cells dropped in after routing can break spacing
# to the wires above them. Every row must be full for the deck's well and tap rules.
filler_placement $fill_cells
check_placement -verbose -report_file_name [file join $report_dir route_check.rpt]
global_connect

# Route
set_propagated_clock [all_clocks]
detailed_route \
    -output_drc [file join $report_dir route_drc.rpt] \
    -drc_report_iter_step 8 \
    -verbose 1

# Count what the router left
set markers 0
if {[file exists [file join $report_dir route_drc.rpt]]} {
    set handle [open [file join $report_dir route_drc.rpt]]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $handle
}
puts "FLOW route markers $markers"
flow_save 5_2_route
