# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) clock.tcl]

# Read both corners
# SS times setup and FF hold. The fakeram views are typical only and go into both corners.
define_corners ss ff
foreach file [lef_files] {
    read_lef $file
}
# The fakeram libraries load once for each corner, which STA-1140 reports as a duplicate.
suppress_message STA 1212
suppress_message STA 1140
foreach corner {SS FF} {
    set ::corner $corner
    foreach file [concat [liberty_files $vt_base] [liberty_files $vt_fast] [macro_liberty_files]] {
        read_liberty -corner [string tolower $corner] $file
    }
}
set ::corner SS

# Read the placed design, or the repaired one for the route
# The global route runs in a session of its own, because repair with global-route parasitics
# stops with EST-0104 in the session that built the tree.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
if {$step eq "route"} {
    set ::clock_tree_built 1
    read_db [file join $build_dir 4_2_repair.odb]
} elseif {$step eq "falling"} {
    read_db [file join $build_dir 3_5_scan.odb]
} else {
    read_db [file join $build_dir 4_0_falling.odb]
}
flow_read_sdc
flow_set_rc
flow_dont_use
flow_dont_use_fast 1
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the clock arrival at a pin in ps, midway between early and late
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [expr {1e12 * [dict get $corners $corner]}]
    }
    return ""
}

# Move a tap buffer along tree nets until a clock pin arrives within a tolerance of a target
# Each try takes the tree net whose arrival and distance best give the target without passing it.
# A try that arrives late by more than the tolerance moves on, and the miss corrects the estimate
# for the next try. Gives the last miss in ps, or "" when no net served.
proc hang_tap {tap pin target tolerance candidates stage_delay title} {
    set tried {}
    for {set try 0} {$try < 6} {incr try} {
        set choice ""
        set choice_cost 1e30
        foreach candidate $candidates {
            lassign $candidate net arrival distance
            set estimate [expr {$arrival + $stage_delay + 0.2 * $distance}]
            if {$net in $tried || $estimate > $target + $tolerance} {
                continue
            }
            set cost [expr {$target - $estimate + 0.3 * $distance}]
            if {$cost < $choice_cost} {
                set choice $candidate
                set choice_cost $cost
            }
        }
        if {$choice eq ""} {
            return ""
        }
        lassign $choice net arrival distance x y
        lappend tried $net
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        estimate_parasitics -placement
        set miss [expr {[pin_arrival $pin ss] - $target}]
        puts [format "%s from %s (%.1f ps, %.0f um): %+.1f ps from the target" $title [$net getName] $arrival $distance $miss]
        if {$miss <= $tolerance} {
            return $miss
        }
        set stage_delay [expr {$target + $miss - $arrival - 0.2 * $distance}]
    }
    return ""
}

# Put delay buffers ahead of a load pin until a clock pin is no longer early
proc delay_to_target {load_pin pin target tolerance miss limit location name title} {
    set delays 0
    while {$miss < -$tolerance && $delays < $limit} {
        insert_buffer -buffer_cell $::branch_delay_buffer -load_pins $load_pin -location $location \
            -buffer_name $name -net_name ${name}_net
        incr delays
        estimate_parasitics -placement
        set miss [expr {[pin_arrival $pin ss] - $target}]
        puts [format "%s with %d delay buffers: %+.1f ps from the target" $title $delays $miss]
    }
}

# Give the mean register arrival of a clock in ps at one corner
proc clock_mean {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {1e12 * [dict get $means $corner]}]
}

# Sort register arrivals by clock, corner and group
# Groups are the top-level units, with the register file's cells apart and the registers of the
# top module in one group.
proc clock_groups {} {
    set groups {}
    foreach clock {clk_core clk_cfg} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set inst [sta::get_full_name [$pin instance]]
            if {[string match $::regfile_pattern $inst]} {
                set group regfile
            } elseif {[string first . $inst] < 0} {
                set group top
            } else {
                set group [lindex [split $inst .] 0]
            }
            dict for {corner time} $corners {
                dict lappend groups [list $clock $corner all] [expr {1e12 * $time}]
                dict lappend groups [list $clock $corner $group] [expr {1e12 * $time}]
            }
        }
    }
    return $groups
}

