# Vasteras-PAPR block settings

set design papr

# Libraries
# LVT is the base flavour and gives flops and clock buffers. SLVT is loaded for repair only.
set vt_base L
set vt_fast SL
set corner SS
set macro_masters {fakeram_256x128 fakeram7_128x64}

# Cells never used
# DFFHQx4 and the asynchronous flops have no scan twin, and the platform bars the xp and x1p sizes.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Synthesis
set clock_period_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set scan_enable_port scan_en
set regfile_module papr_regfile
set regfile_instance u_regfile
set regfile_cells regfile_cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The outline was fixed at RTL freeze (commit 7fcef94), sized then for 56% utilization at 1.6:1.
# The synthesized cells and taps must still fit inside it at no more than utilization_max. A core
# margin of 2.16 um puts the core corners on the row, site and M4 track grids, so that the macros
# flush with them sit on track.
set die_area {0 0 178.848 111.780}
set core_area {2.160 2.160 176.688 109.620}
set utilization 0.56
set utilization_max 0.58
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 1.0
set row_min_width 14.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set routing_adjustment 0.25

# Placement
set place_density 0.70
set regfile_pattern u_regfile.*
set regfile_density 0.50
set regfile_zone_aspect 2.5

# Repair
set slvt_share_max 0.35
set setup_margin_ps 0
set max_utilization 0.75
