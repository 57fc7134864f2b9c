# Scan chain ordering and stitching

# Name the input and output pins of buffers and inverters
proc scan_pass_pins {master} {
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]} {
        return {A Y}
    }
    return {}
}

# Find what drives a net through buffers and inverters, as {port NAME}, {pin ITERM} or {none}
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set pins [scan_pass_pins [[$driver getInst] getMaster]]
        if {$pins eq ""} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm [lindex $pins 0]] getNet]
    }
    return {none}
}

# Find the loads of a net through buffers and inverters, as {port BTERM} and {pin ITERM}
proc scan_loads {net} {
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pins [scan_pass_pins [[$iterm getInst] getMaster]]
            if {$pins ne "" && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
                lappend waiting [[[$iterm getInst] findITerm [lindex $pins 1]] getNet]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

# Trace a clock pin back through buffers and clock gates to its port
proc scan_clock_root {net} {
    for {set level 0} {$level < 64} {incr level} {
        lassign [scan_source $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "pin" || ![string match ICG* [[[$object getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$object getInst] findITerm CLK] getNet]
    }
    return ""
}

# Give the centre of a cell in microns
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) * $::to_um}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) * $::to_um}]]
}

# Give the centre of a port pin in microns
proc scan_port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) * $::to_um}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) * $::to_um}]]
}

# Find whether a flop captures on the falling edge of its clock port
# The edge is the flop's own, turned over by every inverter on the way from the port.
proc scan_flop_falling {flop} {
    set falling [string match SDFL* [[$flop getMaster] getName]]
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set falling [expr {!$falling}]
        }
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return $falling
}

# Find whether a unit's flops capture on the falling edge
proc scan_falling {unit} {
    return [scan_flop_falling [lindex $unit 2 0]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cut units {x y flops} into groups of equal flop count, in order of the given coordinate
proc scan_split {units count axis} {
    set units [lsort -real -index $axis $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set groups {}
    set group {}
    set sum 0
    set cut 1
    foreach unit $units {
        lappend group $unit
        incr sum [llength [lindex $unit 2]]
        if {$cut < $count && $sum >= $cut * $total / double($count)} {
            lappend groups $group
            set group {}
            incr cut
        }
    }
    lappend groups $group
    return $groups
}

# Cut units into lanes of equal width along the given coordinate, leaving out empty lanes
proc scan_lanes {units count axis low extent} {
    set lanes [lrepeat $count {}]
    foreach unit $units {
        set index [expr {min($count - 1, int(($count * ([lindex $unit $axis] - $low)) / max($extent, 1e-3)))}]
        lset lanes $index [concat [lindex $lanes $index] [list $unit]]
    }
    return [lsearch -all -inline -not -exact $lanes {}]
}

# Cost an order of units by its wire, with the links to the scan pins weighted
proc scan_cost {units in_pin out_pin} {
    set wire 0.0
    set previous [lindex $units 0]
    foreach unit $units {
        set wire [expr {$wire + [scan_distance $previous $unit]}]
        set previous $unit
    }
    set links [expr {[scan_distance $in_pin [lindex $units 0]] + [scan_distance $previous $out_pin]}]
    return [expr {$wire + $::scan_pin_weight * $links}]
}

# Order a region's units in a serpentine over columns or rows
# Lanes of equal width and of equal flop count, in counts around the set lane width, are tried both
# ways round, and the cheapest order is kept. Equal widths suit regions in islands, equal counts
# regions of uneven density.
proc scan_serpentine {units in_pin out_pin} {
    set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
    set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set pitch [expr {sqrt(max($width * $height, 1.0) / [llength $units])}]

    set best {}
    foreach axis {0 1} low [list [lindex $xs 0] [lindex $ys 0]] extent [list $width $height] lanes {columns rows} {
        set base [expr {round($extent / ($::scan_lane_pitches * $pitch))}]
        for {set count [expr {max(1, $base - 2)}]} {$count <= $base + 2} {incr count} {
            set splits [list [scan_split $units $count $axis] [scan_lanes $units $count $axis $low $extent]]
            foreach split $splits kind {count width} {
                foreach first_rising {1 0} {
                    set ordered {}
                    set rising $first_rising
                    foreach lane $split {
                        set lane [lsort -real -index [expr {1 - $axis}] $lane]
                        if {!$rising} {
                            set lane [lreverse $lane]
                        }
                        lappend ordered {*}$lane
                        set rising [expr {!$rising}]
                    }
                    foreach candidate [list $ordered [lreverse $ordered]] {
                        set cost [scan_cost $candidate $in_pin $out_pin]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $candidate "[llength $split] $lanes by $kind"]
                        }
                    }
                }
            }
        }
    }

    set flops {}
    foreach unit [lindex $best 1] {
        lappend flops {*}[lindex $unit 2]
    }
    return [list $flops [lindex $best 2]]
}

# Find the scan flops and their clocks
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF\[HL\]* [[$inst getMaster] getName]]} {
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_chains $root]} {
            flow_fail "[$inst getName] is clocked from '$root', which no chain takes"
        }
        lappend flops $inst
        dict set clock_of $inst $root
    }
}
puts "scan_chains: [llength $flops] scan flops"

