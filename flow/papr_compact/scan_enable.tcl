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

# Add a buffer that drives a set of loads from a net
proc add_driver {master_name name input_net x y loads} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Give the mean location of a set of pins in dbu
proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Drive the tree and the branch from buffers beside the port
# Both stand on the first rows above the south edge, so that the port sees two loads and the
# branch stays ahead of the tree.
set port_x [[[lindex [$port getBPins] 0] getBBox] xMin]
lassign $core_area core_llx core_lly core_urx core_ury
set south_y [expr {($core_lly + 1.0) * $dbu}]
set tree_net [add_driver $scan_enable_tree_buffer scan_enable_tree $port_net $port_x $south_y {}]
add_driver $scan_enable_branch_buffer scan_enable_sram $port_net [expr {$port_x + 2 * $dbu}] $south_y $branch_loads
puts [format "Branch buffer beside the port at %.2f um drives %d pins" [expr {$port_x / double($dbu)}] \
    [llength $branch_loads]]

# Build the tree in columns and bins
# The resizer buffers a net of thousands of untimed loads as chains of repeaters with nets of about
# a hundred loads each. Those met the slew limit at global route, but once routed they read up to
# 538 ps at SS against 320 ps on 520 SE pins (run r16). The tree is built here instead: each bin
# of a grid over the core gets leaf buffers at the centres of its SE pins, each column of bins a
# column buffer at the centre of its leaves, and the columns hang on the root. A grid of 12 by 8
# gives bins of about 14 x 13 um. A leaf of about 100 SE pins read up to 318 ps at global route
# and one of 48 to 55 pins about 155 ps (run r17), so a bin is cut into strips of at most
# scan_enable_leaf_pins pins by x, each with its own leaf.
set scan_enable_columns 12
set scan_enable_rows 8
set scan_enable_leaf_pins 48
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_L
set scan_enable_column_buffer BUFx12f_ASAP7_75t_L
set bin_width [expr {($core_urx - $core_llx) * $dbu / $scan_enable_columns}]
set bin_height [expr {($core_ury - $core_lly) * $dbu / $scan_enable_rows}]
array set bins {}
foreach iterm $tree_loads {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($scan_enable_columns - 1, max(0, int(($x - $core_llx * $dbu) / $bin_width)))}]
    set row [expr {min($scan_enable_rows - 1, max(0, int(($y - $core_lly * $dbu) / $bin_height)))}]
    lappend bins($column,$row) $iterm
}
set leaves 0
set largest 0
for {set column 0} {$column < $scan_enable_columns} {incr column} {
    set leaf_pins {}
    for {set row 0} {$row < $scan_enable_rows} {incr row} {
        if {![info exists bins($column,$row)]} {
            continue
        }
        set pins {}
        foreach iterm $bins($column,$row) {
            lappend pins [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
        set pins [lsort -integer -index 0 $pins]
        set parts [expr {int(ceil([llength $pins] / double($scan_enable_leaf_pins)))}]
        set size [expr {int(ceil([llength $pins] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set strip {}
            foreach item [lrange $pins [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
                lappend strip [lindex $item 1]
            }
            lassign [centre_of $strip] x y
            set leaf_net [add_driver $scan_enable_leaf_buffer scan_enable_leaf_${column}_${row}_$part NULL $x $y $strip]
            foreach iterm [$leaf_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaf_pins [[$iterm getInst] findITerm A]
                }
            }
            set largest [expr {max($largest, [llength $strip])}]
            incr leaves
        }
    }
    if {![llength $leaf_pins]} {
        continue
    }
    lassign [centre_of $leaf_pins] x y
    add_driver $scan_enable_column_buffer scan_enable_column_$column $tree_net $x $y $leaf_pins
}
puts [format "Scan enable tree: root beside the port, %d columns, %d leaves of at most %d SE pins" \
    $scan_enable_columns $leaves $largest]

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
