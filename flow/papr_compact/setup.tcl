# Vasteras-PAPR compact derivative settings

# Start from the released block
# Synthesis, libraries, cells, layers and repair are those of release 1.2, so the derivative's
# netlist equals the sram_shift ECO's. Only the outline, its floorplan and placement differ.
source [file join [file dirname [info script]] .. papr setup.tcl]

# Outline
# 169.344 x 105.840 um is 17,923 um2, 89.7% of the released 19,992 um2, at exactly 1.6:1. The
# core keeps the 2.16 um margin, so its corners stay on the row, site and M4 track grids. The
# synthesized cells and taps fill 66.2% of the core less the macros, which is this outline's
# start, and the floorplan check holds it to 66% within 2 points.
set die_area {0 0 169.344 105.840}
set core_area {2.160 2.160 167.184 103.680}
set utilization 0.66
set utilization_tolerance 0.02
set utilization_max 0.68

# Placement
# Outside the register file zone the global placer sees about 74.8% of its free sites taken, pin
# density allowance included, where the released block saw 65.2% under a density of 0.70 and
# routed with no overflow on 24.3% of its resources. The density keeps that margin of about five
# points. The zone is sized at 0.70, the density at which the released zone's cells were packed
# in its lower two thirds, so that it holds the cluster as densely as before without the empty top.
set place_density 0.80
set regfile_density 0.70

# Scan enable
# The constraints hold the scan flops' and unit gates' SE pins, not the port, so that the port's
# branch to the SRAM wrappers is timed and repaired.
set scan_enable_timed 1
set scan_enable_branch_buffer BUFx6f_ASAP7_75t_L
set scan_enable_tree_buffer BUFx12f_ASAP7_75t_L
