# Checks of the timing models in OpenSTA

source [file join [file dirname [info script]] common.tcl]

set views_dir [file join $build_dir views]
set corners {SS TT FF}
set failures {}

# Tolerances against the block's own port timing
# Setup, hold and capacitance come out of the same timer, and the model step shifts each
# clock-to-output table onto the block's arrival at the SDC's load, so all of them agree to the
# rounding of the printed digits.
set tolerance_check_ps 0.5
set tolerance_output_ps 0.5
set tolerance_capacitance_ff 0.01

# Record a failure and go on with the next check
proc fail {message} {
    lappend ::failures $message
    puts "CHECK FAIL: $message"
}

# Stop at once
proc stop {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

# Read the expected ports from the database
set expected {}
set ports_file [file join $report_dir views_ports.txt]
if {![file exists $ports_file]} {
    stop "no $ports_file"
}
set handle [open $ports_file]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+) (SIGNAL|POWER|GROUND) (INPUT|OUTPUT|INOUT)$} $line -> name type direction]} {
        stop "unparsed line in views_ports.txt: $line"
    }
    dict set expected $name [list $type [string tolower $direction]]
}
close $handle

# Read the block's own port timing, one table for each corner
# Each line holds a port, a figure, its clock and the rise and fall values.
set reference {}
foreach corner $corners {
    set file [file join $report_dir views_port_timing_$corner.txt]
    if {![file exists $file]} {
        stop "no $file"
    }
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        if {[string match "#*" $line]} {
            continue
        }
        if {![regexp {^(\S+) (setup|hold|clock_to_output|clock_to_output_min|capacitance|load) (\S+) (-?[\d.]+) (-?[\d.]+)$} \
                $line -> port figure clock rise fall]} {
            stop "unparsed line in [file tail $file]: $line"
        }
        if {![dict exists $expected $port]} {
            stop "[file tail $file] names $port, which is no port of the database"
        }
        dict set reference $corner $port $figure [list $clock $rise $fall]
    }
    close $handle
}

# Read the three models, one corner each
define_corners {*}$corners
set arc_counts {}
foreach corner $corners {
    set file [file join $views_dir ${design}_$corner.lib]
    if {![file exists $file]} {
        stop "no $file"
    }
    read_liberty -corner $corner $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {/\* Vasteras-PAPR timing model\n \* Functional mode at (\w+) \(} $text -> header_corner] || $header_corner ne $corner} {
        fail "${design}_$corner.lib has no header for corner $corner"
    }
    if {$corner ne "TT" && ![string match "*typical-only fakeram views*" $text]} {
        fail "${design}_$corner.lib does not mark its SRAM arcs as estimates"
    }
    if {[string match "*estimated from the global route*" $text]} {
        puts "Note: ${design}_$corner.lib rests on global-route parasitics"
    }
    foreach {type figure} {setup_rising setup hold_rising hold rising_edge clock_to_output} {
        dict set arc_counts $corner $figure [regexp -all "timing_type : $type;" $text]
    }
}

# Compare the model ports with the database
foreach corner $corners {
    set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
    set found {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set found [$member name] [list SIGNAL [sta::liberty_port_direction $member]]
            }
            $members finish
        } elseif {[$port is_pwr_gnd]} {
            dict set found [$port name] [list [dict get {VDD POWER VSS GROUND} [$port name]] inout]
        } else {
            dict set found [$port name] [list SIGNAL [sta::liberty_port_direction $port]]
        }
    }
    $ports finish
    dict for {name entry} $expected {
        lassign $entry type direction
        if {![dict exists $found $name]} {
            fail "${design}_$corner.lib has no pin $name"
        } elseif {$type eq "SIGNAL" && [dict get $found $name] ne $entry} {
            fail "${design}_$corner.lib pin $name is [dict get $found $name], in the database $entry"
        } elseif {$type ne "SIGNAL" && [lindex [dict get $found $name] 0] ne $type} {
            fail "${design}_$corner.lib pin $name is no $type pin"
        }
    }
    if {[dict size $found] != [dict size $expected]} {
        fail "${design}_$corner.lib has [dict size $found] pins, the database [dict size $expected]"
    }
    puts "${design}_$corner.lib: [dict size $found] pins"
}

