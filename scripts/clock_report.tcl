# Clock tree report
# Usage: CORNER=SS|FF CHECK_DB=DB [CHECK_SPEF=SPEF] [CHECK_REPORT=FILE] openroad -no_init -exit scripts/clock_report.tcl (scripts/clock_report.sh runs both corners)

set check_targets {CLOCK_MATCH_PS 20.0 max PORT_REGISTER_PS 30.0 max SRAM_LEAD_MIN_PS 0.0 min}
source [file join [file dirname [info script]] timing_session.tcl]
set match_max $bar(CLOCK_MATCH_PS)
set port_max $bar(PORT_REGISTER_PS)
set lead_min $bar(SRAM_LEAD_MIN_PS)

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report_file $::env(CHECK_REPORT)
} else {
    set report_file [file join $report_dir clock_report_[string tolower $check_corner].txt]
}
set clocks {clk_core clk_cfg}

# Measure the register arrivals of each clock
# The constraints bring the ::clock_arrival procedures, which take the arrival at a register's
# active edge midway between early and late and leave clock gates and macros out.
set arrivals {}
set lines [list "Clock trees at $check_corner" "Database: $check_db" "Parasitics: $parasitics" \
    "Constraints: $::env(SDC_FUNC), propagated clocks, one corner in the session" \
    "Insertion delay is the mean clock arrival over the registers of a clock, and skew the spread of those arrivals." \
    "Port registers start or end a path to or from a port that is timed against a clock." \
    "" [format "%-9s %9s %9s %9s %9s %9s" clock registers "min ps" "mean ps" "max ps" "skew ps"]]
foreach clock $clocks {
    puts "Measuring $clock"
    lassign [::clock_arrival::measure $clock] name pins corner_means
    if {![dict size $pins]} {
        check_fail "$clock reaches no register through a propagated clock"
    }
    set times {}
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} {
            check_fail "[sta::get_full_name $pin] has arrivals at [dict size $corners] corners"
        }
        dict set times [sta::get_full_name [$pin instance]] [expr {1e12 * [lindex $corners 1]}]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    dict set arrivals $clock times $times
    dict set arrivals $clock mean $mean
    lappend lines [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $min $mean $max [expr {$max - $min}]]
}
set core_mean [dict get $arrivals clk_core mean]
set match [expr {[dict get $arrivals clk_cfg mean] - $core_mean}]
lappend lines "" [format "clk_cfg - clk_core mean insertion %+.1f ps" $match]

# Measure the SRAM clock pins against the clk_core mean
puts "Measuring the SRAM clock pins"
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr macro_count [[$inst getMaster] isBlock]
}
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory"] -filter "name == clk"]
if {![llength $sram_pins] || [llength $sram_pins] != $macro_count} {
    check_fail "found [llength $sram_pins] SRAM clock pins for $macro_count macros"
}
lappend lines "" [format "%-26s %10s %30s" "SRAM clock pin" "arrival ps" "ahead of the clk_core mean ps"]
set lead_worst 1e30
set sram_by_name {}
foreach pin $sram_pins {
    dict set sram_by_name [get_full_name $pin] $pin
}
foreach name [lsort [dict keys $sram_by_name]] {
    set pin [dict get $sram_by_name $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk_core]} {
        check_fail "$name gets no clk_core arrival"
    }
    set arrival [expr {1e12 * [lindex [dict get $found clk_core] 1]}]
    set lead [expr {$core_mean - $arrival}]
    if {$lead < $lead_worst} {
        set lead_worst $lead
        set lead_pin $name
    }
    lappend lines [format "%-26s %10.1f %30.1f" $name $arrival $lead]
}

# List the registers on port paths
# Only paths timed against a clock count, so the reset inputs, which a set_max_delay bounds
# without clock latency, add no register. Macros and clock gates on port paths are left out.
puts "Finding the port registers"
set port_cells {}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $path startpoint_clock] ni {"" NULL} && ![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if {[get_property $path endpoint_clock] ni {"" NULL} && ![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
if {![dict size $port_cells]} {
    check_fail "no register starts or ends a port path"
}

# Measure the port registers against their clock's mean
lappend lines "" [format "%-9s %14s %16s  %s" clock "port registers" "worst offset ps" "register"]
set matched 0
foreach clock $clocks {
    set mean [dict get $arrivals $clock mean]
    set count 0
    set worst 0.0
    set worst_cell ""
    dict for {cell time} [dict get $arrivals $clock times] {
        if {![dict exists $port_cells $cell]} {
            continue
        }
        incr count
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst) || $worst_cell eq ""} {
            set worst $offset
            set worst_cell $cell
        }
    }
    if {!$count} {
        check_fail "$clock has no port registers"
    }
    incr matched $count
    dict set arrivals $clock port_worst $worst
    dict set arrivals $clock port_cell $worst_cell
    lappend lines [format "%-9s %14d %+16.1f  %s" $clock $count $worst $worst_cell]
}
lappend lines "Macros and clock gates on port paths, left out: [expr {[dict size $port_cells] - $matched}]"

# Check the targets
set checks {}
proc record_check {passed text} {
    lappend ::checks "[expr {$passed ? "PASS" : "FAIL"}] $text"
}
if {$check_corner eq "SS"} {
    record_check [expr {abs($match) <= $match_max}] [format "clock match: clk_cfg - clk_core %+.1f ps, limit %.1f ps" $match $match_max]
}
record_check [expr {$lead_worst > $lead_min}] [format "SRAM lead: smallest %.1f ps (%s), must exceed %.1f ps, planned about 50 ps" \
    $lead_worst $lead_pin $lead_min]
foreach clock $clocks {
    set worst [dict get $arrivals $clock port_worst]
    record_check [expr {abs($worst) <= $port_max}] [format "port registers of %s: %+.1f ps from the mean (%s), limit %.1f ps" \
        $clock $worst [dict get $arrivals $clock port_cell] $port_max]
}
set misses [llength [lsearch -all $checks FAIL*]]
lappend lines "" {*}$checks "" "Result: [expr {$misses ? "FAIL at $check_corner, $misses of [llength $checks] checks missed" : "PASS at $check_corner"}]"

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "Report in $report_file"
if {$misses} {
    exit 1
}
