# Checks of the abstract, netlist, SPEF and constraints

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]

set mode $::env(VIEWS_MODE)
set views_dir [file join $build_dir views]
set failures {}

# Record a failure and go on with the next check
proc fail {message} {
    lappend ::failures $message
    puts "CHECK FAIL: $message"
}

# Stop on a missing view
proc need {file} {
    if {![file exists $file] || [file size $file] == 0} {
        flow_fail "missing or empty $file"
    }
    return $file
}

# Read the expected figures from the database
set counts {}
set handle [open [need [file join $report_dir views_counts.txt]]]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\w+) (\d+)$} $line -> key value]} {
        flow_fail "unparsed line in views_counts.txt: $line"
    }
    dict set counts $key $value
}
close $handle
if {![dict exists $counts netlist_instances]} {
    flow_fail "no netlist_instances in views_counts.txt"
}
set expected_ports {}
set handle [open [need [file join $report_dir views_ports.txt]]]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+) (SIGNAL|POWER|GROUND) (INPUT|OUTPUT|INOUT)$} $line -> name type direction]} {
        flow_fail "unparsed line in views_ports.txt: $line"
    }
    if {$type eq "SIGNAL"} {
        dict set expected_ports $name $direction
    }
}
close $handle

# Read the libraries at SS and FF and the netlist
# The SRAM views are typical only, so each corner reads the same file, which STA-1140 reports.
define_corners SS FF
suppress_message STA 1212
suppress_message STA 1140
foreach file [lef_files] {
    read_lef $file
}

# Read the clock gates as the sign-off does
# In shift mode the worst hold path behind a gate would be lost with the kit's condition.
views_read_liberty_freed_gates {SS FF}
read_verilog [need [file join $views_dir $design.v]]
link_design $design
set block [ord::get_db_block]

# Count the netlist
puts "Checking the netlist"
set instances 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
    incr instances
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_SPACER}} {
        incr physical
    } elseif {$type eq "BLOCK"} {
        incr macros
    }
}
puts "netlist: $instances instances, $macros macros, $physical physical only, [llength [$block getBTerms]] ports"
if {$instances != [dict get $counts netlist_instances]} {
    fail "netlist holds $instances instances, the database [dict get $counts netlist_instances] without taps and fill"
}
if {$physical} {
    fail "netlist holds $physical taps, fill or decap cells"
}
if {$macros != 6} {
    fail "netlist holds $macros SRAM macros instead of 6"
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
dict for {name direction} $expected_ports {
    if {![dict exists $ports $name]} {
        fail "netlist has no port $name"
    } elseif {[dict get $ports $name] ne $direction} {
        fail "netlist port $name is [dict get $ports $name], in the database $direction"
    }
}
if {[dict size $ports] != [dict size $expected_ports]} {
    fail "netlist has [dict size $ports] ports, the database [dict size $expected_ports] signal terminals"
}

# Read the abstract back
read_lef [need [file join $views_dir $design.lef]]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    flow_fail "$design.lef holds no macro $design"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [$block getDbUnitsPerMicron]
puts [format "abstract: %.3f x %.3f um, %d pins" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# Check the outline against the frozen die
lassign $die_area die_x die_y die_right die_top
set die_width [expr {round(($die_right - $die_x) * $dbu)}]
set die_height [expr {round(($die_top - $die_y) * $dbu)}]
puts [format "frozen die: %.3f %.3f %.3f %.3f um" $die_x $die_y $die_right $die_top]
if {$die_x != 0 || $die_y != 0} {
    fail "the frozen die does not start at 0 0"
}
if {[$master getOrigin] ne {0 0}} {
    fail "abstract origin is [$master getOrigin] instead of 0 0"
}
if {$width != $die_width || $height != $die_height} {
    fail [format "abstract is %.3f x %.3f um, the frozen die %.3f x %.3f um" \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
}
foreach {key value} [list die_width_nm $width die_height_nm $height] {
    if {![dict exists $counts $key]} {
        flow_fail "no $key in views_counts.txt"
    }
    if {round([dict get $counts $key] * $dbu / 1000.0) != $value} {
        fail "abstract $key is [expr {$value * 1000 / $dbu}], the database [dict get $counts $key]"
    }
}

# Check each signal pin against the edge and layer of its interface
puts "Checking abstract pins"
set sides [list \
    in_* west $pin_layer_horizontal \
    out_* east $pin_layer_horizontal \
    cfg_* north $pin_layer_vertical \
    clk_* north $pin_layer_vertical \
    rst_* north $pin_layer_vertical \
    scan_* south $pin_layer_vertical]
set tech [ord::get_db_tech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] end]]
set placed {}
set supplies {}
set signal_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supplies $name [[$box getTechLayer] getName]
            }
        }
        continue
    }
    if {![dict exists $ports $name]} {
        fail "abstract pin $name is no port of the netlist"
        continue
    }
    if {[$mterm getIoType] ne [dict get $ports $name]} {
        fail "abstract pin $name is [$mterm getIoType], the netlist port [dict get $ports $name]"
    }
    set expected ""
    foreach {pattern side layer} $sides {
        if {[string match $pattern $name]} {
            set expected [list $side $layer]
            break
        }
    }
    if {$expected eq ""} {
        fail "abstract pin $name belongs to no interface"
        continue
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set edges {}
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $width} { lappend edges east }
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box yMax] == $height} { lappend edges north }
            set layer [[$box getTechLayer] getName]
            if {[lindex $expected 0] ni $edges || $layer ne [lindex $expected 1]} {
                fail "abstract pin $name is on $layer at the [expr {[llength $edges] ? [join $edges /] : "inside"}] edge instead of [lindex $expected 1] at the [lindex $expected 0] edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                fail "abstract pin $name is on $layer, above the top signal layer [$top_signal getName]"
            }
            dict lappend signal_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$boxes == 0} {
        fail "abstract pin $name has no shape"
    }
    dict incr placed [lindex $expected 0]
}
puts "abstract signal pins by edge: $placed"
foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} {
        fail "netlist port $name has no abstract pin"
    }
}

