# SRAMs held still in scan shift, netlist edit

source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set eco_dir [file dirname [info script]]
set start_db $::env(ECO_START)
set edit_db $::env(ECO_EDIT)
set changed_list $::env(ECO_CHANGED)

flow_read_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of the patch
# Every new cell is an LVT cell, as the fill that it replaces.
set and_master [$db findMaster AND2x2_ASAP7_75t_$::vt_base]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$::vt_base]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_$::vt_base]
set inverter_master [$db findMaster INVx4_ASAP7_75t_$::vt_base]
set changed_nets {}
set added_cells {}
set removed_fill {}

# Index the fill by row
# Only fill of the base flavour is taken, so that a new cell keeps the implant of its neighbours.
set fill_pattern "^(FILLER|FILLERxp5|DECAPx\[0-9\]+)_ASAP7_75t_$::vt_base\$"
array set fill_rows {}
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend fill_rows($y) [list $x [[$inst getMaster] getWidth] $inst]
    }
}
foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# Place a new cell on the fill nearest a point
# The cell takes a run of abutting fill cells whose widths add up to its own exactly, so that no
# site is left empty and no other cell moves.
proc place_on_fill {inst x_um y_um} {
    global block dbu fill_rows removed_fill
    set width [[$inst getMaster] getWidth]
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set best {}
    set best_distance 1e30
    foreach row_y [array names fill_rows] {
        if {abs($row_y - $y) >= $best_distance} {
            continue
        }
        set cells $fill_rows($row_y)
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set run_x [lindex $cells $first 0]
            set sum 0
            set next_x $run_x
            for {set last $first} {$last < $count && $sum < $width} {incr last} {
                lassign [lindex $cells $last] cell_x cell_width
                if {$cell_x != $next_x} {
                    break
                }
                incr sum $cell_width
                set next_x [expr {$cell_x + $cell_width}]
            }
            if {$sum != $width} {
                continue
            }
            set distance [expr {abs($run_x - $x) + abs($row_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row_y $first [expr {$last - 1}]]
            }
        }
    }
    if {$best eq {}} {
        flow_fail "no fill fits [$inst getName] near $x_um $y_um"
    }
    lassign $best row_y first last
    set taken [lrange $fill_rows($row_y) $first $last]
    set orient [[lindex $taken 0 2] getOrient]
    foreach entry $taken {
        set fill [lindex $entry 2]
        lappend removed_fill [$fill getName]
        odb::dbInst_destroy $fill
    }
    set fill_rows($row_y) [lreplace $fill_rows($row_y) $first $last]
    $inst setOrient $orient
    $inst setLocation [lindex $taken 0 0] $row_y
    $inst setPlacementStatus PLACED
    puts [format "eco: placed %s (%s) at %.3f %.3f %s, %d fill cells taken, %.1f um from its target" \
        [$inst getName] [[$inst getMaster] getName] [expr {[lindex $taken 0 0] / double($dbu)}] \
        [expr {$row_y / double($dbu)}] $orient [llength $taken] [expr {$best_distance / double($dbu)}]]
}

# Add a placed cell
proc add_cell {master name x_um y_um} {
    global block added_cells
    set inst [odb::dbInst_create $block $master $name]
    place_on_fill $inst $x_um $y_um
    lappend added_cells $name
    return $inst
}

# Add a net and note it as changed
proc add_net {name} {
    global block changed_nets
    set net [odb::dbNet_create $block $name]
    lappend changed_nets $name
    return $net
}

# Note a net whose pins change
proc touch_net {net} {
    global changed_nets
    if {[$net getName] ni $changed_nets} {
        lappend changed_nets [$net getName]
    }
}

proc location_um {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find the wrappers
# A wrapper is the parent of each SRAM macro; its clock gate drives the macro's clock pin through
# one buffer, and its enable net reaches the macro's chip enable directly or through hold buffers.
set wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend wrappers [string range [$inst getName] 0 end-[string length .u_macro]]
    }
}
set wrappers [lsort $wrappers]
if {[llength $wrappers] != 6} {
    flow_fail "found [llength $wrappers] SRAM wrappers, not 6"
}

# Check that an enable net reaches the chip enable and the gate alone
proc enable_loads_ok {net macro gate} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $macro && [[$iterm getMTerm] getName] eq "ce_in"} {
            continue
        }
        if {$inst eq $gate && [[$iterm getMTerm] getName] eq "ENA"} {
            continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {[enable_loads_ok $out $macro $gate]} {
                continue
            }
        }
        return 0
    }
    return 1
}

