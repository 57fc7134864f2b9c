# ECO route read-back and checks

source [file join [file dirname [info script]] common.tcl]

# Read the spliced design
foreach file [lef_files] {
    read_lef $file
}
read_def $::env(ECO_SPLICED)
set block [ord::get_db_block]

# Test two boxes on one layer for contact
proc touching {a b} {
    lassign $a layer_a x1 y1 x2 y2
    lassign $b layer_b u1 v1 u2 v2
    expr {$layer_a eq $layer_b && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

# Find the root of a shape
proc root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Count the pins that a net's wiring leaves apart from its first pin
# Wire segments, both metal boxes of every via and the pin shapes join where they touch on one
# layer. RECT patches are left out, since they only fill area at a wire's end.
proc open_pins {net} {
    set boxes {}
    set joins {}
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set box [$shape getBox]
                lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set first [llength $boxes]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            for {set index [expr {$first + 1}]} {$index < [llength $boxes]} {incr index} {
                lappend joins [list $first $index]
            }
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set first [llength $boxes]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [list $first [llength $boxes]]
    }
    foreach bterm [$net getBTerms] {
        set first [llength $boxes]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list $first [llength $boxes]]
    }
    foreach pin $pins {
        lassign $pin first last
        for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
            lappend joins [list $first $index]
        }
    }

    set count [llength $boxes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    foreach join $joins {
        set parent([root parent [lindex $join 0]]) [root parent [lindex $join 1]]
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touching [lindex $boxes $i] [lindex $boxes $j]]} {
                set parent([root parent $i]) [root parent $j]
            }
        }
    }
    set apart 0
    set home [root parent [lindex $pins 0 0]]
    foreach pin $pins {
        if {[root parent [lindex $pin 0]] != $home} {
            incr apart
        }
    }
    return $apart
}

# Check the routed nets for opens
set start [clock milliseconds]
set names {}
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        lappend names $name
    }
}
close $handle
set failures {}
set routed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend failures "$name is unrouted"
        continue
    }
    set apart [open_pins $net]
    if {$apart} {
        lappend failures "$name leaves $apart of [expr {[$net getITermCount] + [$net getBTermCount]}] pins open"
        continue
    }
    incr routed
}
puts [format "FLOW ECO nets routed without opens: %d of %d, in %.1f s" $routed [llength $names] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

# Check antennas
set start [clock milliseconds]
set antenna_report [file join $::env(ECO_WORK) antenna.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
puts [format "FLOW ECO antenna violations: %s nets, in %.1f s" $antenna_nets \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$antenna_nets ne "0"} {
    lappend failures "check_antennas reports $antenna_nets nets (see $antenna_report)"
}

foreach failure $failures {
    puts "FLOW ECO $failure"
}
if {[llength $failures]} {
    flow_fail "the ECO route left [llength $failures] faults"
}

# Restore what DEF does not carry
# A DEF holds no supply connection rules and no routing layer range, and it writes the taps'
# LOCKED status as FIXED, which reads back as FIRM.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

# Write the routed database and DEF
write_db [file join $::env(ECO_WORK) routed.odb]
write_def [file join $::env(ECO_WORK) final.def]
puts "FLOW ECO routed database written"