# List the registers that start or end a port path
proc port_registers {} {
    set registers {}
    foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $registers
}

# Write the clock report
# Insertion delay is the mean register arrival, skew the spread over all registers of the clock,
# and port skew the largest distance of a port register from the mean.
proc report_clocks {title} {
    set lines [list "$title" [format "%-9s %-6s %-14s %6s %8s %8s %8s %8s" clock corner group registers min mean max spread]]
    set groups [clock_groups]
    foreach key [lsort [dict keys $groups]] {
        set times [dict get $groups $key]
        set min [tcl::mathfunc::min {*}$times]
        set max [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-9s %-6s %-14s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $min $mean $max [expr {$max - $min}]]
    }
    set registers [port_registers]
    foreach clock {clk_core clk_cfg} {
        lassign [::clock_arrival::measure $clock] name pins means
        foreach corner {ss ff} {
            set mean [expr {1e12 * [dict get $means $corner]}]
            set worst 0.0
            set worst_inst ""
            set count 0
            dict for {pin corners} $pins {
                set inst [sta::get_full_name [$pin instance]]
                if {![dict exists $registers $inst]} {
                    continue
                }
                incr count
                set offset [expr {1e12 * [dict get $corners $corner] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_inst $inst
                }
            }
            lappend lines [format "%-9s %-6s port registers %4d, worst %+6.1f ps from the mean (%s)" $clock $corner $count $worst $worst_inst]
        }
    }
    foreach corner {ss ff} {
        set core_mean [clock_mean clk_core $corner]
        set cfg_mean [clock_mean clk_cfg $corner]
        lappend lines [format "%-6s clk_cfg - clk_core mean insertion %+6.1f ps" $corner [expr {$cfg_mean - $core_mean}]]
        foreach pin $::sram_clock_pins {
            set arrival [pin_arrival $pin $corner]
            lappend lines [format "%-6s SRAM %-22s clock %6.1f ps, %5.1f ps ahead of the flops" $corner \
                [sta::get_full_name $pin] $arrival [expr {$core_mean - $arrival}]]
        }
    }
    set slew 0.0
    foreach pin [concat [sta::all_registers -clock_pins] $::sram_clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend lines [format "largest clock slew at a register or SRAM (SS) %.1f ps" $slew]
    set report [open [file join $::report_dir clock_tree.txt] a]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    puts $report ""
    close $report
}

# Give worst slack of one kind at one corner
proc corner_slack {delay corner} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# Count the buffers that hold repair has inserted
proc hold_buffers {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Add one row of stage figures to the summary
proc report_stage {title} {
    set area [flow_utilization]
    set share [flow_slvt_share]
    set line [format "%-26s setup SS %7.1f ps, hold FF %7.1f ps, hold SS %7.1f ps, hold buffers %5d, cells %6d, utilization %5.2f %%, SLVT %5.2f %%" \
        $title [corner_slack max ss] [corner_slack min ff] [corner_slack min ss] [hold_buffers] [dict get $share cells] \
        [expr {100 * [dict get $area utilization]}] [expr {100 * [dict get $share share]}]]
    puts $line
    set report [open [file join $::report_dir cts.txt] a]
    puts $report $line
    close $report
}

# Route globally and note the usage and overflow
proc route_globally {args} {
    utl::teeStringBegin
    global_route {*}$args
    foreach line [split [utl::teeStringEnd] \n] {
        if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line all resource demand usage horizontal vertical overflow]} {
            set report [open [file join $::report_dir cts.txt] a]
            puts $report "Global route: usage $usage of $resource, overflow $overflow"
            close $report
        }
    }
}

# Route the repaired design globally
if {$step eq "route"} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == clk"]
    route_globally -congestion_report_file [file join $report_dir congestion.rpt] -verbose
    estimate_parasitics -global_routing
    report_stage "Global route"
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 \
        > [file join $report_dir grt_setup_before.rpt]

    # Repair with global-route parasitics
    # Long nets read slower once routed, and the clock leaves grow too, so slew, setup and hold
    # are repaired again and the moved cells rerouted.
    repair_design -max_utilization [expr {100 * $max_utilization}]
    global_route -start_incremental
    detailed_placement
    route_globally -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
    estimate_parasitics -global_routing

    flow_dont_use_fast 0
    repair_timing -setup \
        -setup_margin $route_setup_margin_ps \
        -repair_tns 100 \
        -max_utilization [expr {100 * $max_utilization}]
    if {[dict get [flow_slvt_share] share] > $slvt_share_max} {
        flow_limit_slvt $slvt_share_max
    }

    flow_dont_use_fast 1
    repair_timing -hold \
        -hold_margin $route_hold_margin_ps \
        -max_utilization [expr {100 * $max_utilization}]
    global_route -start_incremental
    detailed_placement
    route_globally -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
    check_placement -verbose -report_file_name [file join $report_dir grt_check.rpt]

    # Time with global-route parasitics
    estimate_parasitics -global_routing
    report_stage "Global route repaired"
    report_clocks "Clock trees at global route"
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 \
        > [file join $report_dir grt_setup.rpt]
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 \
        > [file join $report_dir grt_hold.rpt]
    set share [flow_slvt_share]
    puts [format "SLVT share %.1f %% of %d cells" [expr {100 * [dict get $share share]}] [dict get $share cells]]
    flow_save 5_1_grt
    exit
}

