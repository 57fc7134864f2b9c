# Vasteras-PAPR ECO on the routed database

# Margins
# The flow's extraction reads within a few ps of sign-off's, so the ECO repairs to small margins.
# Hold keeps the 4 to 6 ps that a block loses inside a flat top.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 6
set eco_max_utilization 0.75

# Slew
# A margin of 5% keeps the nets that the ECO reroutes under FF's limit of 320 ps.
set eco_slew_margin_pct 5

# Clock rules relaxed for the route
# On M1 the clock nets have only tapered pin vias, and on M2 about 30 um of untapered wire
# besides, which new ECO wires may pass at default spacing.
set eco_relaxed_layers {M1 M2}

# Clock pins on far leaves
# The clocks check holds every clock pin to 60 ps of slew at TT, and SS is never faster, so a pin
# over this at SS moves to a nearer leaf of its own tree. In run r12 the tree builder hung one
# register on a leaf 89 um away, whose pin then read 60.7 ps at TT.
set eco_clock_slew_ps 50
