# Rule check around the nets of an ECO route

source [file join [file dirname [info script]] common.tcl]

# Read the routed database
foreach file [lef_files] {
    read_lef $file
}
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $handle

# Free the router's view of the layout
# The router checks only within a global-routing grid, and the guides of the held nets would
# stop it, as in the sign-off's own check.
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(10.0 * $dbu / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Check a box around the pins of each changed net
# Only markers on a changed net count, since the 1.1 layout keeps markers of rules that stock
# blocks break too. A held wire that breaks a rule with a new one, such as corner spacing, which
# the router does not check against the special wires that stood for the held nets, is named.
set margin [expr {2 * $dbu}]
set report $::env(ECO_CHECK_REPORT)
set file [open $report w]
close $file
set held {}
set keepouts {}
set markers 0

# Margin of a keep-out box around a marker, in um
# It only gives the box some area, since a marker between two corners can be a line.
set clearance 0.005
set seen [dict create]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "changed net $name is not in the database"
    }
    if {[$net getWire] eq "NULL"} {
        flow_fail "changed net $name has no wire"
    }
    set box [$net getTermBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set part [file join [file dirname $report] check_[incr count].rpt]
    drt::check_drc -box $area -output_file $part -marker_name eco_$count
    set handle [open $part]
    set text [read $handle]
    close $handle
    file delete $part
    set violation ""
    set keep 0
    foreach line [split $text \n] {
        if {[regexp {^violation type:} $line]} {
            set violation $line
            set keep 0
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set names [lmap source [split [string trim $sources] " "] { regsub {^net:} $source {} }]
            set ours [lmap source $names { expr {[dict exists $changed $source] ? $source : [continue]} }]
            if {![llength $ours]} {
                continue
            }
            set keep 1
            set marker_held {}
            set file [open $report a]
            puts $file "$violation\n$line"
            close $file
            foreach source $names {
                if {$source eq "" || [dict exists $changed $source]} {
                    continue
                }
                if {[$block findNet $source] eq "NULL"} {
                    regsub -all {([][])} $source {\\\1} escaped
                    if {[$block findNet $escaped] eq "NULL"} {
                        flow_fail "marker source $source is no net of the database"
                    }
                    set source $escaped
                }
                lappend marker_held $source
                if {$source ni $held} {
                    lappend held $source
                }
            }
        } elseif {$keep && [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x1 y1 x2 y2 layer]} {
            set file [open $report a]
            puts $file $line
            close $file
            set key "$violation $sources $line"
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            incr markers

            # Note a keep-out box of the held net at the marker
            foreach source $marker_held {
                set box [lmap value [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
                    [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]] { expr {round($value * $dbu)} }]
                lappend keepouts [list $source $layer {*}$box]
            }
        }
    }
}
puts "FLOW ECO check: $markers distinct markers around [dict size $changed] changed nets, [llength $held] held nets in them"
set file [open $::env(ECO_CHECK_NETS) w]
puts $file [join $held \n]
close $file
set file [open $::env(ECO_CHECK_KEEPOUTS) w]
foreach keepout $keepouts {
    puts $file [join $keepout " "]
}
close $file
