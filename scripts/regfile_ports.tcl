# Register file port timing
# Usage: CORNER=SS|FF CHECK_DB=DB [CHECK_SPEF=SPEF] [CHECK_REPORT=FILE] openroad -no_init -exit scripts/regfile_ports.tcl (scripts/regfile_ports.sh runs both corners)

set check_targets {REGFILE_SLACK_MIN_PS 0.0 min}
source [file join [file dirname [info script]] timing_session.tcl]
set slack_min $bar(REGFILE_SLACK_MIN_PS)

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report_file $::env(CHECK_REPORT)
} else {
    set report_file [file join $report_dir regfile_ports_[string tolower $check_corner].txt]
}

# Collect the port endpoints by name
# Read port r is every path into the D pins of read_data bits 32r to 32r+31, the port's output
# register, so it covers the select registers and the entries through the AND-OR tree. Write port
# w is every path into the D pins of the entries of bank w (entries w, w+8, ...) and into the
# enable pins of their clock gates, because bank w takes its data from port w alone and the gate
# enable carries the port's select. Scan inputs are left out.
set prefix [string map {. \\.} $regfile_instance]
set ports {}
foreach pin [get_pins -quiet -regexp [format {%s\.read_data\[\d+\][^/]*/D} $prefix]] {
    regexp {read_data\[(\d+)\][^/]*/D$} [get_full_name $pin] all bit
    dict lappend ports read[expr {$bit / 32}] $pin
}
set entry_pins {}
foreach pin [get_pins -quiet -regexp [format {%s\.entries\[\d+\]\.value\[\d+\][^/]*/D} $prefix]] {
    regexp {entries\[(\d+)\]} [get_full_name $pin] all entry
    dict lappend entry_pins $entry $pin
}
set gate_pins {}
foreach pin [get_pins -quiet -regexp [format {%s\.entries\[\d+\]\.u_gate\.u_cell/ENA} $prefix]] {
    regexp {entries\[(\d+)\]} [get_full_name $pin] all entry
    dict lappend gate_pins $entry $pin
}

# Check the structure against the depth
set depth [dict size $gate_pins]
if {$depth < 16 || $depth % 8} {
    check_fail "found $depth entry clock gates in $regfile_instance, not a multiple of 8 from 16"
}
if {[info exists ::env(REGFILE_DEPTH)] && $::env(REGFILE_DEPTH) ne "" && $::env(REGFILE_DEPTH) != $depth} {
    check_fail "found $depth entries, REGFILE_DEPTH is $::env(REGFILE_DEPTH)"
}
for {set entry 0} {$entry < $depth} {incr entry} {
    if {![dict exists $entry_pins $entry] || [llength [dict get $entry_pins $entry]] != 32} {
        check_fail "entry $entry has no 32 data flops"
    }
    if {[llength [dict get $gate_pins $entry]] != 1} {
        check_fail "entry $entry has no single clock gate"
    }
    dict lappend ports write[expr {$entry % 8}] {*}[dict get $entry_pins $entry] {*}[dict get $gate_pins $entry]
}
if {[dict size $entry_pins] != $depth} {
    check_fail "found [dict size $entry_pins] entries with data flops and $depth clock gates"
}
for {set port 0} {$port < 8} {incr port} {
    if {![dict exists $ports read$port] || [llength [dict get $ports read$port]] != 32} {
        check_fail "read port $port has no 32 output register bits"
    }
}
puts "Found $depth entries, 8 read and 8 write ports"

# Give the worst path of one kind into a set of pins
proc worst_path {pins delay} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Time every port
# Hold is timed at both corners, setup at SS only.
set checks [expr {$check_corner eq "SS" ? {setup hold} : {hold}}]
set rows {}
set misses 0
foreach kind {read write} {
    for {set port 0} {$port < 8} {incr port} {
        set pins [dict get $ports $kind$port]
        foreach check $checks {
            set path [worst_path $pins [dict get {setup max hold min} $check]]
            if {$path eq "" || [get_property $path slack] > 1e29} {
                check_fail "$kind port $port has no timed $check path at $check_corner"
            }
            set slack [get_property $path slack]
            if {$slack < $slack_min} {
                incr misses
            }
            set line [format "%-7s %9d  %-5s %9.1f  %s  %s" $kind$port [llength $pins] $check $slack \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
            lappend rows $line
            puts $line
        }
    }
}

# Write the report
set lines [list "Register file ports at $check_corner" \
    "Database: $check_db" \
    "Parasitics: $parasitics" \
    "Constraints: $::env(SDC_FUNC), propagated clocks, one corner in the session" \
    "Depth: $depth entries" \
    "Read port r: paths ending at the D pins of $regfile_instance.read_data bits 32r to 32r+31 (the port's output register)" \
    "Write port w: paths ending at the D pins of the entries of bank w (entries w, w+8, ...) and at the enable pins of their clock gates" \
    "" \
    [format "%-7s %9s  %-5s %9s  %s  %s" port endpoints check "slack ps" endpoint startpoint] {*}$rows ""]
if {$misses} {
    lappend lines "Result: FAIL, $misses port checks below [format %.1f $slack_min] ps at $check_corner"
} else {
    lappend lines "Result: PASS, no port check below [format %.1f $slack_min] ps at $check_corner"
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]
puts "Report in $report_file"
if {$misses} {
    exit 1
}
