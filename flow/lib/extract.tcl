# Extraction of the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_BLOCK) route.tcl]

# Extract in a session that saves nothing
# Extraction drops the router's patches from the database in memory, so the ECO reads the
# parasitics from this SPEF and never extracts before it routes.
flow_read_libraries
read_db [file join $build_dir 5_2_route.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
write_spef [file join $build_dir 5_2_route.spef]
puts "Saved 5_2_route.spef"
