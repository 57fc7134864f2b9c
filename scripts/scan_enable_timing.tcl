# Scan enable timing to the SRAM wrappers
# Usage: CORNER=SS|FF CHECK_DB=DB [CHECK_SPEF=SPEF] [CHECK_REPORT=FILE] openroad -no_init -exit scripts/scan_enable_timing.tcl

set check_targets {SCAN_ENABLE_SLACK_MIN_PS 25.0 min}
source [file join [file dirname [info script]] timing_session.tcl]
set slack_min $bar(SCAN_ENABLE_SLACK_MIN_PS)
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report_file $::env(CHECK_REPORT)
} else {
    set report_file [file join $report_dir scan_enable_[string tolower $check_corner].txt]
}

# Find the wrappers' pins
set wrappers {u_grid0 u_grid1 u_input0 u_input1 u_corr0 u_corr1}
set targets {}
foreach wrapper $wrappers {
    foreach name [list $wrapper.u_clock_gate.u_cell/ENA $wrapper.u_macro/ce_in] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            check_fail "no pin $name"
        }
        lappend targets $name $pin
    }
}
set port [get_ports -quiet $scan_enable_port]
if {[llength $port] != 1} {
    check_fail "no port $scan_enable_port"
}

# Give the slack and startpoint of the worst path of one kind into a pin
# The path is read at once, since the next search frees it.
proc worst_path {pin delay {from {}}} {
    if {[llength $from]} {
        set paths [find_timing_paths -from $from -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e29} {
        check_fail "no timed [dict get {max setup min hold} $delay] path into [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Time every wrapper pin from the port and from anywhere
set delay [expr {$check_corner eq "SS" ? "max" : "min"}]
set check [dict get {max setup min hold} $delay]
set rows {}
set misses 0
set slack_bar [expr {$check eq "setup" ? $slack_min : 0.0}]
foreach {name pin} $targets {
    lassign [worst_path $pin $delay $port] port_slack
    lassign [worst_path $pin $delay] any_slack any_start
    foreach slack [list $port_slack $any_slack] {
        if {$slack < $slack_bar} {
            incr misses
        }
    }
    lappend rows [format "%-34s %9.1f %9.1f  %s" $name $port_slack $any_slack $any_start]
}

# Read the port's loads
set port_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
if {$port_net eq "NULL"} {
    check_fail "$scan_enable_port drives no net"
}
set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
set load_lines {}
foreach load $loads {
    set cell [get_cells -of_objects $load]
    lappend load_lines [format "  %s (%s), slew %.1f ps" [get_full_name $load] [get_property $cell ref_name] \
        [get_property $load slew_max]]
}

# Find the latest scan enable at an SE pin with the case taken off
set se_line ""
if {$check_corner eq "SS"} {
    set se_pins [get_pins -of_objects [get_cells *] -filter "lib_pin_name == SE"]
    unset_case_analysis $se_pins
    set latest 0.0
    set latest_pin ""
    set slews 0
    foreach path [find_timing_paths -to $se_pins -path_delay max -group_path_count [llength $se_pins] -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name [get_property $path endpoint]]
        }
    }
    foreach pin $se_pins {
        if {[get_property $pin slew_max] > $slews} {
            set slews [get_property $pin slew_max]
        }
    }
    if {$latest_pin eq ""} {
        check_fail "no SE pin has a scan_en arrival with the case taken off"
    }
    set se_line [format "Latest scan_en arrival at an SE pin, case taken off, from the clock edge with the input delay: %.1f ps at %s (%d SE pins, worst slew %.1f ps)" \
        $latest $latest_pin [llength $se_pins] $slews]
}

# Write the report
set lines [list "Scan enable to the SRAM wrappers at $check_corner" \
    "Database: $check_db" \
    "Parasitics: $parasitics" \
    "Constraints: $::env(SDC_FUNC), propagated clocks, one corner in the session" \
    "" \
    [format "%-34s %9s %9s  %s" pin "$check scan_en" "$check any" "worst startpoint"] {*}$rows "" \
    "Loads of $scan_enable_port: [llength $loads]" {*}$load_lines]
if {$se_line ne ""} {
    lappend lines "" $se_line
}
lappend lines ""
if {$misses} {
    lappend lines "Result: FAIL, $misses $check slacks below [format %.1f $slack_bar] ps at $check_corner"
} else {
    lappend lines "Result: PASS, no $check slack below [format %.1f $slack_bar] ps at $check_corner"
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$misses} {
    exit 1
}
