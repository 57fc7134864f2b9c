# Global placement stage

source [file join [file dirname [info script]] common.tcl]

flow_load 2_2_pdn

# Place for timing and routability
global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

estimate_parasitics -placement
flow_report_timing "Global placement"
flow_save 3_1_gplace
