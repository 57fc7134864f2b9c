# ECO route with held wiring

source [file join [file dirname [info script]] common.tcl]

# Read the patched design
# The session starts from the DEF, because a database keeps the global-route guides of every net,
# and the router stops on those of the held nets (DRT-0218, guide not connected to design).
foreach file [lef_files] {
    read_lef $file
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial]} {
        flow_fail "net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "FLOW ECO wires of $name taken off"
    }
    dict set changed $name 1
}
close $handle
puts "FLOW ECO nets to route: [dict size $changed]"

# Read the RECT patches of the other nets
# Neither the Tcl nor the Python binding of odb returns a patch's offsets, so they come from the
# DEF text. Names are split on spaces, because they carry backslashes that a Tcl list would eat.
set patches [dict create]
set handle [open $::env(ECO_PATCHES)]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    dict lappend patches [lindex $fields 0] [lrange $fields 1 5]
}
close $handle

# Give the extra spacing of a rule on a layer
# The router keeps only default spacing to a special net, so a clock net's wider rule is kept by a
# margin box around each of its shapes. These boxes exist only in this session. Layers on which
# the flow's ECO relaxes the clock rules get no margin.
source [file join $::env(FLOW_BLOCK) eco.tcl]
set margins [dict create]
proc rule_margin {rule layer} {
    set key "$rule [$layer getName]"
    if {![dict exists $::margins $key]} {
        set margin 0
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer getName] ni $::eco_relaxed_layers} {
            set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
        dict set ::margins $key $margin
    }
    return [dict get $::margins $key]
}

# Hold every other net as special wiring
# The path iterator gives each segment as its extended rectangle at the net's own width, and
# each via at its origin. It skips RECT patches, which come from the list above. The decoder
# counts the patches of each net against that list.
set start [clock milliseconds]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set rect_code $::odb::dbWireDecoder_RECT
set end_code $::odb::dbWireDecoder_END_DECODE
set held 0
set shapes 0
set margin_boxes 0
set bare {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
        continue
    }
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend bare $name
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            incr shapes
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
                set boxes {}
                if {$rule ne "NULL"} {
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] eq "ROUTING"} {
                            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                }
            } else {
                set box [$shape getBox]
                set boxes [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                odb::dbSBox_create $swire {*}[lindex $boxes 0] NONE
            }
            if {$rule eq "NULL"} {
                continue
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                set margin [rule_margin $rule $layer]
                if {$margin > 0} {
                    odb::dbSBox_create $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                        [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
                    incr margin_boxes
                }
            }
        }
    }
    set rects 0
    $decoder begin $wire
    while {[set code [$decoder next]] != $end_code} {
        if {$code == $rect_code} {
            incr rects
        }
    }
    set net_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    if {$rects != [llength $net_patches]} {
        flow_fail "net $name has $rects RECT patches in odb and [llength $net_patches] in the DEF text"
    }
    foreach patch $net_patches {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
    }
    odb::dbWire_destroy $wire
    incr held
}
puts [format "FLOW ECO held nets: %d with %d shapes and %d margin boxes, in %.1f s" $held $shapes \
    $margin_boxes [expr {([clock milliseconds] - $start) / 1000.0}]]

# Add the keep-out boxes of earlier rounds
# A box at a marker of the rule check belongs to the held net there, so that the new wiring keeps
# its spacing from that corner, which the router does not check against special wiring.
set keepout_count 0
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    set handle [open $::env(ECO_KEEPOUTS)]
    while {[gets $handle line] >= 0} {
        set fields [split [string trim $line] " "]
        if {![llength $fields]} {
            continue
        }
        lassign $fields name layer x1 y1 x2 y2
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            flow_fail "keep-out net $name is not a held net"
        }
        odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr keepout_count
    }
    close $handle
}
puts "FLOW ECO keep-out boxes: $keepout_count"

# Report held nets without wires
# A net with two or more pins and no wire in the patched DEF would be an open already. It is
# held too, so that the route never touches a net off the list.
if {[llength $bare]} {
    puts "FLOW ECO held nets without wires: [llength $bare] ([lrange $bare 0 9])"
}

# Route globally
# The layer settings are those of flow_set_rc, whose wire parasitics need Liberty units that this
# session never reads.
set start [clock milliseconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose
puts [format "FLOW ECO global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route in detail
# A held wire is never ripped up, so a changed pin that it covers can end the route with DRT-1231.
# The net of that wire must then go on the list as well.
set start [clock milliseconds]
set drc_report [file join $::env(ECO_WORK) route_drc.rpt]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 8 -droute_end_iter 16 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
    set errors [lsearch -all -inline [split $output \n] {*ERROR*}]
    if {![llength $errors]} {
        set errors [list $message]
    }
    flow_fail "detailed route stopped with [llength $errors] errors, first [lindex $errors 0]"
}
puts [format "FLOW ECO detailed route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Check the last iteration
set violations {}
foreach {all count} [regexp -all -inline {Number of violations = (\d+)} $output] {
    lappend violations $count
}
puts "FLOW ECO violations by iteration: $violations"
if {![llength $violations]} {
    flow_fail "the router reported no iteration"
}
if {[lindex $violations end] != 0} {
    flow_fail "[lindex $violations end] violations left after the last iteration (see $drc_report)"
}

write_def [file join $::env(ECO_WORK) routed.def]
puts "FLOW ECO routed DEF written"
