# Vasteras-PAPR

Vasteras-PAPR is a tone-reservation peak-to-average power reducer for one
256-tone OFDM carrier. It takes a symbol of 256 frequency-domain tones from
the symbol mapper, runs up to four iterations of clipping and projection on
a 1,024-point oversampled time grid, and passes the corrected tones to the
transmit IFFT. It is a flat hard macro on ASAP7 at 1.0 GHz (clk_core, SS)
with six SRAM macros and a 16-entry, eight-port register file built from
standard cells.

![Routed layout of run r06](runs/r06_layout.png)

The picture shows run r06 after routing (M2 to M7): the two time-grid SRAMs
on the west and east edges, the input and correction SRAMs along the north
edge, and the standard-cell band between them.

## Targets

Figures come from run r06, a `make signoff` in a clean checkout at commit
e62330a (RTL of commit 7fcef94), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output against the reference model | bit-exact | bit-exact in all 12 bench runs, on RTL, synthesized and final netlists | sign-off bench, gatesim |
| Cycles a symbol, ITERATIONS = 4 | 26,000 | 25,545 | bench `workload` |
| Throughput at REGFILE_DEPTH 16, 32, 48 | equal | 25,545 at each | `tests/latency/run.sh` |
| Butterfly, clip, projection pass latency | 12, 18, 18 | 11 (12 from word A to B'), 14, 15 | `tests/latency/run.sh` |
| clk_core and clk_cfg setup at SS, every mode | 0 | +16.9 ps, TNS 0 | sign-off slack, r06 |
| Hold at FF and SS, every mode | 0 | +5.3 ps at FF, +16.2 ps at SS | sign-off slack, r06 |
| Register file ports, setup SS and hold FF | 0 | worst +14.5 ps (hold FF); setup +195.7 ps or more | `scripts/regfile_ports.sh`, r06 |
| Insertion match of the two trees | about 20 ps | 18.4 ps at SS | `scripts/clock_report.sh`, r06 |
| SRAM clock lead on the register tree | about 50 ps | 41.7 ps or more at SS, 23.3 ps or more at FF | `scripts/clock_report.sh`, r06 |
| Port registers from their clock's mean | 30 ps | 19.8 ps | sign-off clocks, r06 |
| Slew, capacitance, port buffers | Liberty's limits | pass; the first ECO left 18 pins of one net at 333.7 ps against 320 at FF, which the ECO's slew repair fixed | sign-off electrical, r06 |
| Static IR drop per rail, bumps 50 um apart | 3% | 2.03% VDD, 2.65% VSS with 16 um bump pads; 3.66% VSS with point bumps | sign-off ir, r06 |
| Power on the workload (SRAMs estimated) | | 44.4 mW, of which 28.0 mW SRAM estimates | sign-off power, r06 |
| DRC, LVS, routing | clean | 0 router markers, DRC clean (44 of 216 windows; stock markers not judged), LVS clean | sign-off, r06 |
| Outline | 1.6:1 | 178.85 x 111.78 um (1.600), core 174.53 x 107.46 um | r06 |
| Standard-cell utilization (core less macros) | 56% at the start | 55.9% at the floorplan, 60.7% after global route | `scripts/check_floorplan.py` |
| Placed standard cells | about 50,000 | 69,478 routed (miss, see below) | r06 |
| SLVT share | 35% of cells | 3 of 69,478 | `scripts/vt_mix.py`, r06 |
| Scan chains | 8, one clock each, clk_cfg on chain 7 | 8 chains of 738 to 752 flops, shift test passes on the final netlist | `tests/scan/run.sh` |
| Control outputs after each reset | known | 38 of 38 checks pass | `tests/reset/run.sh`, r06 |
| Coverage | 90% lines and branches | 99.9% lines, 99.85% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off mutants |
| Signal layers M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7 (M7 1,077 um), supply pins on M9 | sign-off routing |

## Status

Run r06 built every stage from a clean checkout to GDS and ran the full
sign-off in both modes at SS, TT and FF: SIGNOFF PASS, 28 checks passed,
and all eight of the project's own checks passed. A first sign-off of the
same run had failed electrical (one net's slew at FF) and ir (VSS at 3.66%
with each bump as one point on M9); the ECO stage now repairs slew at both
corners, and each assumed bump feeds its strap across a 16 um pad. The
design is 39% over the cell goal, which stays in `signoff/pending`: the
clipper and the two butterfly lanes must run at the rates that a
26,000-cycle symbol needs, and about 5,580 hold buffers sit on the SRAM
inputs, the configuration copies and the scan paths (see `runs/`).

The RTL is frozen at commit 7fcef94, with the outline above (die 178.848 x
111.780 um, core 18,755 um2), which `doc/specification.rst` records. From
here an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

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
the two trees is 18.4 ps against about 20; the four-state reset simulation
judges only the control outputs and also passes with every clock-gate
enable tied low, so the gated flops rest on the gate-level runs; the IR
figure rests on the bump pad assumption stated in `doc/integration.rst`.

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
target check with its own failing case.

    make synth                  # synthesis with scan flops, build/papr/1_synth.v
    make place                  # floorplan, power grid, placement and repair
    make place REGFILE_DEPTH=32 # another depth (16 to 48, a multiple of 8)
    make gds                    # scan, clock trees, routes, ECO, build/papr/6_final.gds
    make signoff                # every stage to GDS, the sign-off command and the own checks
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
