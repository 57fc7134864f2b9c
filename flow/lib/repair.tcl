# Repair stage

source [file join [file dirname [info script]] common.tcl]

flow_load [expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "3_1_gplace"}]
estimate_parasitics -placement
flow_report_timing "Before repair"

# Spread tie cells to their loads
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -separation 0.5 [join $tie /]
}
estimate_parasitics -placement

# Buffer the ports
# Every port that switches gets a buffer of its own between the pin and the boundary register.
# The clock ports get theirs from the tree.
flow_dont_use_fast 1
buffer_ports -inputs -outputs -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement

# Repair slew, capacitance and fanout in the base flavour
# scan_en is held by case analysis in both modes, so the resizer would leave its 6,000 loads on
# the pin. It is freed for this repair alone, which gives it a buffer tree. A block whose
# constraints hold the scan enable pins and not the port (scan_enable_timed) keeps it free.
set scan_enable_held [expr {![info exists scan_enable_timed] || !$scan_enable_timed}]
if {$scan_enable_held} {
    unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -max_utilization [expr {100 * $max_utilization}]
if {$scan_enable_held} {
    set_case_analysis 0 [get_ports $scan_enable_port]
}
estimate_parasitics -placement
puts [format "FLOW scan enable tree: %d loads on the pin" [llength [get_pins -of_objects [get_nets $scan_enable_port]]]]
flow_report_timing "After design repair"

# Repair setup with SLVT allowed
flow_dont_use_fast 0
repair_timing -setup \
    -setup_margin $setup_margin_ps \
    -repair_tns 100 \
    -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement
flow_report_timing "After timing repair"

# Hold the SLVT share under its cap
# Over the cap, paths with slack left give back their SLVT cells first, and then the least
# critical of the rest are swapped back to LVT until the share fits.
if {[dict get [flow_slvt_share] share] > $slvt_share_max} {
    repair_timing -recover_power 100 -setup_margin $setup_margin_ps
    estimate_parasitics -placement
    flow_limit_slvt $slvt_share_max
    estimate_parasitics -placement
    flow_report_timing "After SLVT limit"
}
set share [flow_slvt_share]
puts [format "SLVT share %.1f %% of %d cells" [expr {100 * [dict get $share share]}] [dict get $share cells]]

flow_save 3_2_repair
