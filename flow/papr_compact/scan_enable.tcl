# Vasteras-PAPR compact scan enable branches

source [file join [file dirname [info script]] .. lib common.tcl]

flow_load 3_1_gplace
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffers {}

# Find the port's loads behind the placer's buffers
# scan_en reaches every scan flop and unit clock gate at an SE pin, which the constraints hold by
# case analysis, and the SRAM wrappers' chip enables and gates through synthesized logic, which is
# timed against the port's budget. The timing-driven placer has already buffered the port's net,
# with the wrappers' logic somewhere inside that tree, so every buffer behind the port is taken out
# first and its loads are sorted.
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    flow_fail "no $scan_enable_port port or net"
}
set port_net [$port getNet]
set tree_loads {}
set branch_loads {}
set removed 0
set waiting [list $port_net]
while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend waiting $output
            }
            lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend tree_loads $iterm
        } else {
            lappend branch_loads $iterm
        }
    }
}
foreach inst [lsort -unique $buffers] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    incr removed
}
if {![llength $tree_loads] || ![llength $branch_loads]} {
    flow_fail "scan_en has [llength $tree_loads] SE loads and [llength $branch_loads] other loads, expected both"
}
puts [format "Removed %d buffers behind the port, %d SE loads and %d other loads" $removed \
    [llength $tree_loads] [llength $branch_loads]]
foreach iterm $branch_loads {
    puts [format "Branch load %s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$iterm getInst] getMaster] getName]]
}

# Drive the tree and the branch from buffers beside the port
# Both stand on the first rows above the south edge. The tree root takes every SE pin and the branch
# buffer the wrappers' logic, so that the port sees two loads and the repair that follows builds
# the scan enable tree behind its root, away from the branch.
set port_x [[[lindex [$port getBPins] 0] getBBox] xMin]
lassign $core_area core_llx core_lly
proc drive_loads {master_name name x loads} {
    global block db dbu core_lly port_net
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round(($core_lly + 1.0) * $dbu)}]
    $inst setPlacementStatus PLACED
    puts [format "%s (%s) at %.2f um on the south edge drives %d pins" $name $master_name \
        [expr {$x / double($dbu)}] [llength $loads]]
}
drive_loads $scan_enable_tree_buffer scan_enable_tree $port_x $tree_loads
drive_loads $scan_enable_branch_buffer scan_enable_sram [expr {$port_x + 2 * $dbu}] $branch_loads

# Time the branch before repair
# The port is free of case analysis here and in the repair stage, which repairs the branch for
# slew and setup like any other path, and builds the tree behind its root.
estimate_parasitics -placement
report_checks -from [get_ports $scan_enable_port] -path_delay max -digits 1 -format full_clock_expanded \
    > [file join $report_dir scan_enable_branch.rpt]
set slack [get_property [get_ports $scan_enable_port] slack_max]
puts [format "FLOW scan enable branch: worst setup slack %.1f ps from the port before repair" $slack]
flow_report_timing "Scan enable branch split"
flow_save 3_1_scan_enable
