# ECO stage on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]
source [file join $::env(FLOW_BLOCK) eco.tcl]

# Read both corners
# SS times setup and FF hold, each with the routed parasitics.
define_corners ss ff
foreach file [lef_files] {
    read_lef $file
}
suppress_message STA 1212
suppress_message STA 1140
foreach corner {SS FF} {
    set ::corner $corner
    foreach file [concat [liberty_files $vt_base] [liberty_files $vt_fast] [macro_liberty_files]] {
        read_liberty -corner [string tolower $corner] $file
    }
}
# Time with the built trees
# The port budgets in the SDC follow the mean clock arrival once the tree is built.
set ::clock_tree_built 1
set ::corner SS
# The repair runs in one session and saves its database. The route then runs in sessions of its
# own, because a detailed route that stops with an error leaves its partial wiring behind.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
read_db [file join $build_dir [expr {$step eq "route" ? "5_3_eco_repair.odb" : "5_2_route.odb"}]]
flow_read_sdc
flow_set_rc
flow_dont_use
flow_dont_use_fast 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed parasitics for each corner
# One read_spef serves only the first corner.
proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Give worst slack of one kind at one corner
proc corner_slack {delay corner} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# Print a row of ECO figures
proc report_eco {title} {
    set line [format "FLOW %-14s setup SS %7.1f ps, hold FF %7.1f ps, hold SS %7.1f ps, cells %6d" $title \
        [corner_slack max ss] [corner_slack min ff] [corner_slack min ss] [llength [$::block getInsts]]]
    puts $line
    set report [open [file join $::report_dir eco.txt] a]
    puts $report $line
    close $report
}

# Note each net's pins and their places
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Route the touched nets
# The router stops with DRT-1231 when it rips up an untouched net whose wire ends inside its own
# pin on the edge of a routing window while the access point of the pin lies in the next window.
# The normal run rips up no such net once the repair cells stay beside their pins. As a guard,
# that net goes on the list of nets whose wires come off, and the session ends with code 3 so
# that the route runs again from the repaired database.
if {$step eq "route"} {
    set extra_file [file join $build_dir 5_3_eco_extra_nets.txt]
    set extra {}
    if {[file exists $extra_file]} {
        set file [open $extra_file]
        set extra [split [string trim [read $file]] \n]
        close $file
    }
    foreach name $extra {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "FLOW ECO wires of $name taken off after an earlier DRT-1231"
        }
    }
    set file [open [file join $build_dir 5_3_eco_touched.txt]]
    set touched [string trim [read $file]]
    close $file
    set relaxed {}
    if {$touched} {
        # Relax the clock rules on the pin layers
        # The router drops the taper of the pin vias that it reads back from a routed database and
        # holds them to the double spacing of the clock rules. That flags close to 300 clock pins
        # in a block that was clean, and clearing them takes several passes over the whole die.
        # On these layers the clock nets have little but tapered pin connections, so the rules
        # take the default spacing for the route and get their own back before the save.
        foreach rule [$block getNonDefaultRules] {
            foreach name $eco_relaxed_layers {
                set layer [[ord::get_db_tech] findLayer $name]
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    lappend relaxed $layer_rule [$layer_rule getSpacing]
                    $layer_rule setSpacing [$layer getSpacing]
                }
            }
        }
        puts "FLOW ECO clock rules relaxed on $eco_relaxed_layers: [expr {[llength $relaxed] / 2}] layer rules"

        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output all pin_name]} {
                flow_fail "detailed route of the ECO failed: $message"
            }
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] in $extra} {
                flow_fail "DRT-1231 on $pin_name again, or on no connected pin"
            }
            set file [open $extra_file a]
            puts $file [[$iterm getNet] getName]
            close $file
            puts "FLOW ECO DRT-1231 on $pin_name: [[$iterm getNet] getName] goes on the list, routing again"
            exit 3
        }
    }
    foreach {layer_rule spacing} $relaxed {
        $layer_rule setSpacing $spacing
    }

    # Count what the router left
    set markers 0
    if {[file exists [file join $report_dir eco_drc.rpt]]} {
        set handle [open [file join $report_dir eco_drc.rpt]]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $handle
    }
    puts "FLOW ECO route markers $markers"
    flow_save 5_3_eco

    # Time the result with fresh parasitics
    # The database is saved already, so the extraction here changes nothing that is kept.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
    write_spef [file join $build_dir 5_3_eco.spef]
    read_parasitics [file join $build_dir 5_3_eco.spef]
    report_eco "ECO"
    exit
}

