# Netlist for the shift simulation

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Follow a chain from its scan_in port for a number of flops
proc chain_flop {block chain count} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flop ""
    for {set index 0} {$index < $count} {incr index} {
        set flop ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq ""} {
            puts "scan: chain $chain ends before flop $count"
            exit 1
        }
        set net [[$flop findITerm QN] getNet]
    }
    return $flop
}

# Swap the SI pins of two flops on different chains
# This is the failing case of the bench. Past that point each chain carries the other's pattern.
if {$::env(SCAN_FAULT) eq "swap"} {
    set first [[chain_flop $block 2 100] findITerm SI]
    set second [[chain_flop $block 5 100] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "scan: swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
}

write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
