# Block synthesis

yosys -import
source [file join [file dirname [info script]] lib common.tcl]
set lib_dir [file join [file dirname [info script]] lib]

# Collect the base libraries and barred cells
set base_libs [liberty_files $vt_base]
set liberty_args {}
foreach file $base_libs {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern [concat $dont_use_cells SDF* ICG*] {
    lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach file [concat $base_libs [macro_liberty_files]] {
    read_liberty -lib $file
}

# Read the RTL
set slang_args [list --top $design --ignore-assertions -G REGFILE_DEPTH=$::env(REGFILE_DEPTH)]
foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the registers that the RTL marks
# Copies of one register share their input, enable and reset, and the optimizer merges them
# unless the flop cells themselves carry the keep attribute.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Elaborate and flatten
# The adders are left to ABC, which maps them for delay, and the carry chains get a Kogge-Stone tree.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v -run fine:check
delete t:\$print
yosys rename -wire
opt -purge

# Move the register file logic into a module of its own
# Its cells are mapped there and flattened again after ABC, so that every one keeps the u_regfile
# prefix that placement pads. The move follows the flat optimization, which has already removed
# the write merges of entries outside each port's bank.
yosys setattr -set submod "\"$regfile_cells\"" a:src=*/$regfile_module.v:*
submod
yosys cd $design
yosys rename $design\_$regfile_cells $regfile_instance
yosys cd ..

# Map flops
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints [file join $build_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script [file join $lib_dir abc_delay.script] \
    {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Flatten the register file back under its instance name
# Its own names come back with the prefix twice and lose one, unless the top already has that name.
yosys rename -enumerate -pattern _%_ $design\_$regfile_cells
flatten
yosys cd $design
foreach kind {c w} {
    foreach line [split [tee -q -s result.string select -list $kind:$regfile_instance.$regfile_instance.*] \n] {
        set name [lindex [split [string trim $line] /] end]
        set short [string range $name [string length $regfile_instance.] end]
        if {$name ne "" && [lindex [tee -q -s result.string select -count $kind:$short] 0] == 0} {
            yosys rename $name $short
        }
    }
}
yosys cd ..

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$vt_base A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_1_yosys.v]

# Replace every flop by its scan twin
exec python3 [file join $lib_dir scan_flops.py] --scan-enable $scan_enable_port \
    [file join $build_dir 1_1_yosys.v] [file join $build_dir 1_synth.v]

# Read the scan netlist back and count it
design -reset
foreach file [concat $base_libs [macro_liberty_files]] {
    read_liberty -lib $file
}
read_verilog [file join $build_dir 1_synth.v]
hierarchy -check -top $design
check -assert -mapped
tee -q -o [file join $report_dir synth_stat.txt] stat {*}$liberty_args
tee -q -o [file join $build_dir 1_synth.json] stat -json {*}$liberty_args
set summary [exec python3 [file join $lib_dir cell_summary.py] [file join $build_dir 1_synth.json]]
set file [open [file join $report_dir synth_cells.txt] w]
puts $file $summary
close $file
puts $summary
