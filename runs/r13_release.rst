r13: release 1.1
================

Run r13 is ``make signoff`` at commit 64b66f6 with eight threads, from an
empty build folder in a clone beside the project, so that the lock was
judged. It is r12 (commit 9c45ec3) with one change in the ECO stage, and
every stage up to the detailed route repeated r12 exactly (global route
+11.5 ps before its repair and +30.2 ps after it, 1,164 hold buffers, as in
r12). The sign-off command and all eight own checks passed::

   PASS  clocks       16 of 16 items passed, 215 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  ir           2 of 2 items passed, 390 s
   SIGNOFF PASS papr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 8 passed, 0 failed

Clock pin slew
--------------

In r12 the clocks check failed on one pin of 6,231::

   fail slew/func/TT: 60.716 ps (at most 60), u_sequencer.grid1_write$_SDFF_PP0_/CLK; 1 of 6231 pins over

The tree builder had hung that register, at x 138.3 um beside the east
grid macro, on ``clknet_leaf_59_clk_core_regs``, whose buffer stands at x
74.6 um, 89 um away. The pin read 68.7 ps at SS, and the next worst pin of
the block 45.9 ps. The ECO stage now moves every register clock pin whose
slew at SS is over 50 ps to the nearest leaf of the same tree that drives
fewer pins than its fullest leaf, before the repair. SS is never faster
than TT, so a pin under 50 ps at SS meets the 60 ps at TT with margin. In
r13 it moved that one pin::

   FLOW ECO clock pin u_sequencer.grid1_write$_SDFF_PP0_/CLK at 68.7 ps moves from clknet_leaf_59_clk_core_regs (89.2 um) to clknet_leaf_57_clk_core_regs (22.9 um)

The worst clock pin slew at TT is now 33.9 ps
(``u_regfile.read_data[152]``). The cause of the far leaf inside the tree
builder was not found, and the move is not in the clock stage, so the
routed database before the ECO still has it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r08)
     - r13
     - 1.1 target
   * - Setup at SS, func (sign-off)
     - +9.6 ps
     - +35.6 ps
     - at least +25 ps, met
   * - clk_core spread at SS, every register (clock report)
     - 64.9 ps
     - 58.7 ps
     - at most 50 ps, missed
   * - Means of the two trees at SS
     - 18.2 ps
     - 5.4 ps
     - within 20 ps, met
   * - Power on the workload (estimate)
     - 44.3 mW
     - 33.9 mW
     - at most 36.0 mW, met
   * - Hold buffers
     - 3,753
     - 1,189
     - at most 1,500, met
   * - of which configuration copies
     - 2,430
     - 0
     - at most 300, met
   * - of which input ports
     - 678
     - 474
     - at most 350, missed
   * - Placed cells
     - 67,726
     - 66,519
     - fewer, met
   * - ECO route
     - 3,659 s, two sessions
     - 1,891 s, two sessions
     - one session within 30 minutes, missed
   * - Static drop VDD / VSS
     - 2.05% / 2.65%
     - 1.70% / 2.35%
     - at most 3%, met
   * - Worst clock pin slew at TT
     - not recorded
     - 33.9 ps
     - at most 60 ps, met

The other hold classes are scan 278, SRAM inputs 16, status reads 75 and
functional 346 (``scripts/hold_classes.py`` on the final database). The
worst paths, the clock trees, the SRAM duty, the power table and the
global route are those of r12 (``r12_candidate.rst``), since every stage
before the ECO repeated it and the ECO left the worst setup path, the worst
hold path and the power unchanged (setup +35.6 ps from ``out_ready`` to
``u_out_stream.beat_data[6]``, hold +6.0 ps at FF into ``u_grid0``, 33.93
mW). The pictures by unit of r13 are identical to r12's
(``r12_units_placed.png``, ``r12_units_routed.png``).

ECO route
---------

The first session stopped on the same pin as in r12, which r13's routed
database shares::

   [ERROR DRT-1231] Pin u_cfg.applied_set\[173\]$_SDFF_PP0_/SE does not have access point

The ECO changed or added 55 cells and rerouted 50 nets. The nearest
changed cell, and the nearest pin of a rerouted net, stand 39 um from that
pin. The first iteration rips up and routes the whole die, not only
the 50 nets, and the error arises in that sweep, 7 minutes 30 s into it.
The second session, with the wires of that pin's net taken off, routed
clean: pin access 2 min 17 s, iteration 0 7 min 57 s (147 markers),
iteration 1 7 min 59 s (11), iteration 2 57 s (12), iteration 3 13 s (0),
17 min 7 s in all. The stage took 1,891 s. In four runs the error came on
r10, r12 and r13 but not on r11, so it follows the routed database; its
cause inside the router stays open.

A scratch session on r13's repaired database, with that net's wires taken
off as in the second session, stopped after iteration 0 and wrote its 147
markers. Nearly all lie on or beside the rerouted nets. The three nearest
the failing pin are end-of-line keep-outs of that same net, ``net3864``,
against ``u_in_stream.config1[145]``, 3.3 um from the pin, so the router
finds that net hard to route there. Whether it rips the net up in the first
session for the same reason was not shown, and OpenROAD has no command here
that checks the routed database's rules before the route.

Views and release
-----------------

``make views`` on r13's final database first failed one check::

   check  corner         views     sign-off   difference
   setup  SS          37.80 ps     35.63 ps      2.17 ps
   CHECK FAIL: setup slack 37.80 ps at SS in func mode, the sign-off 35.63 ps (tolerance 1.0 ps)

r13's worst setup path starts at a port (``out_ready``), which r08's did
not. Its budget counts from a reference register. The sign-off chooses the
register nearest the mean in each corner's session
(``u_projector.high_bound[2]`` at SS), while the flat constraints named one
register chosen for SS and FF together (``mask_low[80]``). Both sit within
0.1 ps of the SS mean, but their derated late arrivals differ by 2.2 ps.
Commit d986d6e writes the maximum budgets against the register that SS
chooses and the minimum budgets against the one that FF chooses. Commit
214b8d4 also reads the clock gates freed of their condition in
the constraint sessions, as the check and the sign-off do, because in shift
mode the kit's condition left the gated registers out of the mean and the
flat shift file named other registers than the sign-off. With both, every
reference register of the flat files is the sign-off's own, and every view
check passed::

   FLOW views check func: setup 35.64 ps at SS, hold 6.00 ps at FF, 0 failures
   FLOW views check shift: setup 913.43 ps at SS, hold 6.00 ps at FF, 0 failures

The database, the netlist, the LEF, the SPEF and the timing models are
unchanged by those commits; only the flat SDC files changed. The 13
damaged views of ``tests/views/test_views_checks.sh``, run on r13's views
with the checks of commit 214b8d4, each failed their check as expected
(13 passed, 0 failed).

``signoff run signoff/papr.toml --release`` then ran on r13's database in
the same clone, with ``signoff/pending`` empty, and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS papr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run or not judged: DRC on 172 of the 216 windows (the deck ran on 44),
the stock markers in 15 rules, devices in LVS (the kit has no LVS deck, and
the SRAMs are black boxes), antenna rules (the kit has none), and the SRAM
power and timing beyond their typical-only views, so every figure that
rests on them is an estimate.

After the release commit (beaa9f4, tag ``v1.1``) was made, ``signoff run
--release`` ran again on r13's database in the clone moved to that commit,
and passed in the same way (30 checks, lock and record judged). CI
(``.ci/run`` with an empty HOME, in a fresh clone) passed 10 of 10 tests on
that commit.
