# Vasteras-PAPR

Vasteras-PAPR is a tone-reservation peak-to-average power reducer for one
256-tone OFDM carrier. It takes a symbol of 256 frequency-domain tones from
the symbol mapper, runs up to four iterations of clipping and projection on
a 1,024-point oversampled time grid, and passes the corrected tones to the
transmit IFFT. It is a flat hard macro on ASAP7 at 1.0 GHz (clk_core, SS)
with six SRAM macros and a 16-entry, eight-port register file built from
standard cells.

![Cells by unit, run r08 after routing](runs/r08_units_routed.png)

The picture shows the routed standard cells of run r08 coloured by unit:
the two time-grid SRAMs on the west and east edges, the input and
correction SRAMs along the north edge, and the register file in the middle
of the band, with the lanes south and west of it and the clipper east.

## Targets

Figures come from run r08, a `make signoff` from a clean checkout with the
stages to the detailed route at commit 851fe93 and the ECO, final views and
sign-off at commit 36de86e (RTL of commit 7fcef94), unless the row names
another run. Release 1.0 (tag `v1.0`, commit `901acf0`) carries these
figures, and release 1.0.1 (tag `v1.0.1`, the commit after `901acf0` that changes documents only) carries
the same database with corrected documents. A checkout made for review
carries no tags, so each release is named by its commit as well, here and
in the release table of `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output against the reference model | bit-exact | bit-exact in all 12 bench runs, on RTL, synthesized and final netlists | sign-off bench, gatesim |
| Cycles a symbol, ITERATIONS = 4 | 26,000 | 25,545 | bench `workload` |
| Throughput at REGFILE_DEPTH 16, 32, 48 | equal | 25,545 at each | `tests/latency/run.sh` |
| Butterfly, clip, projection pass latency | 12, 18, 18 | 11 (12 from word A to B'), 14, 15 | `tests/latency/run.sh` |
| clk_core and clk_cfg setup at SS, every mode | 0 | +9.6 ps, TNS 0 | sign-off slack |
| Hold at FF and SS, every mode | 0 | +6.0 ps at FF, +18.6 ps at SS | sign-off slack |
| Register file ports, setup SS and hold FF | 0 | worst hold +6.4 ps at FF; setup +227.6 ps or more | `scripts/regfile_ports.sh` |
| Insertion match of the two trees | about 20 ps | 18.2 ps at SS | `scripts/clock_report.sh` |
| SRAM clock lead on the register tree | about 50 ps | 45.6 ps or more at SS, 25.3 ps or more at FF | `scripts/clock_report.sh` |
| Port registers from their clock's mean | 30 ps | 14.3 ps | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits | pass | sign-off electrical |
| Static IR drop per rail, bumps 50 um apart | 3% | 2.05% VDD, 2.65% VSS with 16 um bump pads (estimate: rests on the SRAM power) | sign-off ir |
| Power on the workload | | 44.3 mW, an estimate: 28.0 mW of it is SRAM power (17.2 mW from the fakeram views and 10.8 mW from the limits' estimates) | sign-off power |
| DRC, LVS, routing | clean | 0 router markers, DRC clean (44 of 216 windows; stock markers not judged), LVS clean (SRAMs as black boxes) | sign-off |
| Outline | 1.6:1, at most 19,992 um2 | 178.848 x 111.780 um (1.600), 19,992 um2, core 174.53 x 107.46 um | sign-off goals |
| Standard-cell utilization (core less macros) | 56% at the start | 55.9% at the floorplan, 59.8% after global route | `scripts/check_floorplan.py` |
| Placed standard cells | about 50,000, corrected to about 68,000 | 67,726 | sign-off, `doc/specification.rst` "Size" |
| Hold buffers | | 3,753, of which 324 on scan paths (r07: 5,579 and 2,890) | `scripts/hold_classes.py` |
| SLVT share | 35% of cells | 38 of 67,726 | `scripts/vt_mix.py` |
| Scan chains | 8, one clock each, clk_cfg on chain 7 | 8 chains of 729 to 752 flops, ordered by clock leaf; shift test passes on the final netlist | `tests/scan/run.sh` |
| Reset registers and control outputs after each reset | known, at the RTL reset value | 46 of 46 checks, 1,635 reset flops (1,228 behind clock gates); fails with every gate enable tied low | `tests/reset/run.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 99.85% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| Signal layers M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, supply pins on M9 | sign-off routing |
| Hand-off views | built and checked | see `runs/r08_release.rst` | `make views` |

## Release 1.1 work

The release 1.1 changes (grid-select copies, SRAM clock gates, falling-edge
configuration copies, the clock stage of commit bbf22ef and rows kept clear
of the macros) are on main. Their run r12, a `make signoff` at commit
`9c45ec3` from an empty build folder, gave SIGNOFF FAIL on one item: the
clock slew at `u_sequencer.grid1_write`'s clock pin is 60.7 ps at TT
against 60 ps, 1 of 6,231 pins (`signoff/pending`). Release 1.1 is
therefore not tagged, and the released database stays r08 (1.0.1). The
figures below are r12's, from `runs/r12_candidate.rst`.