# Check the supply pins on M8 and M9
# The power grid makes its M9 straps the block pins, and M8 lies under the obstruction.
foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
        fail "abstract has no $net pin"
        continue
    }
    set layers [dict get $supplies $net]
    set m8 [llength [lsearch -all -exact $layers M8]]
    set m9 [llength [lsearch -all -exact $layers M9]]
    puts "abstract $net: $m9 M9 straps, $m8 M8 shapes, [llength $layers] shapes in all"
    if {$m9 == 0} {
        fail "abstract has no M9 strap of $net"
    }
    if {$m8 + $m9 != [llength $layers]} {
        fail "abstract $net has shapes off M8 and M9"
    }
}

# Check the obstructions close every routing layer but at the pins
# An opening is allowed within one routing pitch of a signal pin on its layer, where the chip
# router reaches the pin. Anything else would let chip wires run into the block.
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend obstructions [$layer getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set routing_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend routing_layers [$tech findLayer $name]
}
set die_set [odb::newSetFromRect 0 0 $width $height]
set open_layers {}
foreach layer $routing_layers {
    set name [$layer getName]
    set covered [odb::orSets [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]]
    set uncovered [odb::subtractSet $die_set $covered]
    set access {}
    if {[dict exists $signal_shapes $name]} {
        foreach shape [dict get $signal_shapes $name] {
            lappend access [odb::newSetFromRect {*}$shape]
        }
    }
    set leak [odb::subtractSet $uncovered [odb::bloatSet [odb::orSets $access] [$layer getPitch]]]
    set area 0.0
    set first ""
    foreach rect [odb::getRectangles $leak] {
        set area [expr {$area + double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
        if {$first eq ""} {
            set first [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]]
        }
    }
    set opening 0.0
    foreach rect [odb::getRectangles $uncovered] {
        set opening [expr {$opening + double([$rect dx]) * [$rect dy] / ($dbu * $dbu)}]
    }
    lappend open_layers [format "%s %.3f" $name $opening]
    if {$area > 0} {
        fail [format "abstract leaves %.3f um2 of %s open away from the pins, for example %s um" $area $name $first]
    }
}
puts "abstract open area by layer (um2, pin access included): [join $open_layers {, }]"

# Read the parasitics against the netlist
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : [file join $views_dir $design.spef]}]
if {$spef eq ""} {
    puts "No SPEF checked (development run)"
} else {
    # Read the one SPEF at both corners, since the extraction rules hold one corner
    puts "Checking [file tail $spef]"
    foreach corner {SS FF} {
        read_spef -corner $corner [need $spef]
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]

    # Count the unannotated drivers that have loads
    # Dummy clock loads and unused inputs drive no net with a load, so extraction has nothing for them.
    set section ""
    set loadless 0
    set missing {}
    set partial {}
    set sections 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            incr sections
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
                incr loadless
            } else {
                lappend missing $name
            }
        } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in the annotation report: $line"
        }
    }
    if {$sections != 2} {
        fail "parasitic annotation report without its two sections"
    }
    puts "[file tail $spef]: [llength $missing] unannotated drivers with loads, $loadless without loads"
    if {[llength $partial]} {
        fail "[llength $partial] drivers are only partly annotated by [file tail $spef], for example [lrange $partial 0 4]"
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets have no parasitics in [file tail $spef], for example [lrange $missing 0 4]"
    }
}

