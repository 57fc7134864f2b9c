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

# Register file entry gates
# In the compact zone the tree builder clocked the entries 26 ps ahead of the read registers at SS
# (run r17), and hold repair then put 886 buffers on the read paths against 327 in the released
# block. The entry gates are balanced against the read registers like any other branch.
set regfile_gate_balance 1

# Legalization ahead of the balance
# Legalizing the finished tree in the dense zone moved its buffers by up to 23.6 um and made the
# read registers 33 ps later at SS and the entries 12 ps later, after the balance had set them
# 3 ps apart (run r18). The trees are legalized before they are measured.
set tree_legalize_first 1