| Figure | 1.0 (r08) | 1.1 target | r12 |
|---|---|---|---|
| Setup at SS, func | +9.6 ps | at least +25 ps | +35.6 ps, met |
| clk_core spread at SS | 64.9 ps | at most 50 ps, means within 20 ps | 58.7 ps, missed (the falling-edge copies arrive late); means 5.4 ps apart |
| Power on the workload (estimate) | 44.3 mW | at most 36.0 mW | 33.9 mW, met |
| Hold buffers | 3,753 | at most 1,500 | 1,189, met |
| configuration copies, input ports | 2,430, 678 | at most 300, 350 | 0 met, 474 missed |
| Placed cells | 67,726 | fewer | 66,519, met |
| ECO route | 3,659 s, two sessions | one session, 30 minutes | 2,018 s, two sessions, missed (DRT-1231 on an untouched pin, cause open) |

The input-port class is set by the 5% derates on the whole insertion
delay, which the budget's reference pin gets no common-path credit for,
with the 8 ps hold uncertainty, against a pin-register lead that the
clocks check caps at 30 ps from the mean (`runs/r09_candidate.rst`,
`runs/r12_candidate.rst`). Runs r09 to r11 failed for causes that later
commits removed (scan chain heads, static drop on one rail).

## Status

Run r08 built every stage from a clean checkout to GDS and gave SIGNOFF
PASS in both modes at SS, TT and FF (28 checks), with all eight own checks
passing (`runs/r08_hold.rst`). It is the first run of the current flow: the
outline comes from fixed coordinates, the register tree hangs on the gate
tree (14.9 ps of common-path credit), and the scan chains are ordered by
clock leaf after the tree, which took the hold buffers from 5,579 (run r07)
to 3,753. Its ECO route stopped twice with DRT-1231 before the route moved
into sessions of its own, so the flow commits moved during the run; no
stage before the ECO ran again. `signoff/pending` is empty.

Open and left as planned: the configuration copies (2,430 hold buffers)
and the input ports (678), which carry the 50 ps of pin skew and a minimum
input delay of 0. The clk_core tree's spread at SS grew from 44.8 ps in
r07 to 64.6 ps, because the register file subtree was delayed one buffer
too far, which costs setup margin (+9.6 ps against +16.9 ps in r07).

The RTL is frozen at commit 7fcef94, with the outline above, which
`doc/specification.rst` records. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

The two surviving control mutants (`u_sequencer.input_enable` and a term
of `u_sequencer.correction_read` stuck at 1) only add reads of an SRAM that
the sequencer owns, whose data no output uses. A probe that hashed every
output in every cycle of all twelve runs found both identical to the
unmutated design, so no test can catch them.

The model tests show the peak-power reduction of R1 (0.41 dB with the
reserved tones alone, 1.80 dB with data-tone spill) within 0.1 dB of a
floating-point reference. The per-tone corrections are coarser than the
reference, because scaling the forward output by 2^(10 - s) restores the
size of the noise transform but not its resolution, and STEP below 2.0
limits what 16 reserved tones can take in one iteration.

Known weaknesses: the throughput margin is 1.75%; the insertion match of
the two trees is 18.2 ps against about 20; the IR figure rests on the bump
pad assumption stated in `doc/integration.rst`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, and the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs:

    make test

It runs the model tests, the unit benches, `signoff run signoff/papr.toml
--only lock,design,bench,coverage,mutants`, the pass-latency script, the flow
through placement with its constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan and scan
target check with its own failing cases. The flow steps run beside the RTL
tests; a fresh clone with an empty HOME took 847 s (about 14 minutes)
while a routing run shared the machine.

    make synth                  # synthesis with scan flops, build/papr/1_synth.v
    make place                  # floorplan, power grid, placement and repair
    make place REGFILE_DEPTH=32 # another depth (16 to 48, a multiple of 8)
    make gds                    # scan, clock trees, routes, ECO, build/papr/6_final.gds
    make signoff                # every stage to GDS, the sign-off command and the own checks
    make units                  # pictures by unit, cell table and hold buffers by class
    make views                  # hand-off views in build/papr/views/

`make signoff` takes about three hours on eight threads (detailed route
about an hour, the ECO's route about 40 minutes, the sign-off command
about 10 minutes). Its own checks, after the command, are the scan shift
and four-state reset simulations of the final netlist, the floorplan
check, the Vt mix, the clock report, the register-file port table and the
pass latencies; `build/papr/reports/signoff_summary.txt` lists them.

Every stage saves a database in `build/papr/` and reruns only when the
content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model, table generator, model tests |
| `tb/` | sign-off testbench and simulation models of the SRAMs and clock gate |
| `tests/` | cases written by `tests/gen_cases.py`, unit benches, latency script |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Tcl flow library and the block's setup, floorplan, grid and clock files |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