file delete [file join $report_dir eco.txt]
read_parasitics [file join $build_dir 5_2_route.spef]
report_eco "Routed"
set before [net_signatures]

# Repair with the routed parasitics
# Fill is taken out so that new and resized cells find room, and put back once they are legal.
remove_fillers
set placed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_masters [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental

# Move clock pins off far leaves
# A leaf's siblings share its name but for the index, and sit at the same depth of the same tree,
# so a pin that moves to the nearest sibling keeps nearly the same arrival. A sibling takes it
# only while it drives fewer pins than the fullest leaf of that tree.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_ps} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set name [$net getName]
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} $name all tree]} {
        set pattern clknet_leaf_*_$tree
    } elseif {[regexp {^clknet_([0-9]+)_[0-9]+__leaf_(.*)$} $name all level tree]} {
        set pattern clknet_${level}_*__leaf_$tree
    } else {
        puts "FLOW ECO clock pin [get_full_name $pin] is on $name, which is no leaf, and stays"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set siblings {}
    set fullest 0
    foreach sibling [get_nets $pattern] {
        set sibling_net [$block findNet [get_full_name $sibling]]
        set loads [expr {[llength [$sibling_net getITerms]] - 1}]
        set fullest [expr {max($fullest, $loads)}]
        lassign [[$sibling_net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        lappend siblings [list $sibling_net $loads $distance]
    }
    set old_distance ""
    set best ""
    foreach sibling [lsort -real -index 2 $siblings] {
        lassign $sibling sibling_net loads distance
        if {$sibling_net eq $net} {
            set old_distance $distance
        } elseif {$best eq "" && $loads < $fullest} {
            set best $sibling
        }
    }
    if {$best eq "" || [lindex $best 2] >= $old_distance} {
        puts "FLOW ECO clock pin [get_full_name $pin] has no nearer leaf than $name, and stays"
        continue
    }
    lassign $best sibling_net loads distance
    puts [format "FLOW ECO clock pin %s at %.1f ps moves from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] \
        [get_property $pin slew_max] $name $old_distance [$sibling_net getName] $distance]
    $iterm disconnect
    $iterm connect $sibling_net
    incr moved
}
puts "FLOW ECO clock pins moved: $moved"

# Repair slew at both corners
# Earlier stages repaired slew with the SS libraries, whose limits are wider than FF's 320 ps, so
# a long net can pass there and fail at FF.
repair_design -slew_margin $eco_slew_margin_pct -max_utilization [expr {100 * $eco_max_utilization}]
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization [expr {100 * $eco_max_utilization}]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization [expr {100 * $eco_max_utilization}]

# Keep new cells in their zone
# The register file sits in an exclusive region, so a hold buffer that the repair puts beside its
# flops would be legalized outside the region, 10 to 12 um from its pins, and its two wires would
# cross the densest routing of the block. A new cell inside a region joins the group of that
# region before legalization.
set joined 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_masters $name] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} {
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
puts "FLOW ECO new cells kept in their zone: $joined"

# Legalize the new and resized cells alone
# Every cell that kept its place and size is locked for the legalizer, so that only the repair's
# cells move and the nets around them keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_masters $name] && [dict get $placed_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [file join $report_dir eco_check.rpt]

# Take the wires off every net whose pins changed or moved
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "FLOW ECO nets rerouted: $touched"
global_route -end_incremental

# Fill again and save for the route
# With nothing touched the routing stands as it was, and only the fill goes back.
filler_placement $fill_cells
global_connect
set file [open [file join $build_dir 5_3_eco_touched.txt] w]
puts $file $touched
close $file
flow_save 5_3_eco_repair