# Link the block into a wrapper that brings out every signal port
set buses {}
dict for {name entry} $expected {
    lassign $entry type direction
    if {$type ne "SIGNAL"} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    if {[llength $bits]} {
        set bits [lsort -integer $bits]
        if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
            stop "port $base has bits [lindex $bits 0] to [lindex $bits end] with gaps"
        }
        lappend declarations "  [dict get $bus_direction $base] \[[lindex $bits end]:0\] $base;"
    } else {
        lappend declarations "  [dict get $bus_direction $base] $base;"
    }
    lappend connections ".$base\($base\)"
}
set wrapper [file join $report_dir views_wrapper.v]
set handle [open $wrapper w]
puts $handle "module views_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design views_top
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]

# Load each output as the block's own timing did
dict for {port figures} [dict get $reference SS] {
    if {[dict exists $figures load]} {
        set load [lindex [dict get $figures load] 1]
        foreach corner {TT FF} {
            if {[lindex [dict get $reference $corner $port load] 1] != $load} {
                stop "$port is loaded with $load fF at SS and otherwise at $corner"
            }
        }
        set_load $load [get_ports $port]
    }
}

# Give the arc values of one edge at every corner
# report_edges prints min:max for each corner in the order defined, on one line per transition.
# The result holds the late value of each corner for a rising and a falling pin.
proc arc_values {from to role} {
    sta::redirect_string_begin
    report_edges -digits 4 -from [get_pins u_block/$from] -to [get_pins u_block/$to]
    set report [sta::redirect_string_end]
    set values {}
    set inside 0
    foreach line [split $report \n] {
        if {[regexp {^\S+ -> \S+ (.*)$} $line -> name]} {
            set inside [expr {$name eq $role}]
        } elseif {$inside && [regexp {^\s+[v^] -> ([v^]) (\S+)$} $line -> edge numbers]} {
            set fields [split $numbers :]
            if {[llength $fields] != 2 * [llength $::corners]} {
                stop "unparsed edge values: $line"
            }
            foreach corner $::corners {early late} $fields {
                dict set values $corner [expr {$edge eq "^" ? "rise" : "fall"}] $late
            }
        } elseif {[string trim $line] ne ""} {
            set inside 0
        }
    }
    return $values
}

# Compare the models with the block's own port timing
# Each group is the ports of one interface. A figure that only one side has fails as well.
set groups {
    in_* "input stream"
    out_* "output stream"
    cfg_* "AXI4-Lite"
    scan_* "scan"
    clk_* "clocks and resets"
    rst_* "clocks and resets"
}
set roles {setup setup hold hold clock_to_output "Reg Clk to Q"}
set worst {}
set compared {}
set seen_arcs {}
dict for {port entry} $expected {
    if {[lindex $entry 0] ne "SIGNAL"} {
        continue
    }
    set group ""
    foreach {pattern title} $groups {
        if {[string match $pattern $port]} {
            set group $title
            break
        }
    }
    if {$group eq ""} {
        fail "port $port belongs to no interface"
        continue
    }
    foreach corner $corners {
        set figures [expr {[dict exists $reference $corner $port] ? [dict get $reference $corner $port] : {}}]

        # Arcs
        foreach {figure role} $roles {
            if {![dict exists $figures $figure]} {
                continue
            }
            lassign [dict get $figures $figure] clock rise fall
            set model [arc_values $clock $port $role]
            if {![dict exists $model $corner rise] || ![dict exists $model $corner fall]} {
                fail "${design}_$corner.lib has no $figure arc from $clock to $port"
                continue
            }
            dict incr seen_arcs "$corner $figure"
            foreach edge {rise fall} value [list $rise $fall] {
                set arc [dict get $model $corner $edge]
                set difference [expr {$arc - $value}]
                set limit [expr {$figure eq "clock_to_output" ? $::tolerance_output_ps : $::tolerance_check_ps}]
                if {abs($difference) > $limit} {
                    fail [format "%s %s %s %s: model %.2f ps, block %.2f ps (tolerance %.1f ps)" \
                        $corner $port $figure $edge $arc $value $limit]
                }
                set key [list $group $figure $corner]
                if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $difference $port $edge]
                }
            }
            dict incr compared [list $group $figure]
        }

        # Earliest clock-to-output
        # The models give one table for both early and late, which is the latest path.
        if {[dict exists $figures clock_to_output_min]} {
            lassign [dict get $figures clock_to_output_min] clock rise fall
            set model [arc_values $clock $port "Reg Clk to Q"]
            foreach edge {rise fall} value [list $rise $fall] {
                if {[dict exists $model $corner $edge]} {
                    set difference [expr {[dict get $model $corner $edge] - $value}]
                    set key [list $group earliest $corner]
                    if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $difference $port $edge]
                    }
                }
            }
        }

        # Pin capacitance
        if {[dict exists $figures capacitance]} {
            set value [lindex [dict get $figures capacitance] 1]
            set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
            set pin [$cell find_liberty_port $port]
            if {$pin eq "NULL"} {
                fail "${design}_$corner.lib has no pin $port"
                continue
            }
            set model [sta::capacitance_sta_ui [$pin capacitance [sta::find_scene $corner] max]]
            set difference [expr {$model - $value}]
            if {abs($difference) > $tolerance_capacitance_ff} {
                fail [format "%s %s capacitance: model %.4f fF, block %.4f fF" $corner $port $model $value]
            }
            set key [list $group capacitance $corner]
            if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $difference $port ""]
            }
            dict incr compared [list $group capacitance]
        }
    }
}

