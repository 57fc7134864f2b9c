# Vasteras-PAPR compact derivative sign-off configuration
include = "signoff/papr_compact.limits.toml"
name = "papr_compact"
design = "build/papr_compact/sram_shift/src/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/papr_compact/1_synth.v"
odb = "build/papr_compact/6_final.odb"
gds = "build/papr_compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/papr_compact/sram_shift/src/constraints/papr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/papr_compact/sram_shift/src/constraints/papr_shift.sdc"]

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
model = ["build/papr_compact/sram_shift/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/papr_compact/sram_shift/src/tb/models/fakeram7_128x64.v"]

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

# Supply entry at assumed chip bumps, about 50 um apart for each rail
# Written by scripts/power_sources.py from build/papr_compact/2_2_pdn.odb, which puts each site on an
# M9 strap of its rail and feeds the strap at points every 4 um under a bump pad of 16 um.
[power]
sources.VDD = [["M9", 34.76, 2.151], ["M9", 34.76, 2.92], ["M9", 34.76, 6.92], ["M9", 34.76, 10.92], ["M9", 82.76, 2.151], ["M9", 82.76, 2.92], ["M9", 82.76, 6.92], ["M9", 82.76, 10.92], ["M9", 130.76, 2.151], ["M9", 130.76, 2.92], ["M9", 130.76, 6.92], ["M9", 130.76, 10.92], ["M9", 34.76, 44.92], ["M9", 34.76, 48.92], ["M9", 34.76, 52.92], ["M9", 34.76, 56.92], ["M9", 34.76, 60.92], ["M9", 82.76, 44.92], ["M9", 82.76, 48.92], ["M9", 82.76, 52.92], ["M9", 82.76, 56.92], ["M9", 82.76, 60.92], ["M9", 130.76, 44.92], ["M9", 130.76, 48.92], ["M9", 130.76, 52.92], ["M9", 130.76, 56.92], ["M9", 130.76, 60.92], ["M9", 34.76, 94.92], ["M9", 34.76, 98.92], ["M9", 34.76, 102.92], ["M9", 34.76, 103.689], ["M9", 82.76, 94.92], ["M9", 82.76, 98.92], ["M9", 82.76, 102.92], ["M9", 82.76, 103.689], ["M9", 130.76, 94.92], ["M9", 130.76, 98.92], ["M9", 130.76, 102.92], ["M9", 130.76, 103.689]]
sources.VSS = [["M9", 56.16, 2.151], ["M9", 56.16, 2.92], ["M9", 56.16, 6.92], ["M9", 56.16, 10.92], ["M9", 104.16, 2.151], ["M9", 104.16, 2.92], ["M9", 104.16, 6.92], ["M9", 104.16, 10.92], ["M9", 152.16, 2.151], ["M9", 152.16, 2.92], ["M9", 152.16, 6.92], ["M9", 152.16, 10.92], ["M9", 56.16, 44.92], ["M9", 56.16, 48.92], ["M9", 56.16, 52.92], ["M9", 56.16, 56.92], ["M9", 56.16, 60.92], ["M9", 104.16, 44.92], ["M9", 104.16, 48.92], ["M9", 104.16, 52.92], ["M9", 104.16, 56.92], ["M9", 104.16, 60.92], ["M9", 152.16, 44.92], ["M9", 152.16, 48.92], ["M9", 152.16, 52.92], ["M9", 152.16, 56.92], ["M9", 152.16, 60.92], ["M9", 56.16, 94.92], ["M9", 56.16, 98.92], ["M9", 56.16, 102.92], ["M9", 56.16, 103.689], ["M9", 104.16, 94.92], ["M9", 104.16, 98.92], ["M9", 104.16, 102.92], ["M9", 104.16, 103.689], ["M9", 152.16, 94.92], ["M9", 152.16, 98.92], ["M9", 152.16, 102.92], ["M9", 152.16, 103.689]]
