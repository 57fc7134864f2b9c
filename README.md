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

## Compact derivative (release 1.3, in development)

`papr_compact` is release 1.2's RTL in an outline of 169.344 x 105.840 um
(17,923 um2, 90% of 1.2) at 1.6:1, built by `make compact` in
`build/papr_compact` and signed off under `signoff/papr_compact.toml`. It
is not signed off yet. Its development build r19 at commit 5720ab6
(`runs/r19_compact.rst`) routed clean and passed every check of the
sign-off command except the run record, which only the release run writes,
and the nine own checks: setup +27.9 ps at SS, hold +6.1 ps at FF, `scan_en`
to the SRAM enables +159.7 ps, 33.53 mW, 1.74% and 2.49% of static drop,
1,170 hold buffers and 65,651 placed cells. The release run from an empty
build folder has not been made. The derivation of the outline and
densities is in `doc/specification.rst`, section Compact derivative.

## Targets

Figures come from run r15, the `make signoff` of release 1.2 at commit
`487d858` from an empty build folder in a clone beside the project, unless
the row names another run. r15 rebuilt release 1.1 exactly as run r13 did
(commit `64b66f6`), applied ECO `sram_shift` to that database and signed
off both, and the ECO changes only the rows marked 1.2. A checkout made for review carries no
tags, so each release is named by its commit as well, in the release table
of `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output against the reference model | bit-exact | bit-exact in all 12 bench runs, on RTL, synthesized and final netlists | sign-off bench, gatesim |
| Cycles a symbol, ITERATIONS = 4 | 26,000 | 25,545 | bench `workload` |
| Throughput at REGFILE_DEPTH 16, 32, 48 | equal | 25,545 at each | `tests/latency/run.sh` |
| Butterfly, clip, projection pass latency | 12, 18, 18 | 11 (12 from word A to B'), 14, 15 | `tests/latency/run.sh` |
| clk_core and clk_cfg setup at SS, every mode | 0 | +37.5 ps, TNS 0 (1.2; 1.1: +35.6 ps) | sign-off slack |
| Hold at FF and SS, every mode | 0 | +6.0 ps at FF, +22.3 ps at SS | sign-off slack |
| Register file ports, setup SS and hold FF | 0 | worst hold +6.1 ps at FF; setup +135.5 ps or more | `scripts/regfile_ports.sh` |
| Insertion match of the two trees | about 20 ps | 5.4 ps at SS | `scripts/clock_report.sh` |
| SRAM clock lead, behind the SRAM clock gates | about 50 ps | 49.6 ps or more at SS, 28.3 ps or more at FF | `scripts/clock_report.sh` |
| Port registers from their clock's mean | 30 ps | 27.3 ps | sign-off clocks |
| Clock pin slew at TT | 60 ps | 33.9 ps | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits | pass | sign-off electrical |
| Static IR drop per rail, bumps 50 um apart | 3% | 1.70% VDD, 2.35% VSS with 16 um bump pads (estimate: rests on the SRAM power) | sign-off ir |
| Power on the workload | | 33.9 mW (1.2: 33.934 mW, 1.1: 33.934 mW), an estimate: 16.7 mW of it is SRAM power (5.9 mW from the fakeram views at each macro's duty and 10.8 mW from the limits' full-rate estimates) | sign-off power |
| DRC, LVS, routing | clean | 0 router markers, DRC clean (44 of 216 windows; stock markers not judged), LVS clean (SRAMs as black boxes) | sign-off |
| Outline | 1.6:1, at most 19,992 um2 | 178.848 x 111.780 um (1.600), 19,992 um2, core 174.53 x 107.46 um | sign-off goals |
| Standard-cell utilization (core less macros) | 56% at the start | 57.1% at the floorplan, 60.0% after global route | `scripts/check_floorplan.py` |
| Placed standard cells | about 50,000, corrected to about 68,000 | 66,535 (1.2, 16 added by the ECO; 1.1: 66,519) | sign-off, `doc/specification.rst` "Size" |
| Hold buffers | | 1,189, of which 278 on scan paths | `scripts/hold_classes.py` |
| SLVT share | 35% of cells | 15 of 66,535 | `scripts/vt_mix.py` |
| Scan chains | 8, one clock each, clk_cfg on chain 7 | 8 chains of 752 to 799 flops, ordered by clock leaf; shift test passes on the final netlist | `tests/scan/run.sh` |
| SRAMs in scan shift (1.2) | no access, contents kept | 0 accesses, 0 clock edges and 0 changed words at each of the 6 macros over two full shifts of 814 cycles with a capture between | ECO scan shift simulation |
| Reset registers and control outputs after each reset | known, at the RTL reset value | 46 of 46 checks | `tests/reset/run.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 99.85% branches | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (1.2: mutant 109 caught, 102 survives) | sign-off mutants |
| Signal layers M1 to M7, supply M8 and M9 | as stated | signals on M2 to M7, supply pins on M9 | sign-off routing |
| Hand-off views | built and checked | every view check passed on r13's database (`runs/r13_release.rst`) and on r15's ECO database (1.2, `runs/r15_release.rst`), where the 13 damaged-view cases each failed as expected | `make views`, `make views-sram_shift` |