# Find the inverters that clock gates for falling-edge registers
# Gives {inverter {gated nets}} for each inverter between clk_core and the gates it feeds.
proc falling_gates {} {
    set found {}
    foreach port {clk_core} {
        foreach iterm [[$::block findNet $port] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            set gated {}
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                    lappend gated [[[$load getInst] findITerm GCLK] getNet]
                }
            }
            if {[llength $gated]} {
                lappend found [list $inst $gated]
            }
        }
    }
    return $found
}

# Build the trees behind inverted clocks
# The tree builder follows no inverter, so a gate clocked through one would drive its registers
# without a tree. Its gated nets get their trees here, in a session of their own, because a second
# tree build in one session stops with CTS-0065. The clock nets are left unrepaired here, since the
# repair would buffer the bare clock ports as long wires, and no dummy loads are placed, since the
# main build names its own the same way and crashes on the clash. The inverters are hung on the
# main tree below.
if {$step eq "falling"} {
    set nets {}
    foreach entry [falling_gates] {
        foreach net [lindex $entry 1] {
            lappend nets [$net getName]
        }
    }
    puts "Trees for [llength $nets] nets behind inverted clocks: $nets"
    if {[llength $nets]} {
        clock_tree_synthesis \
            -root_buf $clock_root_buffer \
            -buf_list $clock_buffers \
            -sink_clustering_enable \
            -dont_use_dummy_load \
            -clk_nets $nets
    }
    flow_save 4_0_falling
    exit
}

file delete [file join $report_dir clock_tree.txt] [file join $report_dir cts.txt]

# Detach the inverted clocks
# Each inverter is hung on the finished tree below, so that its registers' falling edge meets the
# mean of the rising edges.
set falling_inverters {}
foreach entry [falling_gates] {
    set inverter [lindex $entry 0]
    [$inverter findITerm A] disconnect
    lappend falling_inverters $inverter
}
puts "Detached [llength $falling_inverters] clock inverters"

# Detach the SRAM clock gates
# Each macro is clocked through a gate of its own, which the tree builder would hang with the unit
# gates. The gates' clock pins are detached here and hung ahead of the flops once the tree is built.
set core_net [$block findNet clk_core]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$macro_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $core_net} {
        flow_fail "[$inst getName] is not clocked through a gate on clk_core"
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates [list $macro_pin $gate]
}
puts "Detached the clock pins of [llength $sram_gates] SRAM clock gates"