# Read the flat constraints alone
# Nothing else is sourced first, so a call into the sign-off procedures or a missing pin stops here.
puts "Checking the flat $mode constraints"
set sdc [need [file join $views_dir ${design}_$mode.sdc]]
utl::teeStringBegin
if {[catch {read_sdc $sdc} message]} {
    utl::teeStringEnd
    flow_fail "$design\_$mode.sdc: $message"
}
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA-\d+\]} $line]} {
        fail "$design\_$mode.sdc: [string trim $line]"
    }
}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [format "%s %.0f ps" [get_name $clock] [get_property $clock period]]
}
puts "constraints: [join $clocks {, }]"
if {[llength $clocks] != 2} {
    fail "$design\_$mode.sdc creates [llength $clocks] clocks instead of 2"
}

# Time the netlist as the sign-off does
# Its sessions run on-chip variation with recovery, removal and clock gating checks, so its
# worst setup and hold slack can come from any of them.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set slacks [dict create \
    setup [sta::worst_slack -max -scene SS] \
    hold [sta::worst_slack -min -scene FF]]
puts [format "netlist, %s and %s: setup slack %.2f ps at SS, hold slack %.2f ps at FF" [file tail $sdc] \
    [expr {$spef ne "" ? [file tail $spef] : "no parasitics"}] [dict get $slacks setup] [dict get $slacks hold]]

# Compare with the sign-off's own slack
# The sign-off extracts the final database afresh with the same rules and via resistance and reads
# the mode's own constraints, so the views must give its figures to within the tolerance below.
set tolerance_slack_ps 1.0
set report [expr {[info exists ::env(VIEWS_SIGNOFF)] ? $::env(VIEWS_SIGNOFF) : ""}]
if {$report eq "" || ![file exists $report]} {
    fail "no sign-off report [expr {$report eq "" ? "given" : $report}] to compare the slacks with"
}
if {$spef eq ""} {
    fail "no SPEF, so the sign-off slacks cannot be reproduced"
}
if {$spef ne "" && [file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle

    # Refuse a report on another database
    set final_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : [file join $build_dir 6_final.odb]}]
    set final_name [file tail $final_db]
    set odb_hash [lindex [exec sha256sum $final_db] 0]
    if {![regexp {"inputs":\s*\{([^\}]*)\}} $text -> inputs]} {
        fail "[file tail $report] lists no inputs"
    } elseif {![regexp "\"\[^\"\]*[string map {. \\.} $final_name]\":\\s*\"(\[0-9a-f\]{64})\"" $inputs -> judged]} {
        fail "[file tail $report] did not judge a $final_name"
    } elseif {$judged ne $odb_hash} {
        fail "[file tail $report] judged another $final_name than the one the views come from"
    }

    # Read the figures
    if {![regexp {"figures":\s*\{([^\}]*)\}} $text -> figures]} {
        set figures ""
    }
    puts [format "%-6s %-7s %12s %12s %12s" check corner views sign-off difference]
    foreach {check corner} {setup SS hold FF} {
        set figure "${check}_slack_${mode}_${corner}_ns"
        if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $figures -> value]} {
            fail "[file tail $report] has no figure $figure"
            continue
        }
        set signed [expr {$value * 1000.0}]
        set difference [expr {[dict get $slacks $check] - $signed}]
        puts [format "%-6s %-7s %9.2f ps %9.2f ps %9.2f ps" $check $corner [dict get $slacks $check] $signed $difference]
        if {abs($difference) > $tolerance_slack_ps} {
            fail [format "%s slack %.2f ps at %s in %s mode, the sign-off %.2f ps (tolerance %.1f ps)" \
                $check [dict get $slacks $check] $corner $mode $signed $tolerance_slack_ps]
        }
    }
}

puts [format "FLOW views check %s: setup %.2f ps at SS, hold %.2f ps at FF, %d failures" $mode \
    [dict get $slacks setup] [dict get $slacks hold] [llength $failures]]
if {[llength $failures]} {
    flow_fail "[llength $failures] view checks failed"
}
puts "Checks passed: views, $mode"
