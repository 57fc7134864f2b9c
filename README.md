# Vasteras-PAPR

Vasteras-PAPR is a tone-reservation peak-to-average power reducer for one
256-tone OFDM carrier. It takes a symbol of 256 frequency-domain tones from
the symbol mapper, runs up to four iterations of clipping and projection on
a 1,024-point oversampled time grid, and passes the corrected tones to the
transmit IFFT. It is a flat hard macro on ASAP7 at 1.0 GHz (clk_core, SS)
with six SRAM macros and a 16-entry, eight-port register file built from
standard cells.

![Cells by unit after routing, run r12](runs/r12_units_routed.png)

The picture shows the routed standard cells of run r12 coloured by unit,
which the release run r13 repeats exactly: the two time-grid SRAMs on the
west and east edges, the input and correction SRAMs along the north edge,
and the register file in the middle of the band, with the lanes south and
west of it and the clipper east.

## Targets

Figures come from run r13, a `make signoff` at commit `64b66f6` from an
empty build folder in a clone beside the project, with the hand-off views
built at commit `214b8d4` (only the flat SDC files change between the two),
unless the row names another run. Release 1.1 (tag `v1.1`) carries this
database. A checkout made for review carries no tags, so each release is
named by its commit as well, in the release table of `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output against the reference model | bit-exact | bit-exact in all 12 bench runs, on RTL, synthesized and final netlists | sign-off bench, gatesim |
| Cycles a symbol, ITERATIONS = 4 | 26,000 | 25,545 | bench `workload` |
| Throughput at REGFILE_DEPTH 16, 32, 48 | equal | 25,545 at each | `tests/latency/run.sh` |
| Butterfly, clip, projection pass latency | 12, 18, 18 | 11 (12 from word A to B'), 14, 15 | `tests/latency/run.sh` |
| clk_core and clk_cfg setup at SS, every mode | 0 | +35.6 ps, TNS 0 | sign-off slack |
| Hold at FF and SS, every mode | 0 | +6.0 ps at FF, +22.2 ps at SS | sign-off slack |
| Register file ports, setup SS and hold FF | 0 | worst hold +6.1 ps at FF; setup +135.5 ps or more | `scripts/regfile_ports.sh` |
| Insertion match of the two trees | about 20 ps | 5.4 ps at SS | `scripts/clock_report.sh` |
| SRAM clock lead, behind the SRAM clock gates | about 50 ps | 49.6 ps or more at SS, 28.3 ps or more at FF | `scripts/clock_report.sh` |
| Port registers from their clock's mean | 30 ps | 27.3 ps | sign-off clocks |
| Clock pin slew at TT | 60 ps | 33.9 ps | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits | pass | sign-off electrical |
| Static IR drop per rail, bumps 50 um apart | 3% | 1.70% VDD, 2.35% VSS with 16 um bump pads (estimate: rests on the SRAM power) | sign-off ir |
| Power on the workload | | 33.9 mW, an estimate: 16.7 mW of it is SRAM power (5.9 mW from the fakeram views at each macro's duty and 10.8 mW from the limits' full-rate estimates) | sign-off power |
| DRC, LVS, routing | clean | 0 router markers, DRC clean (44 of 216 windows; stock markers not judged), LVS clean (SRAMs as black boxes) | sign-off |
| Outline | 1.6:1, at most 19,992 um2 | 178.848 x 111.780 um (1.600), 19,992 um2, core 174.53 x 107.46 um | sign-off goals |
| Standard-cell utilization (core less macros) | 56% at the start | 57.1% at the floorplan, 60.0% after global route | `scripts/check_floorplan.py` |
| Placed standard cells | about 50,000, corrected to about 68,000 | 66,519 | sign-off, `doc/specification.rst` "Size" |
| Hold buffers | | 1,189, of which 278 on scan paths | `scripts/hold_classes.py` |
| SLVT share | 35% of cells | 15 of 66,519 | `scripts/vt_mix.py` |
| Scan chains | 8, one clock each, clk_cfg on chain 7 | 8 chains of 752 to 799 flops, ordered by clock leaf; shift test passes on the final netlist | `tests/scan/run.sh` |
| Reset registers and control outputs after each reset | known, at the RTL reset value | 46 of 46 checks | `tests/reset/run.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 99.85% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Signal layers M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, supply pins on M9 | sign-off routing |
| Hand-off views | built and checked | every view check passed; see `runs/r13_release.rst` | `make views` |

## Release 1.1