# Find synchronizer first stages by name and by an asynchronous D
set first_stages {}
set named 0
foreach flop $flops {
    regsub {\$_[A-Z0-9_]+_$} [$flop getName] {} register
    lassign [scan_source [[$flop findITerm D] getNet]] kind object
    set by_name [expr {$register in $scan_sync_first_stages}]
    incr named $by_name
    if {$by_name || ($kind eq "port" && $object in $scan_async_inputs)} {
        lappend first_stages $flop
    }
}
if {$named != [llength $scan_sync_first_stages]} {
    flow_fail "found $named of the [llength $scan_sync_first_stages] named synchronizer first stages"
}

# Pair each first stage with the one flop that its output feeds
set second_of [dict create]
foreach first $first_stages {
    set loads {}
    foreach load [scan_loads [[$first findITerm QN] getNet]] {
        if {[lindex $load 0] ne "pin" || [[[lindex $load 1] getMTerm] getName] ne "SI"} {
            lappend loads $load
        }
    }
    lassign [lindex $loads 0] kind iterm
    if {[llength $loads] != 1 || $kind ne "pin" || [[$iterm getMTerm] getName] ne "D"
        || ![dict exists $clock_of [$iterm getInst]]
        || [dict get $clock_of [$iterm getInst]] ne [dict get $clock_of $first]} {
        flow_fail "[$first getName] feeds [llength $loads] loads, not the D pin of one second stage on its clock"
    }
    set second [$iterm getInst]
    if {[dict exists $second_of $second]} {
        flow_fail "[$second getName] is a first stage and a second stage"
    }
    dict set second_of $first $second
    puts "scan_chains: synchronizer [$first getName] -> [$second getName]"
}
set seconds [dict values $second_of]

# Group flops into units
# A synchronizer pair is one unit at its first stage, so that the second stage shifts right after it.
# Before the clock tree a unit is one flop or pair at its place. Once the tree is built, a unit is
# the flops of one clock leaf net in a serpentine of their own, so that a chain changes leaf only
# between units and shifts within a leaf see almost no skew.
set units_of [dict create]
set leaf_units [dict create]
foreach flop $flops {
    if {$flop in $seconds} {
        continue
    }
    set unit [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend unit [dict get $second_of $flop]
    }
    set clock [dict get $clock_of $flop]
    if {$scan_group_by eq "leaf"} {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaf_units [list $clock $leaf] [list {*}[scan_centre $flop] $unit]
    } else {
        dict lappend units_of $clock [list {*}[scan_centre $flop] $unit]
    }
}
dict for {key members} $leaf_units {
    lassign $key clock leaf
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lassign [scan_serpentine $members $centre $centre] ordered lanes
    dict lappend units_of $clock [list {*}$centre $ordered]
}

