# Timing session of the sign-off scripts
# Usage: set check_targets {NAME target max|min ...}, then source from scripts/regfile_ports.tcl or scripts/clock_report.tcl with CORNER, CHECK_DB and optionally CHECK_SPEF set.

# Stop the check with its reason
proc check_fail {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

# Check the environment
foreach name {PLATFORM_DIR BUILD FLOW_BLOCK THREADS SDC_FUNC CORNER CHECK_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
set check_corner [string toupper $::env(CORNER)]
if {$check_corner ni {SS TT FF}} {
    check_fail "CORNER=$::env(CORNER) is not SS, TT or FF"
}
set check_db $::env(CHECK_DB)
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat [list $check_db $::env(SDC_FUNC)] $check_spef] {
    if {![file isfile $file] || ![file readable $file]} {
        check_fail "$file is missing or unreadable"
    }
}

# Read the bars of the caller's targets
# A bar given in the environment may tighten its target but never relax it.
foreach {name target direction} $check_targets {
    set bar($name) $target
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        continue
    }
    set value $::env($name)
    if {![string is double -strict $value]} {
        check_fail "$name=$value is no number"
    }
    if {($direction eq "max" && $value > $target) || ($direction eq "min" && $value < $target)} {
        check_fail "$name=$value relaxes the target of $target"
    }
    set bar($name) $value
}

source [file join [file dirname [info script]] .. flow lib common.tcl]

# Read the libraries of one corner
# Each corner gets a session of its own, because with both corners loaded OpenSTA can time the fast
# corner with slow delays.
set ::corner $check_corner
puts "Reading the $check_corner libraries"
if {[catch flow_read_libraries message]} {
    check_fail "libraries at $check_corner: $message"
}
puts "Reading $check_db"
if {[catch {read_db $check_db} message]} {
    check_fail "database $check_db: $message"
}
flow_set_rc

# Load the parasitics ahead of the constraints
# The port budgets take their reference register from the propagated clock arrival, so the
# arrivals must include the wires when the constraints are read.
if {$check_spef ne ""} {
    puts "Reading $check_spef"
    if {[catch {read_spef $check_spef} message]} {
        check_fail "SPEF $check_spef: $message"
    }
    set parasitics "extracted, from $check_spef"
} else {
    puts "Estimating parasitics from the global route"
    if {[catch {estimate_parasitics -global_routing} message]} {
        check_fail "global-route parasitics of $check_db: $message"
    }
    set parasitics "estimated from the global route in the database (no SPEF given)"
}

# Check that every net with a load has parasitics
# The dummy clock loads and unused input ports drive nothing, so they stay unannotated.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
        check_fail "unparsed line in the parasitic annotation report: $line"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    check_fail "[llength $bare] loaded nets have no parasitics, first [lrange $bare 0 4]"
}
puts "Parasitics cover every loaded net"

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
        check_fail "constraints: [string trim $line]"
    }
}
sta::worst_slack_cmd max