# Root the register file subtree at the centre of its sinks
set regfile_pins {}
set sum_x 0.0
set sum_y 0.0
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    if {[string match $regfile_pattern [get_full_name [get_cells -of_objects $pin]]]} {
        lappend regfile_pins $pin
        lassign [sta::pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
}
set count [llength $regfile_pins]
insert_buffer -buffer_cell $regfile_root_buffer -net clk_core -load_pins $regfile_pins \
    -location [list [expr {1e6 * $sum_x / $count}] [expr {1e6 * $sum_y / $count}]] \
    -buffer_name regfile_clock_root -net_name regfile_clock
puts "Register file subtree root drives $count sinks"

# Build the trees
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# Legalize the trees before they are measured
# The tree builder places its buffers over other cells, and legalizing them in a dense zone can
# move them far enough to change the arrivals that the steps below balance. Where
# tree_legalize_first is set, the trees are legalized here, and the final legalization moves only
# the buffers that those steps add.
if {[info exists tree_legalize_first] && $tree_legalize_first} {
    detailed_placement
}

# Time the trees as built
# Propagate the clocks before estimating, or the clock nets keep no parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the one load pin of a net, or "" for a net with several loads or a port
proc single_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Find the delay chain at the root of clk_core
# Each load of the port net starts a run of buffers that each drive one buffer. The run of two or
# more ends at the register tree's root, and the load without one roots the gate tree.
set chain {}
set register_root ""
set gate_root ""
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set run {}
    set inst [$iterm getInst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set next [single_load [[$inst findITerm Y] getNet]]
        if {$next eq "" || ![string match BUF* [[[$next getInst] getMaster] getName]]} {
            break
        }
        lappend run $inst
        set inst [$next getInst]
    }
    if {[llength $run] >= 2} {
        set chain $run
        set register_root $inst
    } else {
        set gate_root $inst
    }
}

# Hang the register tree on the gate tree
# The tree builder splits clk_core at the port into a tree for the gates and a tree for the free
# registers behind the delay chain, so paths between the two share no clock path and get no
# common-path credit. The chain is removed, and the register tree's root is fed from a tap on the
# deepest gate-tree net that reaches it in time, with delay buffers making up the rest.
if {$register_root ne "" && $gate_root ne ""} {
    set root_pin [get_pins [$register_root getName]/A]
    set root_target [pin_arrival $root_pin ss]
    lassign [$register_root getLocation] root_x root_y
    set candidates {}
    set queue [list [[$gate_root findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set driver_term ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver_term $term
            } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]
                      && ![string match regfile_clock_root* [[$term getInst] getName]]
                      && ![string match branch_delay* [[$term getInst] getName]]} {
                lappend queue [[[$term getInst] findITerm Y] getNet]
            }
        }
        lassign [$driver_term getAvgXY] found x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        set arrival [pin_arrival [get_pins [[$driver_term getInst] getName]/Y] ss]
        lappend candidates [list $net $arrival $distance $x $y]
    }
    set chain_nets {}
    foreach inst $chain {
        lappend chain_nets [[$inst findITerm Y] getNet]
    }
    foreach inst $chain {
        odb::dbInst_destroy $inst
    }
    foreach net $chain_nets {
        odb::dbNet_destroy $net
    }
    puts [format "Removed the %d-buffer delay chain ahead of %s, whose input arrived at %.1f ps at SS" \
        [llength $chain] [$register_root getName] $root_target]

    # Try taps from the deepest in-time net upwards
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] register_tree_tap]
    set tap_net [odb::dbNet_create $block register_tree_tap_net]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$register_root findITerm A] connect $tap_net
    set miss [hang_tap $tap $root_pin $root_target $register_tree_tolerance_ps $candidates 25.0 "Register tree"]
    if {$miss eq ""} {
        flow_fail "no gate-tree net reaches the register tree's root in time"
    }
    delay_to_target $root_pin $root_pin $root_target $register_tree_tolerance_ps $miss 8 \
        [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] register_tree_delay "Register tree"
} else {
    puts "No delay chain at the root of clk_core"
}

