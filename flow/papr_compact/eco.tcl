# Vasteras-PAPR compact ECO on the routed database

# Repair to the released block's margins
source [file join [file dirname [info script]] .. papr eco.tcl]

# Utilization for the ECO's repair
# The resizer counts the macros, as in the repair after the tree.
set eco_max_utilization 0.85
