# Vasteras-PAPR

Vasteras-PAPR is a tone-reservation peak-to-average power reducer for one
256-tone OFDM carrier. It takes a symbol of 256 frequency-domain tones from
the symbol mapper, runs up to four iterations of clipping and projection on
a 1,024-point oversampled time grid, and passes the corrected tones to the
transmit IFFT. It is a flat hard macro on ASAP7 at 1.0 GHz (clk_core, SS)
with six SRAM macros and a 16-entry, eight-port register file built from
standard cells.

![Placement of run r03](runs/r03_place.png)

The picture shows run r03 after placement: the two time-grid SRAMs on the
west and east edges, the input and correction SRAMs along the north edge,
and the register file cluster (red) in the middle of the band.

## Targets

Figures come from commit 7fcef94 (RTL and flow).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output against the reference model | bit-exact | bit-exact in all 12 bench runs | `signoff run --only bench` |
| Cycles a symbol, ITERATIONS = 4 | 26,000 | 25,545 | bench `workload` |
| Throughput at REGFILE_DEPTH 16, 32, 48 | equal | 25,545 at each | `tests/latency/run.sh` |
| Butterfly pass latency | 12 | 11 (12 from word A to word B') | `tests/latency/run.sh` |
| Clip pass latency | 18 | 14 | `tests/latency/run.sh` |
| Projection pass latency | 18 | 15 | `tests/latency/run.sh` |
| clk_core setup at SS after placement | -50 ps (5% of the period) | +70.1 ps, TNS 0 (+64.2 ps with the chains stitched) | r03 |
| clk_core and clk_cfg after the clock tree and global route, setup SS and hold FF (flow's figures) | 0 | setup +6.5 ps, hold +5.0 ps, overflow 0 | r04 |
| Clock trees: insertion match, SRAM lead | about 20 ps, about 50 ps | 1.5 ps at SS, 48 to 55 ps | r04 |
| Sign-off timing after routing | 0 | not run | |
| Register file ports, setup SS and hold FF | 0 | not run | |
| Outline | 1.6:1 | 178.85 x 111.78 um (1.600) | r03 |
| Standard-cell utilization (core less macros) | 56% | 55.9% at the floorplan, 55.4% placed | r03 |
| Placed standard cells | about 50,000 | 62,279 (miss) | r03 |
| SLVT share | 35% of cells | 0% | r03 |
| Scan chains | 8, one clock each, clk_cfg on chain 7 | 8 chains of 738 to 752 flops, shift test passes | r03, `tests/scan/run.sh` |
| Constraints, taps and exceptions before routing | pass | pass in func and shift | `signoff run --early`, r02 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` at commit a7b5c09 |
| Signal layers M1 to M7, supply M8 and M9 | as stated | set in the flow, routing not run | |
| Static IR drop per rail | 3% | not run | |

## Status

The full-size design is placed at its final clock with timing met, its
scan chains are stitched, the clock trees are built and the design is
globally routed with no overflow and timing met, and the RTL passes every
bench run bit for bit. Everything after that is open: detailed routing,
GDS, the hand-off views and the full sign-off. The block is therefore not signed off. The design is 27%
over the cell goal, because the clipper and the two butterfly lanes must
run at the rates that a 26,000-cycle symbol needs (see `runs/r01_trial.rst`).
Open items stand in `signoff/pending`.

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
--only lock,design,bench,mutants`, the pass-latency script, the flow
through placement with its constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan and scan
target check with its own failing case.

    make synth                  # synthesis with scan flops, build/papr/1_synth.v
    make place                  # floorplan, power grid, placement and repair
    make place REGFILE_DEPTH=32 # another depth (16 to 48, a multiple of 8)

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