# Refuse model arcs that the block does not have
foreach corner $corners {
    foreach figure {setup hold clock_to_output} {
        set seen [expr {[dict exists $seen_arcs "$corner $figure"] ? [dict get $seen_arcs "$corner $figure"] : 0}]
        set count [dict get $arc_counts $corner $figure]
        if {$count != $seen} {
            fail "${design}_$corner.lib holds $count $figure arcs, the block's own timing $seen"
        }
    }
}

# Print the worst difference of each group
puts "Model against the block's own timing, worst difference (model less block)"
puts [format "%-18s %-22s %8s %8s %8s  %s" group figure SS TT FF "ports compared"]
foreach title [lsort -unique -command {apply {{a b} {expr {[lsearch $::groups $a] - [lsearch $::groups $b]}}}} [dict values $groups]] {
    foreach figure {setup hold clock_to_output capacitance earliest} {
        set row {}
        set unit [expr {$figure eq "capacitance" ? "fF" : "ps"}]
        foreach corner $corners {
            set key [list $title $figure $corner]
            if {[dict exists $worst $key]} {
                lappend row [format "%.2f" [lindex [dict get $worst $key] 0]]
            } else {
                lappend row -
            }
        }
        if {[lsearch -exact -not $row -] < 0} {
            continue
        }
        set count [expr {[dict exists $compared [list $title $figure]] ? [dict get $compared [list $title $figure]] / 3 : 0}]
        if {$figure eq "earliest"} {
            set figure "earliest output"
            set count "not judged"
        }
        puts [format "%-18s %-22s %8s %8s %8s  %s" $title "$figure ($unit)" {*}$row $count]
    }
}
foreach {title figures} {
    "input stream" {setup hold clock_to_output capacitance}
    "output stream" {setup hold clock_to_output capacitance}
    "AXI4-Lite" {setup hold clock_to_output capacitance}
    "scan" {setup hold clock_to_output capacitance}
} {
    foreach figure $figures {
        if {![dict exists $compared [list $title $figure]]} {
            fail "no $figure of the $title ports was compared"
        }
    }
}

# Check that each arc shrinks toward zero from SS to TT to FF
# The setup values are negative, because the clock tree inside the block is longer than the input paths.
proc check_arc {from to role} {
    set values [arc_values $from $to $role]
    set worst {}
    foreach corner $::corners {
        if {![dict exists $values $corner]} {
            stop "no $role arc from $from to $to in the models"
        }
        set extreme 0.0
        dict for {edge value} [dict get $values $corner] {
            if {abs($value) > abs($extreme)} {
                set extreme $value
            }
        }
        dict set worst $corner $extreme
    }
    puts [format "%-12s %-10s -> %-14s SS %8.1f  TT %8.1f  FF %8.1f ps" $role $from $to \
        [dict get $worst SS] [dict get $worst TT] [dict get $worst FF]]
    set ss [dict get $worst SS]
    set tt [dict get $worst TT]
    set ff [dict get $worst FF]
    if {!($ss * $ff > 0 && abs($ss) > abs($tt) && abs($tt) > abs($ff))} {
        fail "$role $from to $to does not shrink from SS to TT to FF"
    }
}

puts "Checking arcs across corners (worst transition, ps)"
check_arc clk_core out_valid "Reg Clk to Q"
check_arc clk_core {in_data[0]} setup
check_arc clk_core {in_data[0]} hold
check_arc clk_cfg {cfg_rdata[0]} "Reg Clk to Q"
check_arc clk_cfg {cfg_wdata[0]} setup
check_arc clk_cfg {cfg_wdata[0]} hold

set total 0
dict for {key count} $compared {
    incr total $count
}
puts "FLOW views models: $total figures compared at SS, TT and FF, [llength $failures] failures"
if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] timing model checks failed"
    exit 1
}
puts "Checks passed: timing models"
