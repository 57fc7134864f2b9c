# Vasteras-PAPR compact scan chains

# Stitch the released chains
source [file join [file dirname [info script]] .. papr scan.tcl]
