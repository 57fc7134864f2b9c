# Vasteras-PAPR sign-off configuration, SRAMs held still in scan shift
include = "signoff/papr.limits.toml"
name = "papr-sram_shift"
design = "build/papr/sram_shift/src/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/papr/sram_shift/1_synth.v"
odb = "build/papr/7_sram_shift.odb"
gds = "build/papr/7_sram_shift.gds"

[[mode]]
name = "func"
sdc = ["build/papr/sram_shift/src/constraints/papr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/papr/sram_shift/src/constraints/papr_shift.sdc"]

# Tester budget for the functional ports while the chains shift
[[timing.port]]
name = ["in_*", "out_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Chain ends and scan enable in functional mode
# Scan flops still check SI, and scan_en reaches the SRAM wrappers' chip enables and clock gates.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram_256x128"
model = ["build/papr/sram_shift/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/papr/sram_shift/src/tb/models/fakeram7_128x64.v"]

# Unit clock gates after reset
# Reads the gates' enables inside the design, since no port shows a unit gate opened with no pass running.
[[extra_bench]]
top = "unit_gates_tb"
files = ["tests/unit/control/unit_gates_tb.sv"]
plusargs = ["+test=unit_gates"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin with SI on its own QN, and placement stitches the chains, so the synthesized netlist and the layout differ on every SI pin; the RTL ties scan_out low and leaves scan_in unread; scan_en low is functional operation"

[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface description states"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored, as the interface description states"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop synchronizer, and every flop behind it resets synchronously"

# The 1.1 final database, kept but for the patch
# The patch's cells take the place of fill, which the placement item does not count, so no name
# is listed under except. The run record lists the fill cells taken out.
[frozen]
start = "build/papr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]

# Supply entry at assumed chip bumps, about 50 um apart for each rail
# Written by scripts/power_sources.py from the power grid database, which puts each site on an M9 strap of its rail
# and feeds the strap at points every 4 um under a bump pad of 16 um.
[power]
sources.VDD = [["M9", 34.76, 2.151], ["M9", 34.76, 5.89], ["M9", 34.76, 9.89], ["M9", 34.76, 13.89], ["M9", 82.76, 2.151], ["M9", 82.76, 5.89], ["M9", 82.76, 9.89], ["M9", 82.76, 13.89], ["M9", 130.76, 2.151], ["M9", 130.76, 5.89], ["M9", 130.76, 9.89], ["M9", 130.76, 13.89], ["M9", 34.76, 47.89], ["M9", 34.76, 51.89], ["M9", 34.76, 55.89], ["M9", 34.76, 59.89], ["M9", 34.76, 63.89], ["M9", 82.76, 47.89], ["M9", 82.76, 51.89], ["M9", 82.76, 55.89], ["M9", 82.76, 59.89], ["M9", 82.76, 63.89], ["M9", 130.76, 47.89], ["M9", 130.76, 51.89], ["M9", 130.76, 55.89], ["M9", 130.76, 59.89], ["M9", 130.76, 63.89], ["M9", 34.76, 97.89], ["M9", 34.76, 101.89], ["M9", 34.76, 105.89], ["M9", 34.76, 109.629], ["M9", 82.76, 97.89], ["M9", 82.76, 101.89], ["M9", 82.76, 105.89], ["M9", 82.76, 109.629], ["M9", 130.76, 97.89], ["M9", 130.76, 101.89], ["M9", 130.76, 105.89], ["M9", 130.76, 109.629]]
sources.VSS = [["M9", 56.16, 2.151], ["M9", 56.16, 5.89], ["M9", 56.16, 9.89], ["M9", 56.16, 13.89], ["M9", 104.16, 2.151], ["M9", 104.16, 5.89], ["M9", 104.16, 9.89], ["M9", 104.16, 13.89], ["M9", 152.16, 2.151], ["M9", 152.16, 5.89], ["M9", 152.16, 9.89], ["M9", 152.16, 13.89], ["M9", 56.16, 47.89], ["M9", 56.16, 51.89], ["M9", 56.16, 55.89], ["M9", 56.16, 59.89], ["M9", 56.16, 63.89], ["M9", 104.16, 47.89], ["M9", 104.16, 51.89], ["M9", 104.16, 55.89], ["M9", 104.16, 59.89], ["M9", 104.16, 63.89], ["M9", 152.16, 47.89], ["M9", 152.16, 51.89], ["M9", 152.16, 55.89], ["M9", 152.16, 59.89], ["M9", 152.16, 63.89], ["M9", 56.16, 97.89], ["M9", 56.16, 101.89], ["M9", 56.16, 105.89], ["M9", 56.16, 109.629], ["M9", 104.16, 97.89], ["M9", 104.16, 101.89], ["M9", 104.16, 105.89], ["M9", 104.16, 109.629], ["M9", 152.16, 97.89], ["M9", 152.16, 101.89], ["M9", 152.16, 105.89], ["M9", 152.16, 109.629]]
