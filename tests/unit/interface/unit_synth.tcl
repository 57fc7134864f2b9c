# Unit synthesis on ASAP7 LVT

yosys -import

set unit $::env(UNIT)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set sequential $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set combinational [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib]
set dont_use [list -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*]

# read the kit cells and macros as black boxes
read_liberty -lib $sequential
foreach lib $combinational {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram7_128x64.lib

# elaborate with the clock gate wrapper and drop the simulation assertions
set sources [lsort -unique [list $::env(RTL_DIR)/$unit.v $::env(RTL_DIR)/papr_clock_gate.v]]
read_slang {*}$sources
hierarchy -check -top $unit
chformal -remove

# generic synthesis with register names kept
synth -top $unit -flatten
splitnets
yosys rename -wire t:*DFF*

# map registers, then logic
dfflibmap -liberty $sequential {*}$dont_use
set abc_libs {}
foreach lib [concat [list $sequential] $combinational] {
  lappend abc_libs -liberty $lib
}
set constraints $out_dir/$unit.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 5.0"
close $handle
abc {*}$abc_libs {*}$dont_use -constr $constraints -D $::env(PERIOD_PS)
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

set stat_libs {}
foreach lib [concat [list $sequential] $combinational] {
  lappend stat_libs -liberty $lib
}
yosys tee -o $out_dir/$unit.stat stat {*}$stat_libs
write_verilog -noattr -noexpr $out_dir/$unit.v
