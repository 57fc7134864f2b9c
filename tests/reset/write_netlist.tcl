# Netlist for the reset simulation

read_db $::env(RESET_DATABASE)
set block [ord::get_db_block]

# Polarity of a buffer or inverter, empty for any other cell
proc polarity {master} {
    if {[regexp {^(INV|CKINV)} $master]} {
        return 1
    }
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        return 0
    }
    return ""
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cut the port reset of the out_valid flop
# This is the failing case of the bench. With out_ready held low, the flop then keeps its
# power-on value through every reset.
if {$::env(RESET_FAULT) eq "valid"} {
    # Follow out_valid back through buffers and inverters to its flop
    set net [[$block findBTerm out_valid] getNet]
    while 1 {
        set flop [[driver $net] getInst]
        set master [[$flop getMaster] getName]
        if {[string match SDFH* $master]} {
            break
        }
        if {[polarity $master] eq ""} {
            puts "reset: out_valid is driven by $master [$flop getName], not by a flop"
            exit 1
        }
        set net [[lindex [signal_pins $flop in] 0] getNet]
    }

    # Level every net of the core reset tree while rst_core_n is low
    # Each synchronizer flop (D to QN, inverting) starts a stage, and stage 2 is the port reset.
    set tree [dict create]
    set queue [list [list [[$block findBTerm rst_core_n] getNet] 0 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net stage level
        set queue [lrange $queue 1 end]
        if {[dict exists $tree [$net getName]]} {
            continue
        }
        dict set tree [$net getName] [list $stage $level]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "D" && $stage < 2} {
                    lappend queue [list [[$inst findITerm QN] getNet] [expr {$stage + 1}] [expr {!$level}]]
                }
            } elseif {[polarity $master] ne ""} {
                set output [[lindex [signal_pins $inst out] 0] getNet]
                lappend queue [list $output $stage [expr {$level ^ [polarity $master]}]]
            }
        }
    }

    # Search the D cone of the flop, six gates deep, for a pin on the port reset
    set cut ""
    set frontier [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 6 && $cut eq ""} {incr depth} {
        set next {}
        foreach net $frontier {
            set source [driver $net]
            if {$source eq ""} {
                continue
            }
            foreach pin [signal_pins [$source getInst] in] {
                set pin_net [$pin getNet]
                if {$pin_net eq "NULL"} {
                    continue
                }
                set name [$pin_net getName]
                if {$cut eq "" && [dict exists $tree $name] && [lindex [dict get $tree $name] 0] == 2} {
                    set cut $pin
                    set idle [expr {![lindex [dict get $tree $name] 1]}]
                }
                lappend next $pin_net
            }
        }
        set frontier $next
    }
    if {$cut eq ""} {
        puts "reset: no port reset found within six gates of [$flop getName]"
        exit 1
    }

    # Tie the pin to the idle level of the reset
    set tie_master [expr {$idle ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] reset_cut_tie]
    set tie_net [odb::dbNet_create $block reset_cut]
    [lindex [signal_pins $tie out] 0] connect $tie_net
    set pin_name "[[$cut getInst] getName]/[[$cut getMTerm] getName]"
    set reset_net [[$cut getNet] getName]
    $cut disconnect
    $cut connect $tie_net
    puts "reset: tied $pin_name ($reset_net) to $idle, so [$flop getName] no longer sees the reset"
}

# Tie the enable of every clock gate low
# This is the failing case for the gated flops, which then see no edge in reset or after it.
if {$::env(RESET_FAULT) eq "gates"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] gate_enable_tie]
    set tie_net [odb::dbNet_create $block gate_enable_low]
    [lindex [signal_pins $tie out] 0] connect $tie_net
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm ENA]
        if {$enable eq "NULL"} {
            puts "reset: clock gate [$inst getName] has no ENA pin"
            exit 1
        }
        $enable disconnect
        $enable connect $tie_net
        incr gates
    }
    if {$gates == 0} {
        puts "reset: no clock gates found"
        exit 1
    }
    puts "reset: tied ENA of $gates clock gates low"
}

# Rename instances that share a name with a net
# Buffers inserted by name into the clock trees can take the name of a net, which Verilog
# forbids. Unconnected nets are not written, so only connected ones count.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "reset: renamed $renamed instances that share a name with a net"

# Leave out taps, fill and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(RESET_NETLIST)
puts "reset: wrote $::env(RESET_NETLIST)"
