# Checks of the timing models in OpenSTA

source [file join [file dirname [info script]] common.tcl]

set views_dir [file join $build_dir views]
set corners {SS TT FF}
set failures {}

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

# Read the three models, one corner each
define_corners {*}$corners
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

# Link the block into a small wrapper
set wrapper [file join $report_dir views_wrapper.v]
set handle [open $wrapper w]
puts $handle "module views_top (clk_core, clk_cfg, in_data, out_valid, cfg_wdata, cfg_rdata);"
puts $handle "  input clk_core;"
puts $handle "  input clk_cfg;"
puts $handle "  input \[63:0\] in_data;"
puts $handle "  output out_valid;"
puts $handle "  input \[31:0\] cfg_wdata;"
puts $handle "  output \[31:0\] cfg_rdata;"
puts $handle "  $design u_block (.clk_core(clk_core), .clk_cfg(clk_cfg), .in_data(in_data), .out_valid(out_valid),"
puts $handle "    .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata));"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design views_top
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
set_load 10 [get_ports out_valid]
set_load 5 [get_ports cfg_rdata*]

# Give the arc values of one edge at every corner
# report_edges prints min:max for each corner in the order defined, on one line per transition.
proc arc_values {from to role} {
    sta::redirect_string_begin
    report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]
    set report [sta::redirect_string_end]
    set values {}
    set inside 0
    foreach line [split $report \n] {
        if {[regexp {^\S+ -> \S+ (.*)$} $line -> name]} {
            set inside [expr {$name eq $role}]
        } elseif {$inside && [regexp {^\s+[v^] -> [v^] (\S+)$} $line -> numbers]} {
            set fields [split $numbers :]
            if {[llength $fields] != 2 * [llength $::corners]} {
                stop "unparsed edge values: $line"
            }
            foreach corner $::corners {early late} $fields {
                dict lappend values $corner $late
            }
        } elseif {[string trim $line] ne ""} {
            set inside 0
        }
    }
    if {![dict size $values]} {
        stop "no $role arc from $from to $to in the models"
    }
    return $values
}

# Check that each arc shrinks toward zero from SS to TT to FF
# The setup values are negative, because the clock tree inside the block is longer than the input paths.
proc check_arc {from to role} {
    set values [arc_values $from $to $role]
    set worst {}
    foreach corner $::corners {
        set extreme 0.0
        foreach value [dict get $values $corner] {
            if {abs($value) > abs($extreme)} {
                set extreme $value
            }
        }
        dict set worst $corner $extreme
    }
    puts [format "%-8s %-12s -> %-14s SS %8.1f  TT %8.1f  FF %8.1f ps" $role $from $to \
        [dict get $worst SS] [dict get $worst TT] [dict get $worst FF]]
    set ss [dict get $worst SS]
    set tt [dict get $worst TT]
    set ff [dict get $worst FF]
    if {!($ss * $ff > 0 && abs($ss) > abs($tt) && abs($tt) > abs($ff))} {
        fail "$role $from to $to does not shrink from SS to TT to FF"
    }
}

puts "Checking arcs (worst transition, ps)"
check_arc clk_core out_valid "Reg Clk to Q"
check_arc clk_core {in_data[0]} setup
check_arc clk_core {in_data[0]} hold
check_arc clk_cfg {cfg_rdata[0]} "Reg Clk to Q"
check_arc clk_cfg {cfg_wdata[0]} setup
check_arc clk_cfg {cfg_wdata[0]} hold

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] timing model checks failed"
    exit 1
}
puts "Checks passed: timing models"