# Give the gate or subtree root that a register hangs on, or "" for a free register
proc branch_root {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists ::branch_of($name)]} {
        return $::branch_of($name)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set root ""
    if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]] || [string match regfile_clock_root* [get_full_name $cell]]} {
            set root $cell
        } else {
            set root [branch_root [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    set ::branch_of($name) $root
    return $root
}

# Give each branch's distance ahead of the free registers of its clock at SS, in ps
# A branch counts every register below it, those behind gates further down included, since a
# delay buffer ahead of it moves them all. The free registers have the root "".
proc branch_leads {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
        set time [expr {1e12 * [dict get $corners ss]}]
        set root [branch_root $pin]
        dict lappend times $root $time
        while {$root ne ""} {
            set root [branch_root [get_pins -of_objects $root -filter "name == CLK || name == A"]]
            if {$root ne ""} {
                dict lappend times $root $time
            }
        }
    }
    set free [dict get $times ""]
    set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set leads {}
    dict for {root values} $times {
        dict set leads $root [expr {$target - [tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Measure the register file's entry gates against its read registers
    # Each read path runs from an entry register to a read register through the read multiplexer
    # alone, so an entry branch that leads the read registers is a hold miss on every bit. Where
    # regfile_gate_balance is set, the gates under the subtree root take the mean of the read
    # registers, the subtree's own free registers, as their target.
    if {[info exists ::regfile_gate_balance] && $::regfile_gate_balance} {
        foreach regfile_root [dict keys $times] {
            if {$regfile_root eq "" || ![string match regfile_clock_root* [get_full_name $regfile_root]]} {
                continue
            }
            set reads {}
            dict for {pin corners} $pins {
                if {[branch_root $pin] eq $regfile_root} {
                    lappend reads [expr {1e12 * [dict get $corners ss]}]
                }
            }
            set regfile_target [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
            dict for {root values} $times {
                if {$root ne "" && $root ne $regfile_root
                    && [branch_root [get_pins -of_objects $root -filter "name == CLK || name == A"]] eq $regfile_root} {
                    dict set leads $root [expr {$regfile_target - [tcl::mathop::+ {*}$values] / [llength $values]}]
                }
            }
        }
    }
    return $leads
}

# Take a delay buffer out and join its loads to its input net again
proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay the early branches of each clock to its free registers
# A branch that is early by more than half a delay buffer gets one ahead of its gate. A buffer that
# leaves its branch further from the free registers than before comes out again, and the branch is
# left early, because ahead of a large subtree one buffer moves it by much more than its own delay
# (run r08: the register file subtree went from 10.5 ps early to about 25 ps late at SS).
# The register file subtree is never delayed. Its read registers launch the worst paths of the
# block, and its dense tree reads slower at global route than the placement estimate that this
# balance sees: in run r10 a buffer kept for 13.5 ps of lead left its leaves about 30 ps late at
# global route, and the read data reached the clipper's squares with 2.7 ps, while the paths into
# the register file kept 147 ps.
set settled {}
for {set pass 0} {$pass < $branch_passes} {incr pass} {
    array unset branch_of
    set trials {}
    foreach clock {clk_core clk_cfg} {
        set leads [branch_leads $clock]
        dict for {root lead} $leads {
            if {$root eq "" || $lead <= $branch_step_ps / 2 || [get_full_name $root] in $settled
                || [string match regfile_clock_root* [get_full_name $root]]} {
                continue
            }
            set input [get_pins -of_objects $root -filter "name == CLK || name == A"]
            set parent [branch_root $input]
            set parent_balanced [expr {$parent ne "" && [info exists ::regfile_gate_balance] && $::regfile_gate_balance
                && [string match regfile_clock_root* [get_full_name $parent]]}]
            if {[dict exists $leads $parent] && $parent ne "" && !$parent_balanced
                && [dict get $leads $parent] > $branch_step_ps / 2} {
                continue
            }
            lassign [sta::pin_location $input] x y
            insert_buffer -buffer_cell $branch_delay_buffer -load_pins $input \
                -location [list [expr {1e6 * $x}] [expr {1e6 * $y}]] -buffer_name branch_delay -net_name branch_delay_net
            set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            lappend trials [list $clock $root $lead [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
        }
    }
    if {![llength $trials]} {
        puts "Branch balance pass $pass: no branch early"
        break
    }
    estimate_parasitics -placement

    # Keep each buffer that brought its branch closer
    array unset branch_of
    set kept 0
    foreach clock {clk_core clk_cfg} {
        set leads [branch_leads $clock]
        foreach trial $trials {
            lassign $trial trial_clock root before buffer
            if {$trial_clock ne $clock} {
                continue
            }
            set after [dict get $leads $root]
            if {abs($after) < abs($before)} {
                incr kept
                puts [format "%s branch %s: %.1f ps early, delayed to %+.1f ps" $clock [get_full_name $root] $before $after]
            } else {
                remove_delay_buffer $buffer
                lappend settled [get_full_name $root]
                puts [format "%s branch %s: %.1f ps early, a delay buffer gave %+.1f ps and was taken out" \
                    $clock [get_full_name $root] $before $after]
            }
        }
    }
    puts "Branch balance pass $pass: [llength $trials] delay buffers tried, $kept kept"
    estimate_parasitics -placement
}

# Place a clock buffer on a net and give its output net
proc add_clock_buffer {master name x y net} {
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}

# List the tree nets of a clock down to its gates and the register file subtree
proc tree_nets_of {root_net} {
    set nets {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match regfile_clock_root* [$inst getName]]
                || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}

# Give tap candidates {net arrival distance x y} on tree nets, measured from a point
# The clock port's own net is a candidate too, timed at one of its loads.
proc tap_candidates {nets point_x point_y} {
    set candidates {}
    foreach net $nets {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found x y
            set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        } elseif {[llength [$net getBTerms]] && [llength [$net getITerms]]} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set load [lindex [$net getITerms] 0]
            set driver_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        } else {
            continue
        }
        set distance [expr {(abs($x - $point_x) + abs($y - $point_y)) / double($::dbu)}]
        lappend candidates [list $net [pin_arrival $driver_pin ss] $distance $x $y]
    }
    return $candidates
}

set tree_nets [tree_nets_of $core_net]

# Hang each SRAM's gate on the register tree
# A tap buffer beside a tree net's driver keeps the long wire off the trunk. The gate moves beside
# the macro's clock pin, with a buffer after it, because the gate cell alone turns the pin's 25 fF
# into an edge of well over 100 ps at SS. The target is the macro's pin, so the gate's delay is
# counted. A macro that arrives early gets delay buffers ahead of its gate.
set sram_clock_pins {}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set target [expr {[clock_mean clk_core ss] - $sram_clock_advance_ps}]
foreach entry $sram_gates {
    lassign $entry iterm gate
    set inst_name [[$iterm getInst] getName]
    set name [lindex [split $inst_name .] 0]
    set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    set outward [expr {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
    set buffer_x [expr {$pin_x + $outward * 2 * $dbu}]
    set candidates [tap_candidates $tree_nets $pin_x $pin_y]
    set tap_net [add_clock_buffer $buffer_master sram_tap_$name $buffer_x $pin_y $core_net]
    set tap [$block findInst sram_tap_$name]
    $gate setLocation $buffer_x $pin_y
    [$gate findITerm CLK] connect $tap_net
    set gate_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [add_clock_buffer $buffer_master sram_clock_$name $buffer_x $pin_y $gate_net]
    set miss [hang_tap $tap $pin $target $sram_clock_tolerance_ps $candidates 65.0 "SRAM $inst_name"]
    if {$miss eq ""} {
        flow_fail "no tree net gives SRAM $inst_name its clock ahead of the target"
    }
    delay_to_target [get_pins [$gate getName]/CLK] $pin $target $sram_clock_tolerance_ps $miss 4 \
        [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] sram_delay "SRAM $inst_name"
    lappend sram_clock_pins $pin
}

# Hang each clock inverter on the tree
# The target is the mean of the clock's registers at SS. It is read at one register behind the
# inverter, moved by that register's distance from the mean of all registers behind it, since the
# gated trees below spread by 30 ps and more (run r10: one register met the mean within 5 ps while
# the copies behind the inverter arrived 25 to 45 ps late at global route). Synthesis gives the
# inverter its smallest size, whose slow edge takes a setup time of over 80 ps at the gates'
# enable pins, so it is upsized first.
foreach inverter $falling_inverters {
    set name [$inverter getName]
    set nets [list [[$inverter findITerm Y] getNet]]
    set behind {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[string match SDF* [$master getName]]} {
                lappend behind [get_pins [[$iterm getInst] getName]/CLK]
            } else {
                lappend nets [[[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
            }
        }
    }
    if {![llength $behind]} {
        flow_fail "no register behind the clock inverter $name"
    }
    set pin [lindex $behind 0]
    $inverter swapMaster [[ord::get_db] findMaster $clock_inverter_cell]
    lassign [$inverter getLocation] x y
    set tap_net [add_clock_buffer $buffer_master inverter_tap_$name $x $y $core_net]
    [$inverter findITerm A] connect $tap_net
    estimate_parasitics -placement
    set sum 0.0
    foreach register $behind {
        set sum [expr {$sum + [pin_arrival $register ss]}]
    }
    set offset [expr {[pin_arrival $pin ss] - $sum / [llength $behind]}]
    set target [expr {[clock_mean clk_core ss] + $offset}]
    puts [format "Clock inverter %s drives %d registers, read at %s %+.1f ps from their mean" \
        $name [llength $behind] [get_full_name $pin] $offset]
    set title "Clock inverter $name"
    set miss [hang_tap [$block findInst inverter_tap_$name] $pin $target $sram_clock_tolerance_ps \
        [tap_candidates $tree_nets $x $y] 200.0 $title]
    if {$miss eq ""} {
        flow_fail "no tree net reaches the registers behind $name at the mean"
    }
    delay_to_target [get_pins $name/A] $pin $target $sram_clock_tolerance_ps $miss 4 \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] inverter_delay $title
}

# Find the free registers at the pins
# An input pin register takes an input through buffers alone, and an output pin register drives
# an output through buffers alone. Each set is kept by clock.
set clock_of_pin [dict create]
foreach clock {clk_core clk_cfg} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        dict set clock_of_pin [get_full_name $pin] $clock
    }
}

# Note a pin register once, under its clock and kind, unless it is behind a gate
proc note_pin_register {kind inst} {
    set clock_pin [get_pins [$inst getName]/CLK]
    if {[dict exists $::pin_register_seen $inst] || [branch_root $clock_pin] ne ""
        || ![dict exists $::clock_of_pin [get_full_name $clock_pin]]} {
        return
    }
    dict set ::pin_register_seen $inst 1
    dict lappend ::pin_registers [list [dict get $::clock_of_pin [get_full_name $clock_pin]] $kind] $inst
}

# Trace outputs first, so that a register at both kinds of pin counts as an output register
set pin_registers [dict create]
set pin_register_seen [dict create]
array unset branch_of
set bterms [lsort -command {apply {{a b} {
    expr {([$a getIoType] eq "OUTPUT" ? 0 : 1) - ([$b getIoType] eq "OUTPUT" ? 0 : 1)}
}}} [$block getBTerms]]
foreach bterm $bterms {
    if {[$bterm getName] in $port_register_skip} {
        continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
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
            if {[string match SDF* $master]} {
                note_pin_register output $driver
                break
            }
            if {![string match BUF* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        continue
    }
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                note_pin_register input $inst
            }
        }
    }
}

# Hang the pin registers on leaves of their own
# An input's minimum delay of 0 counts from the mean register arrival, so each picosecond that
# its pin register's clock arrives after the mean is a picosecond of hold buffers on the input
# (run r08: at FF the clock of in_data[5]'s register arrived 41 ps after the mean that its input
# delay counts from, and the inputs took 678 hold buffers). The input pin registers are hung
# port_register_lead_ps ahead of the mean at SS, and the output pin registers at the mean, each
# group on a leaf tapped from the tree like the SRAMs. The clocks check allows 30 ps from the mean
# at every corner.
set leaf_master [[ord::get_db] findMaster $port_leaf_buffer]
dict for {key registers} $pin_registers {
    lassign $key clock kind
    set root_net [$block findNet $clock]
    set nets [tree_nets_of $root_net]
    set lead [expr {$kind eq "input" ? $port_register_lead_ps : 0}]
    set target [expr {[clock_mean $clock ss] - $lead}]
    set groups [expr {int(ceil([llength $registers] / double($port_leaf_size)))}]
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $registers]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set leaf_x [expr {$sum_x / [llength $members]}]
        set leaf_y [expr {$sum_y / [llength $members]}]
        set name port_leaf_${clock}_${kind}_$group
        set tap_net [add_clock_buffer $leaf_master ${name}_tap $leaf_x $leaf_y $root_net]
        set leaf_net [add_clock_buffer $leaf_master $name $leaf_x $leaf_y $tap_net]
        foreach inst $members {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf_net
        }
        estimate_parasitics -placement
        set pin [get_pins [[lindex $members end] getName]/CLK]
        set tap [$block findInst ${name}_tap]
        set title "$clock $kind pin registers $group ([llength $members])"
        set miss [hang_tap $tap $pin $target $port_register_tolerance_ps [tap_candidates $nets $leaf_x $leaf_y] 45.0 $title]
        if {$miss eq ""} {
            flow_fail "no tree net gives $title their clock at the target"
        }
        delay_to_target [get_pins $name/A] $pin $target $port_register_tolerance_ps $miss 4 \
            [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] port_delay $title
    }
}

# Delay clk_cfg at its root until the trees match
set cfg_net [$block findNet clk_cfg]
set added 0
while {1} {
    set lag [expr {[clock_mean clk_core ss] - [clock_mean clk_cfg ss]}]
    puts [format "clk_cfg lags clk_core by %.1f ps at SS" $lag]
    if {$lag <= $clock_match_ps / 2 || $added >= 8} {
        break
    }
    set loads {}
    foreach iterm [$cfg_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    lassign [[lindex [$cfg_net getITerms] 0] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_match_buffer -net clk_cfg -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_cfg_match_$added -net_name clk_cfg_match_net_$added
    incr added
    estimate_parasitics -placement
}

# Legalize the tree
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir cts_check.rpt]

# Order the scan chains by clock leaf
# Chains stitched by place change clock leaf at almost every flop, and hold repair then buffers
# the shift paths against the skew between leaves. With the tree built, each chain takes whole
# leaves in turn.
source [file join $::env(FLOW_BLOCK) scan.tcl]
set to_um [expr {1.0 / $dbu}]
set scan_group_by leaf
set scan_report [file join $report_dir scan_chains_tree.rpt]
source [file join [file dirname [info script]] scan_chains.tcl]
estimate_parasitics -placement
report_clocks "Clock trees"
flow_save 4_1_cts

# Read the constraints again against the built tree
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
report_stage "After the tree"

# Repair slew, capacitance and fanout
repair_design -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement

# Repair setup with SLVT allowed
flow_dont_use_fast 0
repair_timing -setup \
    -setup_margin $tree_setup_margin_ps \
    -repair_tns 100 \
    -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement
flow_report_timing "After setup repair"

# Hold the SLVT share under its cap
if {[dict get [flow_slvt_share] share] > $slvt_share_max} {
    repair_timing -recover_power 100 -setup_margin $tree_setup_margin_ps
    estimate_parasitics -placement
    flow_limit_slvt $slvt_share_max
    estimate_parasitics -placement
}
report_stage "After setup repair"

# Repair hold in LVT
flow_dont_use_fast 1
repair_timing -hold \
    -hold_margin $hold_margin_ps \
    -max_utilization [expr {100 * $max_utilization}]
estimate_parasitics -placement
report_stage "After hold repair"

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $report_dir repair_check.rpt]
estimate_parasitics -placement
report_stage "Repaired"
report_clocks "Clock trees after repair"
set share [flow_slvt_share]
puts [format "SLVT share %.1f %% of %d cells" [expr {100 * [dict get $share share]}] [dict get $share cells]]
flow_save 4_2_repair
