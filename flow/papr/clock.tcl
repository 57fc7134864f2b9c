# Vasteras-PAPR clock tree

# No stage sources this file yet. It holds the tree settings that the plan fixes, for the clock
# stage that follows placement.

# Tree cells and wires
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5

# Insertion delay targets
# The SRAM clock pins hang on the register tree about 50 ps ahead of the flops, which gives the
# SRAM read path that time and covers the macros' hold on their inputs.
set sram_clock_advance_ps 50
set clock_match_ps 20