## Release 1.2

Release 1.2 holds the six SRAMs still in scan shift (review row V5), as
ECO `sram_shift` on the routed 1.1 database. Each wrapper's chip enable and
clock gate enable become `enable & ~scan_en`, and the SRAM gates' own test
enables are tied low, so no macro is accessed or clocked while the chains
shift. The frozen RTL, constraints and scripts still rebuild r13's
database. The ECO is `eco/sram_shift/edit.tcl` on that database, its RTL,
constraint, bench and scan-test changes are patches in `eco/sram_shift/`
that make applies to a copy, and it signs off under
`signoff/papr_sram_shift.toml` with a `[frozen]` table.
`runs/r14_sram_shift.rst` records how the ECO was made on r13's database,
and `runs/r15_release.rst` the release run r15, which gives the figures
below.

| Figure | 1.1 (r13) | 1.2 target | 1.2 (r15) |
|---|---|---|---|
| Macro chip enables in shift | in every shift cycle | none, over every chain's load and unload | none: 0 accesses and 0 clock edges at each macro over two shifts of 814 cycles, met |
| Macro contents across a shift | undefined | unchanged | unchanged (0 words changed), met |
| Setup at SS, func | +35.6 ps | at least +25 ps | +37.5 ps, met; the new paths from `scan_en` have +102.9 ps |
| Hold at FF and SS, both modes | +6.0 ps, +22.2 ps | not negative | +6.0 ps, +22.3 ps, met |
| Cells added by the ECO | | at most 40; none moved; none removed but fill | 16 added, 0 moved, 0 resized, 0 removed; 22 fill cells taken out, met |
| Nets rerouted by the ECO | | recorded | 33, the frozen check's count: 29 nets changed by the ECO (16 new, 13 reconnected) and 4 held nets that the route moved to clear corner spacing; 2 more held nets were routed again onto their old wires |
| The ECO's route | | one session, within 30 minutes | 1,147 s in one stage, met for time; the stage runs the router three times (route, rule check, route again), so one session is missed in the strict sense |
| Power on the workload (estimate) | 33.934 mW | within 1% of 1.1 | 33.934 mW (+0.001%), met |

The ECO's route never met DRT-1231: it routes only the changed nets, with
every other net held as special wiring, and pin access found an access
point for every pin (`#stdCellPinNoAp = 0`). The router does not check
corner spacing against special wiring, so its result broke that rule with
six held wires, which the sign-off's routing check showed in a first run.
The stage now checks the rules around the changed nets with the router's
own checker, routes the six held nets of the first check again with the
changed nets, and after that keeps the new wiring clear of any held wire
that a marker names. The DRT-1231 of the frozen post-route stage (r10, r12,
r13) lies in its route of the whole die, which this release leaves as it
is, so its cause stays unproven.

