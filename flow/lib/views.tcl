# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]

set step $::env(VIEWS_STEP)
set views_dir [file join $build_dir views]
file mkdir $views_dir
set final_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : [file join $build_dir 6_final.odb]}]
if {![file exists $final_db]} {
    flow_fail "no $final_db"
}
puts "Views: step $step from $final_db"

# Read parasitics from the SPEF, or estimate them from the global route
# Give the register clock pin nearest a clock's mean arrival at one corner
# The rule is that of at_mean_arrival in the sign-off's SDC procedures, with one corner counted.
proc views_reference_pin {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        flow_fail "$clock has no mean arrival at $corner"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name $corner]} {
            lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin]]
        }
    }
    if {![llength $ranked]} {
        flow_fail "$clock reaches no register on a rising edge at $corner"
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# The SPEF is read for every corner of the session, because the extraction rules hold one corner.
proc views_read_parasitics {corners} {
    set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
    if {$spef eq ""} {
        if {![grt::have_routes]} {
            flow_fail "no SPEF given and the database holds no global routes"
        }
        flow_set_rc
        estimate_parasitics -global_routing
        puts "Views: parasitics estimated from the global route"
        return "estimated from the global route (development only)"
    }
    if {![file exists $spef]} {
        flow_fail "no SPEF $spef"
    }
    if {[llength $corners]} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    puts "Views: parasitics from $spef"
    return "[file tail $spef] (OpenRCX, $::extraction_rules)"
}

# Read the constraints of a mode against the built clock tree
proc views_read_sdc {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

source [file join $::env(FLOW_BLOCK) route.tcl]

switch $step {
    abstract {
        flow_read_libraries
        read_db $final_db
        set block [ord::get_db_block]

        # Write the abstract
        # Every layer from M1 to M9 is obstructed over the whole block, with the signal pins on its
        # edges and the supply pins on the M9 straps.
        write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
        puts "Views: wrote $design.lef"

        # Write the netlist without taps, fill and decaps
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical [file join $views_dir $design.v]

        # Count what the netlist must hold
        set total 0
        set removed 0
        foreach inst [$block getInsts] {
            incr total
            if {[[$inst getMaster] getName] in $physical} {
                incr removed
            }
        }
        set counts [open [file join $report_dir views_counts.txt] w]
        puts $counts "database_instances $total"
        puts $counts "physical_instances $removed"
        puts $counts "netlist_instances [expr {$total - $removed}]"
        set die [$block getDieArea]
        set to_nm [expr {1000.0 / [$block getDbUnitsPerMicron]}]
        puts $counts "die_width_nm [expr {round([$die dx] * $to_nm)}]"
        puts $counts "die_height_nm [expr {round([$die dy] * $to_nm)}]"
        close $counts
        set ports [open [file join $report_dir views_ports.txt] w]
        foreach bterm [$block getBTerms] {
            puts $ports "[$bterm getName] [$bterm getSigType] [$bterm getIoType]"
        }
        close $ports
        puts "FLOW views netlist: $total instances in the database, $removed physical only, [expr {$total - $removed}] written"
    }

    extract {
        # Refuse rules with more than one corner
        # OpenRCX keeps one density model for each corner. One SPEF serves SS, TT and FF only while
        # the rules hold a single one.
        set rules [file join $platform_dir $extraction_rules]
        set handle [open $rules]
        set text [read $handle]
        close $handle
        if {![regexp -line {^DensityRate\s+(\d+)} $text -> models]} {
            flow_fail "no DensityRate line in $extraction_rules"
        }
        set blocks [regexp -all -line {^DensityModel\s+\d+} $text]
        if {$models != 1 || $blocks != 1} {
            flow_fail "$extraction_rules holds $models corners in $blocks density models, so extract one SPEF for each"
        }
        puts "Views: $extraction_rules holds one corner"

        flow_read_libraries
        read_db $final_db

        # Refuse a database without detailed routes
        # Extraction of unrouted nets gives an empty SPEF without an error.
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed == 0} {
            flow_fail "[file tail $final_db] holds no detailed routes"
        }
        puts "Views: $routed routed nets"

        # Give every via layer its resistance
        # The technology LEF has none. The flow's databases carry the platform's setRC.tcl figures
        # (in kilohm there), which the sign-off's extraction uses too, but a database without them
        # would be extracted with ideal vias.
        set handle [open [file join $platform_dir setRC.tcl]]
        set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]]
        close $handle
        set tech [ord::get_db_tech]
        set cuts {}
        foreach {line name kilohm} $vias {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                flow_fail "setRC.tcl names the via layer $name, which the technology lacks"
            }
            if {[$layer getResistance] == 0} {
                $layer setResistance [expr {$kilohm * 1000.0}]
            }
            lappend cuts [format "%s %.1f" $name [$layer getResistance]]
        }
        if {![llength $cuts]} {
            flow_fail "no via resistance in setRC.tcl"
        }
        puts "Views: via resistance (ohm) [join $cuts {, }]"

        # Extract the routed nets
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef [file join $views_dir $design.spef]
        puts "FLOW views SPEF: $routed nets extracted with $extraction_rules, one corner"
    }

    constraints {
        # Read both corners
        # The port budgets refer to the register nearest the mean clock arrival. The sign-off
        # chooses that register in each corner's session, so the maximum budgets of the flat file
        # name the register that SS chooses and the minimum budgets the one that FF chooses.
        # With one register for both corners, run r13's out_ready path read 2.2 ps better at SS
        # than in the sign-off, since two registers at the mean differ in their derated late arrival.
        define_corners ss ff
        suppress_message STA 1212
        suppress_message STA 1140
        foreach file [lef_files] {
            read_lef $file
        }
        # Free the clock gates as the sign-off does, or shift mode would leave the registers
        # behind a gate out of the mean.
        views_read_liberty_freed_gates {ss ff}
        read_db $final_db
        views_read_parasitics {ss ff}

        # Flatten the constraints of the mode
        set mode $::env(VIEWS_MODE)
        set sdc $::env(VIEWS_SDC)
        views_read_sdc $sdc
        set flat [file join $views_dir ${design}_$mode.sdc]
        write_sdc -no_timestamp $flat.body
        set handle [open $flat.body]
        set written [read $handle]
        close $handle
        file delete $flat.body

        # Point each budget at the register of its corner
        set body ""
        set references {}
        foreach line [split [string trimright $written \n] \n] {
            if {[string match "*-reference_pin*" $line]} {
                if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line all clock]} {
                    flow_fail "no clock in the budget: $line"
                }
                if {[string match "* -max *" $line]} {
                    set corner ss
                } elseif {[string match "* -min *" $line]} {
                    set corner ff
                } else {
                    flow_fail "a budget with neither -min nor -max: $line"
                }
                if {![dict exists $references $clock $corner]} {
                    dict set references $clock $corner [views_reference_pin $clock $corner]
                    puts "FLOW views SDC $mode: $clock budgets at $corner against [dict get $references $clock $corner]"
                }
                set pin [dict get $references $clock $corner]
                if {![regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins {$pin}\]" line]} {
                    flow_fail "unparsed reference pin: $line"
                }
            }
            append body $line \n
        }
        if {[regexp -line {^\s*source\s} $body]} {
            flow_fail "the flat constraints still source a file"
        }
        set handle [open $flat w]
        puts $handle "# Vasteras-PAPR $mode mode, flattened from [file tail $sdc]"
        puts -nonewline $handle $body
        close $handle
        set references [regexp -all -- {-reference_pin} $body]
        puts "FLOW views SDC $mode: [llength [split $body \n]] lines, $references budgets against a reference pin"
    }

    model {
        set corner $::env(VIEWS_CORNER)

        # Read the libraries of this corner alone
        set ::corner $corner
        flow_read_libraries
        read_db $final_db
        set parasitics [views_read_parasitics {}]

        # Read the functional constraints without input drivers
        # write_timing_model counts the driving cell of clk_core into every arc, so the constraints
        # as read are written out once to make sure that they set none.
        views_read_sdc $::env(VIEWS_SDC)
        set written [file join $report_dir views_model_$corner.sdc]
        write_sdc -no_timestamp $written
        set handle [open $written]
        set drivers [regexp -all -line {^set_driving_cell } [read $handle]]
        close $handle
        if {$drivers} {
            flow_fail "[file tail $::env(VIEWS_SDC)] sets $drivers driving cells"
        }

        # Find the port arcs that start or end at an SRAM
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set sram_ports {}
        foreach port [get_ports -filter "direction == input"] {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                    lappend sram_ports [regsub {\[\d+\]$} $name {[*]}]
                    break
                }
            }
        }
        foreach port [get_ports -filter "direction == output"] {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                    lappend sram_ports [regsub {\[\d+\]$} [get_full_name $port] {[*]}]
                    break
                }
            }
        }
        set sram_ports [lsort -unique $sram_ports]
        puts "Views: ports with SRAM arcs: [expr {[llength $sram_ports] ? $sram_ports : "none"}]"

        # Measure the block's own nominal arrival at each output, at the SDC's load
        # write_timing_model leaves the derates out, so they are removed here as well.
        unset_timing_derate
        set arrivals {}
        foreach port [get_ports -filter "direction == output"] {
            set name [get_full_name $port]
            set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            foreach clock [all_clocks] {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max]
                    if {[llength $ends]} {
                        dict set arrivals $name [get_name $clock] $edge [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
                        dict set arrivals $name [get_name $clock] load $load
                    }
                }
            }
        }

        # Write the model
        set library [file join $views_dir ${design}_$corner.lib]
        write_timing_model -library_name ${design}_$corner -cell_name $design $library.raw
        set handle [open $library.raw]
        set text [read $handle]
        close $handle
        file delete $library.raw

        # Shift each clock-to-output table onto that arrival
        # write_timing_model gives every table the right slope but lies up to about 30 ps late
        # against the block's own timing, more with routed parasitics. Each table keeps its slope
        # and is moved by a constant to meet the block at the SDC's load. The table counts the
        # whole net, whose wire inside the block the model gives as the pin's capacitance.
        set lines {}
        set pin ""
        set wire 0.0
        set related ""
        set type ""
        set table ""
        set index {}
        set shifted 0
        set largest 0.0
        foreach line [split $text \n] {
            if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
                set related ""
                set type ""
                set wire 0.0
            } elseif {[regexp {^      capacitance : ([0-9.]+);$} $line -> wire]} {
            } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
            } elseif {[regexp {^\s+timing_type : (\w+);$} $line -> type]} {
            } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> table]} {
            } elseif {[regexp {^\s+index_1\("([^"]+)"\);$} $line -> numbers]} {
                set index [lmap value [split $numbers ,] {string trim $value}]
            } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} && \
                    [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
                set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                if {![dict exists $arrivals $pin $related $edge]} {
                    flow_fail "the model has a $table arc from $related to $pin, the block no path"
                }
                set values [lmap value [split $numbers ,] {string trim $value}]
                set load [expr {[dict get $arrivals $pin $related load] + $wire}]
                set last [expr {[llength $index] - 2}]
                for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
                lassign [lrange $index $i [expr {$i + 1}]] x0 x1
                lassign [lrange $values $i [expr {$i + 1}]] y0 y1
                set offset [expr {[dict get $arrivals $pin $related $edge] - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
                set line "$head[join [lmap value $values {format %.5f [expr {$value + $offset}]}] {,}]$tail"
                set largest [expr {abs($offset) > abs($largest) ? $offset : $largest}]
                set table ""
                incr shifted
            }
            lappend lines $line
        }
        set text [join $lines \n]
        if {$shifted != 2 * [regexp -all {timing_type : rising_edge;} $text]} {
            flow_fail "shifted $shifted clock-to-output tables of [regexp -all {timing_type : rising_edge;} $text] arcs"
        }
        puts [format "Views: %d clock-to-output tables shifted, by %.2f ps at most" $shifted $largest]

        # Turn the supply ports into supply pins
        # The database's VDD and VSS terminals come out as signal inputs, which would leave them
        # unconnected in a chip netlist that has no supply nets.
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
            flow_fail "no nom_voltage in the timing model"
        }
        if {![regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature]} {
            flow_fail "no nom_temperature in the timing model"
        }
        foreach {net type} {VDD primary_power VSS primary_ground} {
            set pattern "pin\\(\"$net\"\\) \{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\}"
            set supply "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
            if {[regsub $pattern $text $supply text] != 1} {
                flow_fail "no supply port $net in the timing model"
            }
        }
        set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
        if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text] != 1} {
            flow_fail "no place for the voltage maps in the timing model"
        }

        # Record what the model rests on
        if {$corner eq "TT"} {
            set sram_note "The fakeram SRAM views are typical, the corner of this model."
        } elseif {[llength $sram_ports]} {
            set sram_note "Estimate: the arcs of [join $sram_ports {, }] start or end at an SRAM and rest on the typical-only fakeram views."
        } else {
            set sram_note "Estimate: no port arc starts or ends at an SRAM, but the clock tree latencies include SRAM clock pin loads from the typical-only fakeram views."
        }
        set summary [format "Functional mode at %s (%g V, %g C), parasitics %s." $corner $voltage $temperature $parasitics]
        set header [join [list \
            "/* Vasteras-PAPR timing model" \
            " * $summary" \
            " * Clocks are propagated and the inputs have no driving cell." \
            " * Delays and checks are nominal, without the block's derates or clock uncertainty." \
            [format " * Clock-to-output tables are shifted onto the block's own arrival at the SDC's load, by %.1f ps at most." $largest] \
            " * Each clock-to-output table serves early and late alike and holds the latest arrival." \
            " * $sram_note" \
            " */"] \n]
        if {[regsub {comment\s*:\s*"";} $text "comment : \"$summary [string map {\" '} $sram_note]\";" text] != 1} {
            flow_fail "no comment attribute in the timing model"
        }
        set handle [open $library w]
        puts $handle $header
        puts -nonewline $handle $text
        close $handle
        puts "FLOW views model $corner: [regexp -all {timing\(\)} $text] arcs, [llength $sram_ports] port groups with SRAM arcs"
    }

    default {
        flow_fail "unknown views step $step"
    }
}
