# Port timing of the final database for the timing model checks

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]

set corner $::env(VIEWS_CORNER)
set final_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : [file join $build_dir 6_final.odb]}]
if {![file exists $final_db]} {
    flow_fail "no $final_db"
}

# Read the corner alone, as the model step does
set ::corner $corner
flow_read_libraries
read_db $final_db
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
if {$spef eq ""} {
    flow_set_rc
    estimate_parasitics -global_routing
    puts "Port timing: parasitics estimated from the global route"
} else {
    if {![file exists $spef]} {
        flow_fail "no SPEF $spef"
    }
    read_spef $spef
    puts "Port timing: parasitics from $spef"
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Time without derates
# The models hold nominal delays and checks, so the block is timed here without the SDC's derates.
# Clock uncertainty and the port budgets drop out of the figures below, which take the path
# pieces apart.
unset_timing_derate

# Refuse a clock that does not rise at 0, from which the output arrivals count
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        flow_fail "[get_name $clock] does not rise at 0"
    }
}

# Give the worst of a list of path ends, or an empty string
# A setup or hold figure counts from the input pin, so the input delay drops out. Setup is the
# data delay less the capture clock latency plus the setup time, and hold the capture clock
# latency plus the hold time less the data delay.
proc input_figure {ends kind} {
    set worst ""
    foreach end $ends {
        if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} {
            continue
        }
        set points [get_property $end points]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$kind eq "setup"} {
            set value [expr {$data - $latency + $margin}]
        } else {
            set value [expr {$latency + $margin - $data}]
        }
        set clock [get_name [get_property $end endpoint_clock]]
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value $clock]
        }
    }
    return $worst
}

# Give the latest or earliest arrival at an output from its clock edge
proc output_figure {ends side} {
    set worst ""
    foreach end $ends {
        set value [sta::time_sta_ui [$end data_arrival_time]]
        set clock [get_name [get_property $end startpoint_clock]]
        if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
            set worst [list $value $clock]
        }
    }
    return $worst
}

# Write one line for each port and figure
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set scene [sta::cmd_scene]
set table [file join $report_dir views_port_timing_$corner.txt]
set handle [open $table w]
puts $handle "# port figure clock rise fall, $corner, ps and fF"
set counts {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$direction eq "input" && $net ne ""} {
        set capacitance [sta::capacitance_sta_ui [$net capacitance $scene max]]
        puts $handle [format "%s capacitance - %.4f %.4f" $name $capacitance $capacitance]
        dict incr counts capacitance
    }
    if {$name in $clock_ports} {
        continue
    }
    if {$direction eq "input"} {
        foreach {kind side} {setup max hold min} {
            set values {}
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000 \
                    -endpoint_path_count 1]
                lappend values [input_figure $ends $kind]
            }
            lassign $values rise fall
            if {$rise ne "" && $fall ne ""} {
                puts $handle [format "%s %s %s %.4f %.4f" $name $kind [lindex $rise 1] [lindex $rise 0] [lindex $fall 0]]
                dict incr counts $kind
            }
        }
    } else {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        puts $handle [format "%s load - %.4f %.4f" $name $load $load]

        # Give the wire inside the block, which the model puts on an output pin
        if {$net eq ""} {
            flow_fail "no net on output $name"
        }
        set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
        puts $handle [format "%s capacitance - %.4f %.4f" $name $wire $wire]
        dict incr counts capacitance
        foreach {kind side} {clock_to_output max clock_to_output_min min} {
            set values {}
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 10000 \
                    -endpoint_path_count 1]
                lappend values [output_figure $ends $side]
            }
            lassign $values rise fall
            if {$rise ne "" && $fall ne ""} {
                puts $handle [format "%s %s %s %.4f %.4f" $name $kind [lindex $rise 1] [lindex $rise 0] [lindex $fall 0]]
                dict incr counts $kind
            }
        }
    }
}
close $handle
puts "FLOW views port timing $corner: [join [lmap {kind count} $counts {list $count $kind}] {, }]"
