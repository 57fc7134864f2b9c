# Detailed placement stage

source [file join [file dirname [info script]] common.tcl]

flow_load 3_2_repair

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $report_dir dplace_check.rpt]

estimate_parasitics -placement
flow_report_timing "Detailed placement"
flow_save 3_3_dplace
