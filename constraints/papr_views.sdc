# Vasteras-PAPR functional mode for the timing models

# Read the functional constraints without input drivers
# write_timing_model counts the driving cell of clk_core into every arc that it writes, and OpenSTA
# has no command that removes a driving cell, so set_driving_cell does nothing while the functional
# constraints are read here. Clocks, budgets, loads and exceptions stay exactly as in func mode.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] papr_func.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