# Split each clock into regions and order each region
# The regions of one clock are upright strips, each running up from the south edge where the scan pins are.
set chain_flops [dict create]
set chain_falling [dict create]
set chain_lanes [dict create]
set chain_clock [dict create]
dict for {clock chains} $scan_chains {
    set by_pins {}
    foreach chain $chains {
        set in_pin [scan_port_centre "$scan_in_port\[$chain\]"]
        set out_pin [scan_port_centre "$scan_out_port\[$chain\]"]
        lappend by_pins [list $chain [expr {0.5 * ([lindex $in_pin 0] + [lindex $out_pin 0])}] $in_pin $out_pin]
    }
    set by_pins [lsort -real -index 1 $by_pins]
    set strips [scan_split [dict get $units_of $clock] [llength $chains] 0]
    foreach entry $by_pins strip $strips {
        lassign $entry chain middle in_pin out_pin

        # Split the strip by capture edge
        set falling {}
        set rising {}
        foreach unit $strip {
            if {[scan_falling $unit]} {
                lappend falling $unit
            } else {
                lappend rising $unit
            }
        }

        # Head the chain with one rising-edge flop, then the falling-edge flops
        # Functional timing checks SI whatever SE holds, and scan_in has a full cycle less its
        # input delay only into a rising-edge flop. The falling-edge group follows at once, so
        # that the chain changes edge twice and shifts in one cycle less than its flop count.
        set head {}
        set from $in_pin
        if {[llength $falling]} {
            set nearest {}
            foreach unit $rising {
                foreach flop [lindex $unit 2] {
                    if {[dict exists $second_of $flop] || $flop in $seconds} {
                        continue
                    }
                    set distance [scan_distance $in_pin [scan_centre $flop]]
                    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $flop]
                    }
                }
            }
            if {![llength $nearest]} {
                flow_fail "chain $chain has no rising-edge flop to head its falling-edge flops"
            }
            set first [lindex $nearest 1]
            set kept {}
            foreach unit $rising {
                set members [lsearch -all -inline -not -exact [lindex $unit 2] $first]
                if {[llength $members]} {
                    lappend kept [lreplace $unit 2 2 $members]
                }
            }
            set rising $kept
            lassign [scan_serpentine $falling [scan_centre $first] $out_pin] head head_lanes
            dict set chain_falling $chain [list [llength $head] $head_lanes]
            set head [concat [list $first] $head]
            set from [scan_centre [lindex $head end]]
        }
        set ordered {}
        set lanes ""
        if {[llength $rising]} {
            lassign [scan_serpentine $rising $from $out_pin] ordered lanes
        }
        set ordered [concat $head $ordered]
        dict set chain_flops $chain $ordered
        dict set chain_lanes $chain $lanes
        dict set chain_clock $chain $clock
    }
}

