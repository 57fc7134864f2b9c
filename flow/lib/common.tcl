# Flow library procedures

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source [file join $::env(FLOW_BLOCK) setup.tcl]

# List the Liberty files of one flavour at the corner
proc liberty_files {vt} {
    set dir [file join $::platform_dir lib NLDM]
    set long [dict get {L LVT SL SLVT R RVT} $vt]
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        lappend files {*}[glob [file join $dir asap7sc7p5t_${group}_${long}_$::corner\_nldm_*.lib*]]
    }
    lappend files {*}[glob [file join $dir asap7sc7p5t_SEQ_${long}_$::corner\_nldm_*.lib]]
    return $files
}

# List the macro views
proc macro_liberty_files {} {
    set files {}
    foreach master $::macro_masters {
        lappend files [file join $::platform_dir lib NLDM $master.lib]
    }
    return $files
}

# List the LEF files, technology first
proc lef_files {} {
    set dir [file join $::platform_dir lef]
    set files [list [file join $dir asap7_tech_1x_201209.lef]]
    foreach vt [list $::vt_base $::vt_fast] {
        lappend files [file join $dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach master $::macro_masters {
        lappend files [file join $dir $master.lef]
    }
    return $files
}

# Stop here in Yosys, which needs only the file lists
if {[info commands read_db] eq ""} {
    return
}

set_thread_count $::env(THREADS)

# Stop a stage with a message that make shows
proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read LEF and Liberty of both flavours
# The kit's SIMPLE libraries carry timing groups on output pins, which STA-1212 reports once for each.
proc flow_read_libraries {} {
    suppress_message STA 1212
    foreach file [lef_files] {
        read_lef $file
    }
    foreach file [concat [liberty_files $::vt_base] [liberty_files $::vt_fast] [macro_liberty_files]] {
        read_liberty $file
    }
}

# Set wire parasitics and routing layers for placement and repair
# M8 and M9 carry power only, but the platform gives them no resistance, which stops the power grid analysis.
proc flow_set_rc {} {
    source [file join $::platform_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# Bar the cells that the flow never uses
proc flow_dont_use {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells $pattern]
    }
}

# Bar or free the SLVT cells
proc flow_dont_use_fast {bar} {
    set cells [get_lib_cells *_ASAP7_75t_$::vt_fast]
    if {$bar} {
        set_dont_use $cells
    } else {
        unset_dont_use $cells
        flow_dont_use
    }
}

# Swap the SLVT cells with the most slack back to LVT until the share is at most the cap
proc flow_limit_slvt {cap} {
    set share [flow_slvt_share]
    set excess [expr {[dict get $share slvt] - int(floor($cap * [dict get $share cells]))}]
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_$::vt_fast"] {
        set slack 1e30
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $slack $inst]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        set name [get_property $inst ref_name]
        set base [string range $name 0 end-[string length $::vt_fast]]$::vt_base
        replace_cell $inst [get_lib_cells */$base]
    }
    puts "Swapped $excess SLVT cells back to LVT"
}

# Read the functional constraints
proc flow_read_sdc {} {
    read_sdc $::env(SDC_FUNC)
}

# Read a stage database with libraries, constraints and parasitics set
proc flow_load {stage} {
    flow_read_libraries
    read_db [file join $::build_dir $stage.odb]
    flow_read_sdc
    flow_set_rc
    flow_dont_use
    flow_dont_use_fast 1
}

# Write a stage database
# Cells added since the power grid stage get their supply pins tied by the stored connection rules.
proc flow_save {stage} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db [file join $::build_dir $stage.odb]
    puts "Saved $stage.odb"
}

# Measure standard-cell area (taps included) over the core less macro footprints
proc flow_utilization {} {
    set block [ord::get_db_block]
    set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [dict create core $core_area macro $macro_area cells $cell_area \
        utilization [expr {$cell_area / ($core_area - $macro_area)}]]
}

# Count the share of SLVT cells, taps and fill left out
proc flow_slvt_share {} {
    set total 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_$::vt_fast [$master getName]]} {
            incr fast
        }
    }
    return [dict create cells $total slvt $fast share [expr {$total ? double($fast) / $total : 0.0}]]
}

# Print worst and total setup slack
proc flow_report_timing {title} {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts [format "%s: worst setup slack %.1f ps, TNS %.1f ps" $title $wns $tns]
    return [dict create wns $wns tns $tns]
}
