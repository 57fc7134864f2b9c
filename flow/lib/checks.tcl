# Checks for CI on a placed database

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}

# Record a failure and go on with the next check
proc fail {message} {
    lappend ::failures $message
    puts "CHECK FAIL: $message"
}

flow_read_libraries
read_db [file join $build_dir $stage.odb]
flow_set_rc

# Read the mode's constraints and catch names that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
        fail "$mode constraints: [string trim $line]"
    }
}

# Check for unconstrained endpoints, unclocked registers and loops
# Ports and endpoints that only a set_max_delay times (the asynchronous resets) count as constrained.
# So do registers behind a clock gate whose test enable the mode holds at 1, because OpenSTA passes
# no clock edge through such a gate while sign-off times them.
proc bounded {object} {
    foreach side {-to -from} {
        foreach path [find_timing_paths $side $object -path_delay max] {
            if {[get_property $path slack] < 1e29} {
                return 1
            }
        }
    }
    return 0
}

proc behind_open_gate {object} {
    set pin [get_pins -quiet $object]
    if {$pin eq ""} {
        return 0
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {$clock_pin eq ""} {
        return 0
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver eq ""} {
        return 0
    }
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
        return 0
    }
    return [expr {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == SE"]] eq "1"}]
}

# Find whether a pin's data comes straight from a flop behind a clock gate held open by the mode
proc launched_behind_open_gate {object} {
    set pin [get_pins -quiet $object]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $object]
    }
    for {set level 0} {$level < 16 && $net ne ""} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {[string match SDF\[HL\]* [get_property $cell ref_name]]} {
            return [behind_open_gate [get_pins -of_objects $cell -filter "name == CLK"]]
        }
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return 0
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == A"]]
    }
    return 0
}

puts "Checking timing setup of mode $mode"
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set open {}
    set gated 0
    foreach object [lrange $error 1 end] {
        if {[behind_open_gate $object] || [launched_behind_open_gate $object]} {
            incr gated
        } elseif {[bounded $object]} {
            puts "Bounded by set_max_delay: $object"
        } else {
            lappend open $object
        }
    }
    if {$gated} {
        puts "Behind a clock gate held open by the mode: $gated"
    }
    if {[llength $open] || [llength $error] == 1} {
        fail "$mode setup: [lindex $error 0] [lrange $open 0 9][expr {[llength $open] > 10 ? " ..." : ""}]"
    }
}

if {$::env(CHECK_LAYOUT)} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]

    # Check macros inside the core, on grid, unrotated and apart
    puts "Checking macros"
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            fail "macro $name is rotated ([$inst getOrient])"
        }
        foreach other $macros {
            if {$other ne $inst && [string compare $name [$other getName]] < 0} {
                set obox [$other getBBox]
                if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                    fail "macros $name and [$other getName] overlap"
                }
            }
        }
    }

    # Check every macro signal pin on an M4 track, with an M5 track crossing it
    set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
    foreach inst $macros {
        set off 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set crossing 0
            foreach x $m5_tracks {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    set crossing 1
                    break
                }
            }
            if {[lsearch -exact -integer -sorted $m4_tracks $y] < 0 || !$crossing} {
                incr off
            }
        }
        if {$off} {
            fail "macro [$inst getName] has $off pins off track"
        }
    }

    # Check legal standard-cell placement once detailed placement has run
    if {$::env(CHECK_LEGAL)} {
        puts "Checking placement"
        if {[catch {check_placement -verbose -report_file_name [file join $report_dir checks_$stage\_placement.rpt]} message]} {
            fail "placement: $message"
        }
    }

    # Check every supply pin on its net, and both grids connected down to the pins
    puts "Checking supply pins"
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
                incr loose
                if {$loose <= 10} {
                    puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
                }
            }
        }
    }
    if {$loose} {
        fail "$loose supply pins are not on VDD or VSS"
    }
    # Cells off their rows before legalization leave their rails out of the grid check.
    set grid_args [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        puts "Checking supply $net"
        if {[catch {check_power_grid -net $net {*}$grid_args -error_file [file join $report_dir checks_$stage\_$net.rpt]} message]} {
            fail "supply $net: $message"
        }
    }
}

set report [open [file join $report_dir checks_$stage\_$mode.txt] w]
puts $report "[llength $failures] failures in mode $mode on $stage"
foreach failure $failures {
    puts $report $failure
}
close $report
if {[llength $failures]} {
    flow_fail "[llength $failures] checks failed in mode $mode on $stage"
}
puts "Checks passed in mode $mode on $stage"