# Stitch each chain from scan_in to scan_out
# The port buffer of scan_out is kept, and its input moves from the tie cell, or from the end of
# the earlier chain, to the last QN net.
dict for {chain ordered} $chain_flops {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach flop $ordered {
        set scan_pin [$flop findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set tied [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set buffer_pin ""
    while 1 {
        set driver ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            flow_fail "$scan_out_port\[$chain\] has no driver"
        }
        set name [[$driver getMaster] getName]
        if {![string match BUF* $name]} {
            break
        }
        set buffer_pin [$driver findITerm A]
        set tied [$buffer_pin getNet]
    }
    if {$buffer_pin eq ""} {
        flow_fail "$scan_out_port\[$chain\] has no port buffer"
    }
    if {![string match TIE* $name] && ![string match SDF\[HL\]* $name]} {
        flow_fail "$scan_out_port\[$chain\] is driven through $name, not buffers from a tie cell or a scan flop"
    }
    $buffer_pin disconnect
    $buffer_pin connect $net
    if {[string match TIE* $name] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
}

# Walk each chain in the netlist and check it
set on_chain [dict create]
dict for {chain ordered} $chain_flops {
    set out_name "$scan_out_port\[$chain\]"
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set walked {}
    while 1 {
        set next {}
        set ended 0
        foreach load [scan_loads $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                set ended [expr {$ended || [$object getName] eq $out_name}]
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend next [$object getInst]
            }
        }
        if {$ended && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            flow_fail "chain $chain forks or stops after [llength $walked] flops"
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            flow_fail "[$flop getName] is on chains [dict get $on_chain $flop] and $chain"
        }
        dict set on_chain $flop $chain
        lappend walked $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$walked ne $ordered} {
        flow_fail "chain $chain in the netlist differs from its planned order"
    }
    if {[scan_flop_falling [lindex $walked 0]]} {
        flow_fail "chain $chain starts with the falling-edge flop [[lindex $walked 0] getName]"
    }
    set rising_seen 0
    foreach flop [lrange $walked 1 end] {
        set falling [scan_flop_falling $flop]
        if {$falling && $rising_seen} {
            flow_fail "chain $chain has the falling-edge flop [$flop getName] after a rising-edge one"
        }
        set rising_seen [expr {$rising_seen || !$falling}]
    }
    set clocks [lsort -unique [lmap flop $walked {dict get $clock_of $flop}]]
    if {$clocks ne [list [dict get $chain_clock $chain]]} {
        flow_fail "chain $chain is clocked by $clocks"
    }
}
if {[dict size $on_chain] != [llength $flops]} {
    flow_fail "[expr {[llength $flops] - [dict size $on_chain]}] scan flops are on no chain"
}

# Check that each first stage shifts into its second stage and feeds nothing else
dict for {first second} $second_of {
    set chain [dict get $on_chain $first]
    set ordered [dict get $chain_flops $chain]
    set position [lsearch -exact $ordered $first]
    set loads [lsort [lmap load [scan_loads [[$first findITerm QN] getNet]] {lindex $load 1}]]
    set expected [lsort [list [$second findITerm D] [$second findITerm SI]]]
    if {[lindex $ordered [expr {$position + 1}]] ne $second || $loads ne $expected} {
        flow_fail "[$first getName] does not shift into [$second getName] alone"
    }
}

# Write the chain description
set report [open $scan_report w]
puts $report "Scan chains, polarity of scan_out against the bit shifted in"
puts $report ""
set header [format "%-5s %-8s %6s %9s %-20s %12s %10s  %-s" chain clock length polarity lanes "leaf changes" "wire (um)" "first flop / last flop"]
puts $report $header
puts "scan_chains: $header"
dict for {chain ordered} [lsort -stride 2 -integer -index 0 [dict get $chain_flops]] {
    set clock [dict get $chain_clock $chain]
    set length [llength $ordered]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    set previous [scan_port_centre "$scan_in_port\[$chain\]"]
    set wire 0.0
    set changes 0
    set leaf ""
    foreach flop $ordered {
        set here_leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne "" && $here_leaf ne $leaf} {
            incr changes
        }
        set leaf $here_leaf
        set here [scan_centre $flop]
        set wire [expr {$wire + [scan_distance $previous $here]}]
        set previous $here
    }
    set wire [expr {$wire + [scan_distance $previous [scan_port_centre "$scan_out_port\[$chain\]"]]}]
    set line [format "%-5d %-8s %6d %9s %-20s %12d %10.1f  %s / %s" $chain $clock $length $polarity \
        [dict get $chain_lanes $chain] $changes $wire [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    puts $report $line
    puts "scan_chains: $line"
}
puts $report ""
dict for {chain entry} $chain_falling {
    lassign $entry count lanes
    set line "chain $chain starts with one rising-edge flop and $count falling-edge flops in $lanes"
    puts $report $line
    puts "scan_chains: $line"
}
dict for {first second} $second_of {
    puts $report "synchronizer [$first getName] shifts into [$second getName] on chain [dict get $on_chain $first]"
}
close $report