Release 1.1 recovers setup margin, SRAM clock power and hold buffers at the
frozen outline, with the function, the ports, the clocks and every limit of
1.0. The grid-select register has seven copies, each SRAM clock passes a
gate opened by the macro's own chip enable, the configuration copies on
clk_core capture on the falling edge, and the clock stage and the floorplan
changed as `runs/r09_candidate.rst` to `runs/r13_release.rst` record.
Each figure is from r13, against release 1.0 (r08).

| Figure | 1.0 (r08) | 1.1 target | 1.1 (r13) |
|---|---|---|---|
| Setup at SS, func | +9.6 ps | at least +25 ps | +35.6 ps, met |
| clk_core spread at SS | 64.9 ps | at most 50 ps, means within 20 ps | 58.7 ps, missed; means 5.4 ps apart, met |
| Power on the workload (estimate) | 44.3 mW | at most 36.0 mW, tables by SRAM instance and by group | 33.9 mW, met |
| Hold buffers | 3,753 | at most 1,500 | 1,189, met |
| configuration copies, input ports | 2,430, 678 | at most 300, 350 | 0 met, 474 missed |
| Placed cells | 67,726 | fewer | 66,519, met |
| ECO route | 3,659 s, two sessions | one session, 30 minutes | 1,891 s, two sessions, missed |

Three targets stay open, with their best figure above and their cause
below. Every locked limit passes, so the release went on with them. The
spread had three changes to its cause (pin-register leaves and branch
balance in 06cb2c1, the inverter target and no register-file delay buffer
in bbf22ef), the input ports two (their own leaves in 06cb2c1, a lead of
14 ps in place of 18 ps in a299c65), and the ECO route one (repair cells
kept in their region and the clock rules relaxed on M1 and M2 in 06cb2c1),
so the input ports and the ECO route fall short of three attempts.

- The clk_core spread is set by the 614 falling-edge copies. Their clock
  inverter is hung at the mean with placement estimates, and at global
  route those registers read 20 to 45 ps later than the rising registers.
  The earliest are the input pin registers, hung 14 ps ahead of the mean.
- The input-port hold class is set by the 5% derates on the whole insertion
  delay, for which the budget's reference register gets no common-path
  credit, with the 8 ps hold uncertainty, against a pin-register lead that
  the clocks check caps at 30 ps from the mean.
- The first ECO route session stops on DRT-1231 at
  `u_cfg.applied_set[173]`'s SE pin, 39 um from every changed cell and
  rerouted net, in the router's sweep of the whole die. It follows the
  routed database (r10, r12 and r13, not r11), and its cause inside the
  router was not found. The second session routes clean in 17 minutes.

## Status

Run r13 gave SIGNOFF PASS in both modes at SS, TT and FF (29 checks), all
eight own checks passed, `make views` checked every view, and `signoff run
--release` passed on its database with `signoff/pending` empty. Runs r09 to
r12 failed for causes that later commits removed: the scan chain heads, the
static drop on one rail, and one clock pin 0.7 ps over the slew limit at TT,
which the ECO stage now moves to a nearer leaf.

The RTL is frozen, with the outline above, which `doc/specification.rst`
records. From there an RTL change needs a reason from a report, a review or
a failing test, named in its commit message; the 1.1 changes name theirs.

The surviving control mutant (`u_sequencer.input_enable` stuck at 1) only
adds reads of an SRAM that the sequencer owns, whose data no output uses.
A probe that hashed every output in every cycle of all twelve runs found it
identical to the unmutated design, so no test can catch it.

The model tests show the peak-power reduction of R1 (0.41 dB with the
reserved tones alone, 1.80 dB with data-tone spill) within 0.1 dB of a
floating-point reference. The per-tone corrections are coarser than the
reference, because scaling the forward output by 2^(10 - s) restores the
size of the noise transform but not its resolution, and STEP below 2.0
limits what 16 reserved tones can take in one iteration.

Known weaknesses: the throughput margin is 1.75%; the SRAMs are clocked,
and can be written, in every scan shift cycle, because shift opens every
SRAM clock gate (review row V5); the IR figure rests on the bump pad
assumption stated in `doc/integration.rst`; the far clock leaf that the
ECO stage mends comes from the tree builder, whose cause was not found.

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

`make signoff` takes about two hours on eight threads (detailed route
about 55 minutes, the ECO's route about 30 minutes, the sign-off command
about 7 minutes; run r13). Its own checks, after the command, are the scan shift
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
