# Reset registers of the RTL

yosys -import
set work $::env(RESET_WORK_DIR)

# Read the RTL as synthesis does
read_verilog -lib {*}[glob tb/models/*.v]
set slang_args [list --top papr --ignore-assertions -G REGFILE_DEPTH=$::env(REGFILE_DEPTH)]
foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top papr

# Repeat the coarse steps of synthesis
# Flop names, the one-hot recoding of state registers and the flops that ROMs absorb then match
# the netlist.
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
memory -nomap
opt_clean
memory_map
opt_clean

# Turn every flop into a plain one with its reset and enable in front of D
dffunmap
setattr -set keep 1 t:\$dff
design -save coarse
write_json [file join $work registers.json]

# Fold constants with no reset asserted
opt -noff -fine -mux_bool
write_json [file join $work reset_none.json]

# Assert each synchronizer's outputs alone and fold constants
select -write [file join $work synchronizers.txt] w:*.reset_n
set file [open [file join $work synchronizers.txt]]
set synchronizers [split [string trim [read $file]] \n]
close $file
foreach wire $synchronizers {
    set prefix [string range [lindex [split $wire /] end] 0 end-[string length .reset_n]]
    design -load coarse
    connect -set $prefix.port_reset 1'1
    connect -set $prefix.reset 1'1
    opt -noff -fine -mux_bool
    write_json [file join $work reset_$prefix.json]
    log "reset: folded the RTL with $prefix asserted"
}
