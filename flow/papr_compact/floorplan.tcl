# Vasteras-PAPR compact floorplan

# Create die, core and rows from the synthesized area
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_llx core_lly core_urx core_ury

# Find and place macros, each on the M4 track grid
proc find_macro {prefix} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
            return $inst
        }
    }
    flow_fail "no macro under $prefix"
}

proc on_track {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Placed %-18s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set grid0 [find_macro u_grid0]
set grid1 [find_macro u_grid1]
set input0 [find_macro u_input0]
set input1 [find_macro u_input1]
set corr0 [find_macro u_corr0]
set corr1 [find_macro u_corr1]

# Place grid macros flush with the south core corners, pin edges facing inward
put_macro $grid0 $core_llx $core_lly MY
put_macro $grid1 [on_track [expr {$core_urx - [macro_width $grid1]}]] $core_lly R0

# Place the 128x64 macros along the north edge in facing pairs
# Each pair faces across its stream buffer, and the two pairs stand back to back with only their
# halos between them, because the compact span leaves no room for a tapped row in the middle. The
# stream buffer gaps take what the span leaves. The channel beside a grid macro carries that
# macro's top pins, and is narrower than a tapped row, so it gets no rows.
set spectrum_width [macro_width $input0]
set north_y [on_track [expr {$core_ury - [macro_height $input0]}]]
set grid_channel 6.0
set middle_gap [expr {2 * $macro_halo}]
set row_space [expr {$row_min_width + 2 * $macro_halo}]
set span [expr {$core_urx - $core_llx - [macro_width $grid0] - [macro_width $grid1] - 2 * $grid_channel}]
set buffer_gap [expr {($span - 4 * $spectrum_width - $middle_gap) / 2}]
if {$buffer_gap < $row_space} {
    flow_fail [format "stream buffer gap of %.2f um is narrower than a tapped row" $buffer_gap]
}
puts [format "North macros: buffer gaps %.2f um, middle gap %.2f um" $buffer_gap $middle_gap]
set x [expr {$core_llx + [macro_width $grid0] + $grid_channel}]
put_macro $input0 [on_track $x] $north_y MY
set x [expr {$x + $spectrum_width + $buffer_gap}]
put_macro $input1 [on_track $x] $north_y R0
set x [expr {$x + $spectrum_width + $middle_gap}]
put_macro $corr0 [on_track $x] $north_y MY
set x [expr {$x + $spectrum_width + $buffer_gap}]
put_macro $corr1 [on_track $x] $north_y R0

# Fence the register file in a zone of lower density
# The read ports fan over a thousand flops into both lanes and the write-back word, so the cells
# get a zone of their own in the middle of the band, where the lanes meet. The zone holds them at
# regfile_density on average, and no other cell may enter it.
set regfile_insts {}
set regfile_area 0.0
foreach inst [$block getInsts] {
    if {[string match $regfile_pattern [$inst getName]]} {
        lappend regfile_insts $inst
        set master [$inst getMaster]
        set regfile_area [expr {$regfile_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set zone_height [expr {sqrt($regfile_area / $regfile_density / $regfile_zone_aspect)}]
set zone_width [expr {$regfile_zone_aspect * $zone_height}]
set zone_x [expr {($core_llx + $core_urx) / 2}]
set zone_y [expr {($core_lly + $north_y) / 2}]
set region [odb::dbRegion_create $block regfile_zone]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [expr {round(($zone_x - $zone_width / 2) * $dbu)}] [expr {round(($zone_y - $zone_height / 2) * $dbu)}] \
    [expr {round(($zone_x + $zone_width / 2) * $dbu)}] [expr {round(($zone_y + $zone_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_insts {
    $group addInst $inst
}
puts [format "Register file zone %.1f x %.1f um at %.1f %.1f for %d cells of %.0f um2" \
    $zone_width $zone_height $zone_x $zone_y [llength $regfile_insts] $regfile_area]

# Cut rows under halos and insert taps
# Row segments narrower than 14 um are removed, since they would get no tap within reach. Above
# and below a macro the rows keep a little more than the halo, because the grid ends its M5
# straps 1.56 um from a macro. With the halo alone, the row whose top rail lay 1.04 um under the
# north macros had a VSS rail that met no strap for 27 um, and a clock buffer on it read 3.53% of
# static drop against 3% (run r10).
set row_halo_y 1.1
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $row_halo_y \
    -row_min_width $row_min_width

# Place pins by interface
# Each stream enters in the strip above its grid macro. The clocks and resets enter over the
# middle gap, whose halos leave a free lane for their wires down to the first rows under the north
# macros. The AXI4-Lite port stands over the input stream buffer gap, where its registers and the
# configuration unit find rows right under the pins instead of behind a macro.
set strip_bottom [expr {$core_lly + [macro_height $grid0] + $macro_halo}]
set strip_top $core_ury
set_io_pin_constraint -pin_names [get_ports in_*] -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$strip_bottom-$strip_top
set input1_box [$input1 getBBox]
set corr0_box [$corr0 getBBox]
set gap_low [expr {[$input1_box xMax] / double($dbu)}]
set gap_high [expr {[$corr0_box xMin] / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_cfg rst_core_n rst_cfg_n}] \
    -region top:[expr {$gap_low + 0.2}]-[expr {$gap_high - 0.2}]
set input0_box [$input0 getBBox]
set axi_low [expr {[$input0_box xMax] / double($dbu) + $macro_halo}]
set axi_high [expr {[$input1_box xMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports cfg_*] -region top:$axi_low-$axi_high
puts [format "North pins: clocks and resets over %.2f to %.2f um, AXI4-Lite over %.2f to %.2f um" \
    $gap_low $gap_high $axi_low $axi_high]

# Spread the scan pins
# Each chain's pin pair stands at the middle of its own slot of the south edge between the grid
# macros, clk_core chains from west to east in the order that their regions take, and the
# clk_cfg chain with scan_en in the middle.
set scan_low [expr {$core_llx + [macro_width $grid0] + 10}]
set scan_high [expr {$core_urx - [macro_width $grid1] - 10}]
set scan_slots {0 1 2 3 7 4 5 6}
set slot_width [expr {($scan_high - $scan_low) / [llength $scan_slots]}]
set pin_size {0.024 0.084}
foreach chain $scan_slots {
    set slot_middle [expr {$scan_low + ([lsearch $scan_slots $chain] + 0.5) * $slot_width}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$slot_middle - 1}] 0] \
        -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$slot_middle + 1}] 0] \
        -pin_size $pin_size -force_to_die_boundary
    if {$chain == 7} {
        place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$slot_middle + 3}] 0] \
            -pin_size $pin_size -force_to_die_boundary
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