Control mutant 109 (`u_sequencer.input_enable` stuck at 1) is now caught by
the ECO's bench, which counts every macro's reads and writes per symbol
against the table in the specification (the input grid in process is read
128 (N + 1) times) and fails in every run of the mutant. Control mutant 102
(the reset value of `u_sequencer.butterfly_enable` inverted, which only
opens the lanes' clock gates after reset) survived in r14 and in the ECO's
sign-off of r15, while the `--release` run of r15 set it aside as a
power-saving enable, so its verdict depends on whether the tool's analysis
finishes. No port can show it. The extra
edge only moves stale values through the lanes and the twiddle table, which
have no reset, and the lanes' outputs reach the register file only through
the write selects (`result_source`), which the sequencer raises from
`stage_valid` once a butterfly pass has filled the pipeline with its own
operands. After release 1.2, the specification states that the unit gates
stay shut after a reset until the first pass of their kind, and an extra
bench of the ECO's configuration (`tests/unit/control/unit_gates_tb.sv`)
counts every unit gate's edges from the third edge after each core reset.
It catches mutant 102 (20 of 20 control mutants in `signoff run
signoff/papr_sram_shift.toml --only lock,design,bench,coverage,mutants` on
that commit) and fails on the mutated RTL in a scratch build. An extra bench
does not count at a release, where the design's own bench alone gives 19 of
20, and release 1.2 does not carry it. The equivalence checks hold
`scan_en` low, as `[[inserted]]` says, so they cannot see the gating. The
ECO's scan shift simulation is its cover, and it was seen to fail on the
1.1 netlist (17 passed, 36 failed).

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

Run r15, the `make signoff` of release 1.2, gave SIGNOFF PASS for the
frozen 1.1 design under `signoff/papr.toml` and for ECO `sram_shift` under
`signoff/papr_sram_shift.toml` (30 checks each), in both modes at SS, TT
and FF, and all eight own checks passed on each database (16 of 16).
`make views-sram_shift` checked every view of the ECO's database, and
`signoff run signoff/papr_sram_shift.toml --release` passed on it.

Run r13 gave SIGNOFF PASS in both modes at SS, TT and FF (29 checks), all
eight own checks passed, `make views` checked every view, and `signoff run
--release` passed on its database with `signoff/pending` empty. Runs r09 to
r12 failed for causes that later commits removed: the scan chain heads, the
static drop on one rail, and one clock pin 0.7 ps over the slew limit at TT,
which the ECO stage now moves to a nearer leaf.

The RTL is frozen, with the outline above, which `doc/specification.rst`
records. From there an RTL change needs a reason from a report, a review or
a failing test, named in its commit message; the 1.1 changes name theirs.

In 1.1 the surviving control mutant (`u_sequencer.input_enable` stuck at
1) only added reads of an SRAM that no output uses, and no bench run could
see it at the ports. From 1.2 the ECO's per-symbol access counts catch it.

The model tests show the peak-power reduction of R1 (0.41 dB with the
reserved tones alone, 1.80 dB with data-tone spill) within 0.1 dB of a
floating-point reference. The per-tone corrections are coarser than the
reference, because scaling the forward output by 2^(10 - s) restores the
size of the noise transform but not its resolution, and STEP below 2.0
limits what 16 reserved tones can take in one iteration.

Known weaknesses: the throughput margin is 1.75%; in release 1.1 the SRAMs
are clocked, and can be written, in every scan shift cycle (review row V5,
fixed by the ECO of 1.2); the scan flops' `scan_en` tree takes up to 2.4 ns
at SS, so capture must come at the shift rate (review row E6); the IR figure rests on the bump pad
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
--only lock,design,bench,coverage,mutants`, the same on the ECO's patched
copy under `signoff/papr_sram_shift.toml`, the pass-latency script, the flow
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
    make eco-sram_shift         # the ECO of 1.2 on 6_final.odb, build/papr/7_sram_shift.gds
    make views-sram_shift       # hand-off views of the ECO in build/papr/sram_shift/views/

`make signoff` takes about two hours on eight threads (detailed route
about 55 minutes, the ECO's route about 30 minutes, the sign-off command
about 7 minutes; run r13). Its own checks, after the command, are the scan shift
and four-state reset simulations of the final netlist, the floorplan
check, the Vt mix, the clock report, the register-file port table and the
pass latencies; `build/papr/reports/signoff_summary.txt` lists them. It then
runs the sign-off command on the ECO under `signoff/papr_sram_shift.toml`
and the same checks on its database, with the ECO's own scan shift
simulation (about nine minutes) and the floorplan check told that the SRAM
gates' SE pins are tied low.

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
| `signoff/` | sign-off configurations of 1.1 and of the ECO, locked limits, open items |
| `eco/` | the ECO of 1.2: netlist edit, final step, and patches of the RTL, constraints, bench and scan test |
| `runs/` | run table and records |
