# Vasteras-PAPR compact routing and final views

# Fill and extract as the released block
source [file join [file dirname [info script]] .. papr route.tcl]
