# Checks of the abstract, netlist, SPEF and constraints

source [file join [file dirname [info script]] common.tcl]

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

# Read the libraries and the netlist
flow_read_libraries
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

# Check each signal pin against the edge and layer of its interface
puts "Checking abstract pins"
set sides [list \
    in_* west $pin_layer_horizontal \
    out_* east $pin_layer_horizontal \
    cfg_* north $pin_layer_vertical \
    clk_* north $pin_layer_vertical \
    rst_* north $pin_layer_vertical \
    scan_* south $pin_layer_vertical]
set placed {}
set supplies {}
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

# Check the obstructions cover every routing layer
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set obstructed [$layer getName] 1
    }
}
puts "abstract obstructions: [lsort -dictionary [dict keys $obstructed]]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructed $layer]} {
        fail "abstract leaves $layer open"
    }
}

# Read the parasitics against the netlist
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : [file join $views_dir $design.spef]}]
if {$spef eq ""} {
    puts "No SPEF checked (development run)"
} else {
    puts "Checking [file tail $spef]"
    read_spef [need $spef]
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
set worst [sta::worst_slack -max]
puts [format "netlist with %s at SS, %s: worst setup slack %.1f ps" [file tail $sdc] \
    [expr {$spef ne "" ? [file tail $spef] : "no parasitics"}] $worst]

if {[llength $failures]} {
    flow_fail "[llength $failures] view checks failed"
}
puts "Checks passed: views, $mode"
