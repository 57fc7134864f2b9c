# Vasteras-PAPR compact power grid

# Draw the released grid
# Every layer keeps its straps, width, pitch and offset, and pdngen lays them over the compact
# core. The M9 straps still put one strap of each rail every 24 um.
source [file join [file dirname [info script]] .. papr pdn.tcl]
