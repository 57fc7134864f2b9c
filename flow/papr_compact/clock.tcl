# Vasteras-PAPR compact clock tree

# Build the released block's trees
# The register file subtree, the SRAM clocks behind their gates ahead of the flops, the port
# register leaves and the match of the two trees are those of release 1.2. The tree builder
# places them for the compact floorplan itself.
source [file join [file dirname [info script]] .. papr clock.tcl]

# Utilization for repair after the tree
# The resizer counts the macros into its utilization of the core. The compact block reached 75.9%
# on that count after the tree and stopped its hold repair (RSZ-0025) at the released limit of
# 0.75, so it gets 0.85, which still stops repair at about 80% of the core less the macros.
set max_utilization 0.85
