# Power grid stage

source [file join [file dirname [info script]] common.tcl]

flow_load 2_1_floorplan
source [file join $::env(FLOW_BLOCK) pdn.tcl]

# Check both supplies reach every cell and macro
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $report_dir pdn_$net.rpt]} message]} {
        flow_fail "supply $net: $message"
    }
}

flow_save 2_2_pdn