# Gate each wrapper's enable and tie its gate's test enable low
set gate_points {}
foreach wrapper $wrappers {
    set macro [$block findInst $wrapper.u_macro]
    set gate [$block findInst $wrapper.u_clock_gate.u_cell]
    if {$gate eq "NULL"} {
        flow_fail "$wrapper has no clock gate"
    }
    set enable [[$gate findITerm ENA] getNet]
    if {![enable_loads_ok $enable $macro $gate]} {
        flow_fail "[$enable getName] reaches more than the chip enable and gate of $wrapper"
    }
    set driver {}
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }

    # Move the enable's loads behind the new AND gate
    set access [add_net $wrapper.access]
    touch_net $enable
    foreach iterm [$enable getITerms] {
        if {$iterm ne $driver} {
            $iterm disconnect
            $iterm connect $access
        }
    }
    lassign [location_um [$driver getInst]] x y
    set and_gate [add_cell $and_master $wrapper.access_and $x $y]
    [$and_gate findITerm A] connect $enable
    [$and_gate findITerm Y] connect $access
    lappend gate_points [list $wrapper $and_gate $x $y]

    # Tie the gate's test enable
    set test_enable [$gate findITerm SE]
    touch_net [$test_enable getNet]
    $test_enable disconnect
    lassign [location_um $gate] x y
    set tie [add_cell $tie_master $wrapper.gate_test_tie $x $y]
    set tied [add_net $wrapper.gate_test_low]
    [$tie findITerm L] connect $tied
    $test_enable connect $tied
    puts "eco: $wrapper enable [$enable getName] from [[$driver getInst] getName], gate [$gate getName]"
}

# Split the wrappers into a west and an east group
set sorted [lsort -real -index 2 $gate_points]
set groups [list west [lrange $sorted 0 2] east [lrange $sorted 3 5]]

# Feed the inverted scan enable from the port
# The port's own tree is a chain of slew buffers, over 1 ns long at SS, so the gating takes scan_en
# at the port and carries it over buffers of its own to meet the scan pins' budget.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
touch_net $port_net
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set sum_x 0.0
set sum_y 0.0
foreach point $gate_points {
    set sum_x [expr {$sum_x + [lindex $point 2]}]
    set sum_y [expr {$sum_y + [lindex $point 3]}]
}
set centre_x [expr {$sum_x / [llength $gate_points]}]
set centre_y [expr {$sum_y / [llength $gate_points]}]

# Buffer the port
# Once scan_en is timed, sign-off wants a buffer between the port and any logic, and the port net
# drove six scan flops directly, so one buffer beside the port now drives the whole tree.
set port_buffer [add_cell $buffer_master sram_shift_port_buffer $port_x [expr {$port_y + 2.0}]]
set buffered [add_net sram_shift_scan_en]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $buffered
set inverter [add_cell $inverter_master sram_shift_inverter [expr {($port_x + $centre_x) / 2}] \
    [expr {($port_y + $centre_y) / 2}]]
[$inverter findITerm A] connect $buffered
set inverted [add_net sram_shift_scan_en_n]
[$inverter findITerm Y] connect $inverted
foreach {side points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 2]}]
        set sum_y [expr {$sum_y + [lindex $point 3]}]
    }
    set buffer [add_cell $buffer_master sram_shift_$side [expr {$sum_x / 3}] [expr {$sum_y / 3}]]
    [$buffer findITerm A] connect $inverted
    set net [add_net sram_shift_scan_en_n_$side]
    [$buffer findITerm Y] connect $net
    foreach point $points {
        [[lindex $point 1] findITerm B] connect $net
    }
}

# Tie the supply pins
global_connect

# Check the placement
check_placement -verbose

# Take the wires off every changed net
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

# Write the edited database and its lists
write_db $edit_db
write_def [file rootname $edit_db].def
set file [open $changed_list w]
puts $file [join [lsort $changed_nets] \n]
close $file
set file [open [file rootname $edit_db]_cells.txt w]
puts $file "added [llength $added_cells]: [join $added_cells { }]"
puts $file "removed fill [llength $removed_fill]: [join $removed_fill { }]"
close $file
puts "eco: [llength $added_cells] cells added, [llength $removed_fill] fill cells removed, [llength $changed_nets] nets changed"
