# Vasteras-PAPR clock tree

# Tree cells and wires
# The platform estimates clock wires at 51 ohm/um, where the M5 that carries the trunks has 19, so
# the tree is sized and timed with M5 wires.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5

# Register file subtree
# One buffer on clk_core drives every clock sink of the register file, so that the tree builder
# gives its flops and entry gates a subtree of their own and balances that subtree as one branch.
# The tree builder skips a net that already drives one of its own buffer sizes, so the root is a
# size outside the tree list. The subtree is the tree builder's clustered H-tree, balanced with the
# other branches by measured delay below, and not a zero-skew merge as in "Delay Minimization for
# Zero-Skew Routing" (Edahiro), sections 2 and 4.
set regfile_root_buffer BUFx10_ASAP7_75t_L

# Register tree root
# The register tree's root is fed from the gate tree within this tolerance of the arrival that the
# tree builder's delay chain gave it.
set register_tree_tolerance_ps 6

# Branch balance
# The tree builder balances gated branches against the free flops of their clock only coarsely.
# A branch whose registers arrive early by more than half a delay buffer at SS gets buffers in
# front of its gate, up to a few passes.
set branch_delay_buffer BUFx4f_ASAP7_75t_L
set branch_step_ps 16
set branch_passes 4

# SRAM clocks
# The tree builder would put the macros on a tree of their own. Their clock pins are detached
# before the tree is built, and each is then hung on the register tree, about 50 ps ahead of the
# flops at SS, through a tap buffer beside the tree net, the macro's clock gate and a buffer at
# the macro. At SS the lead covers the macros' 50 ps hold on their write inputs. At FF it is about
# 30 ps, and hold repair covers the rest. The read paths need none of it, since they keep about
# 550 ps of setup slack at SS (run r07).
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_advance_ps 50
set sram_clock_tolerance_ps 8

# Pin registers
# The registers that take an input pin directly get leaves of their own, hung this far ahead of
# their clock's mean at SS, which the hold of the input paths counts from. The lead also widens
# the spread of the clock, whose latest registers sit in the register file about 27 ps after the
# mean (run r09), so it is kept to what leaves the spread within 50 ps. Those that drive an
# output pin directly get leaves at the mean. The resets reach only synchronizers, and scan_en no
# register.
set port_register_lead_ps 14
set port_register_tolerance_ps 6
set port_leaf_buffer BUFx8_ASAP7_75t_L
set port_leaf_size 24
set port_register_skip {clk_core clk_cfg rst_core_n rst_cfg_n scan_en}

# Clock inverter
# Gates for falling-edge registers take the inverted clock from one inverter, sized here.
set clock_inverter_cell INVx4_ASAP7_75t_L

# Match of the two trees
# clk_cfg is timed as synchronous to clk_core, so its smaller tree gets buffers at its root until
# the mean insertion delays at SS lie within clock_match_ps.
set clock_match_buffer BUFx12f_ASAP7_75t_L
set clock_match_ps 20

# Repair after the tree
# Setup is repaired with a margin for global-route parasitics, which read about 50 ps worse than
# placement estimates on the worst paths. Hold is repaired with a smaller margin for the same.
set tree_setup_margin_ps 50
set hold_margin_ps 10

# Repair at global route
# Global-route parasitics stand close to the routed ones, so hold keeps only a small margin there.
# Setup is repaired up to a margin at global route, because the repair after the tree sees
# placement parasitics, which read about 50 ps better on the worst paths. Without it the block
# reached global route with 32 endpoints under 25 ps and SLVT on 0.03% of its cells (run r10).
set route_hold_margin_ps 5
set route_setup_margin_ps 30
