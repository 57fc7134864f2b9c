r15: release 1.2
================

Run r15 is ``make signoff`` at commit 487d858 with eight threads, from an
empty build folder in a clone beside the project, so that the lock was
judged for both configurations. It rebuilt release 1.1 (r13's frozen RTL
and scripts) to GDS, applied ECO ``sram_shift`` to that database, and ran
the sign-off command and the eight own checks on each. It ran in one piece
from 02:21 to 05:26. An earlier start of the same flow, at the parent
commit, stopped in the detailed route when its machine was shut down, and
left nothing behind. Both configurations passed, and so did every own
check::

   SIGNOFF PASS papr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS papr-sram_shift: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 16 passed, 0 failed

Release 1.1 rebuilt
-------------------

Every stage of the frozen flow repeated r13: 64,425 synthesized cells,
global placement +94.7 ps, +58.6 ps after scan stitching, +50.5 ps after
the clock stage, 1,189 hold buffers, and +38.3 ps after routing with the
flow's extraction. The sign-off of ``signoff/papr.toml`` gave +35.635 ps
setup at SS and +6.001 ps hold at FF, the figures of r13, and the pictures
by unit are identical, byte for byte, to r12's (``r12_units_placed.png``,
``r12_units_routed.png``).

The post-route stage's route stopped its first session on the same pin as
in r10, r12 and r13, 8 min 6 s into iteration 0::

   [ERROR DRT-1231] Pin u_cfg.applied_set\[173\]$_SDFF_PP0_/SE does not have access point
   FLOW ECO DRT-1231 on u_cfg.applied_set\[173\]$_SDFF_PP0_/SE: net3864 goes on the list, routing again

The second session routed clean (pin access 2 min 58 s, iterations of 10
min 54 s with 147 markers and 10 min 42 s with 11, then short ones to 0),
and the stage took 2,545 s against r13's 1,891 s. The frozen stage stays
as it is (review row E1), so the cause inside the router is still open.

The ECO
-------

``make eco-sram_shift`` applied the patches to a copy, synthesized it
(64,267 cells) and edited ``6_final.odb``. The edit found the same wrappers,
enable nets and free sites as in r14, and added the same 16 cells::

   eco: u_grid1 enable net3366 from place3366, gate u_grid1.u_clock_gate.u_cell
   eco: placed u_grid1.access_and (AND2x2_ASAP7_75t_L) at 117.018 83.430 MX, 1 fill cells taken, 0.6 um from its target
   eco: placed sram_shift_port_buffer (BUFx6f_ASAP7_75t_L) at 98.334 3.780 R0, 1 fill cells taken, 3.4 um from its target
   eco: 16 cells added, 22 fill cells removed, 29 nets changed

Its route held every other net as special wiring and ran the router three
times in one stage of 1,147 s (r14: 1,187 s). Pin access found a point for
every pin, and DRT-1231 did not occur::

   FLOW ECO nets to route: 29
   FLOW ECO violations by iteration: 60 8 1 0
   FLOW ECO check: 6 distinct markers around 29 changed nets, 6 held nets in them
   FLOW ECO nets to route: 35
   FLOW ECO violations by iteration: 90 13 4 0
   FLOW ECO check: 5 distinct markers around 35 changed nets, 4 held nets in them
   FLOW ECO keep-out boxes: 5
   FLOW ECO violations by iteration: 96 13 4 2 0
   FLOW ECO check: 0 distinct markers around 35 changed nets, 0 held nets in them
   eco_sram_shift_route: done in 1147 s

The sign-off's ``frozen`` check of the ECO::

   PASS  frozen       9 of 9 items passed, 342 s
   cells_added 16, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 33

Nets rerouted
-------------

The NETS sections of ``6_final.def`` and ``7_sram_shift.def`` were
compared net by net after the run. 33 nets differ, the count of the
``frozen`` check. The net lists of the two were not compared, since the
check does not write its list.

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Names
   * - new, from the ECO
     - 16
     - ``sram_shift_scan_en``, ``sram_shift_scan_en_n``,
       ``sram_shift_scan_en_n_west``, ``sram_shift_scan_en_n_east``, and
       ``access`` and ``gate_test_low`` of each wrapper
   * - connections changed by the ECO
     - 13
     - ``scan_en``, ``grid0_enable``, ``u_input0.enable``,
       ``u_input1.enable``, ``u_corr0.enable``, ``u_corr1.enable``,
       ``net3366``, ``net3737``, ``net3868``, ``net3879``, ``net3968``,
       ``net3970``, ``net4013``
   * - held nets that the router moved
     - 4
     - ``net3341``, ``_017511_``, ``_057372_``, ``net3191``

The 29 nets of the first two rows are the stage's list of changed nets
(``7_sram_shift_changed.txt``). The stage also routed
``u_regfile._1878_`` and ``u_regfile._2415_`` again, to clear corner
spacing, and both came back on their old wires.

New paths in both modes
-----------------------

The worst paths through the new gates, from STA of
``7_sram_shift.odb`` with the sign-off's SS parasitics and the ECO's own
constraints, one corner and mode a session (FF with the same extraction,
since the sign-off's FF file is the SS one). The same sessions gave the
sign-off's worst hold (+22.301 ps at SS, +5.983 ps at FF), so their
setting matches it.

.. list-table::
   :header-rows: 1

   * - Path
     - func, SS setup
     - func, FF hold
     - shift, SS setup
     - shift, FF hold
   * - ``scan_en`` to a gate's ENA
     - +102.9 ps (``u_grid1``)
     - +172.8 ps (``u_grid0``)
     - +3,502.9 ps (``u_grid1``)
     - +172.8 ps (``u_grid0``)
   * - ``scan_en`` to a chip enable
     - +161.7 ps (``u_grid0``)
     - +71.1 ps (``u_corr1``)
     - +3,561.7 ps (``u_grid0``)
     - +71.1 ps (``u_corr1``)
   * - any path through a new AND
     - +102.9 ps (``u_grid1`` ENA)
     - +21.5 ps (``u_grid0`` ``ce_in``)
     - +3,502.9 ps
     - +21.5 ps (``u_grid0`` ``ce_in``)

These are the figures of review rows E3 and E4, taken on r14's database. In shift
``scan_en`` has 1,000 ps of a 5 ns period, so its setup is loose, and its
hold is the functional one, since both modes give it 0 ps at least.

Own checks and views
--------------------

The ECO's scan shift simulation on ``7_sram_shift.odb`` passed 53 of 53,
each macro reading ``0 clock edges PASS, 0 accesses (0 writes) PASS, 0
words changed PASS`` in both shifts. The reset, floorplan (with the six
gate test pins tied low), Vt mix, clock, register file port and latency
checks passed on the ECO as on 1.1.

``make views-sram_shift`` then wrote and checked every view of the ECO's
database in the same clone::

   FLOW views check func: setup 37.47 ps at SS, hold 5.98 ps at FF, 0 failures
   FLOW views check shift: setup 913.43 ps at SS, hold 5.98 ps at FF, 0 failures
   FLOW views models: 1875 figures compared at SS, TT and FF, 0 failures

and the 13 damaged-view cases of ``tests/views/test_views_checks.sh``, run
on those views with ``VIEWS_DB`` set to the ECO's database, each failed
their check as expected (13 passed, 0 failed).

Release run
-----------

``signoff run signoff/papr_sram_shift.toml --release`` ran on r15's
database in the same clone, with its own output folder, and passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 672 s
           note: control: set aside by rule, without proof, and redrawn: 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS papr-sram_shift: 30 passed; not applicable: antenna, rebuilt, levels, faults

Control mutant 102 (the reset value of ``u_sequencer.butterfly_enable``
inverted) has three verdicts in this run: it survived in the ECO's sign-off
of ``make signoff`` (19 of 20 control mutants caught) and in 1.1's (18 of
20, with 109), and the release run set it aside and drew another (20 of
20). The tool's analysis of it does not always finish, and no bench
catches it (see the README).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - 1.2 (r15)
     - 1.2 target
   * - Macro chip enables in shift
     - in every shift cycle
     - none (0 accesses, 0 clock edges at each macro over two shifts of 814 cycles)
     - none, met
   * - Macro contents across a shift
     - undefined
     - unchanged (0 words changed)
     - unchanged, met
   * - Setup at SS, func
     - +35.6 ps
     - +37.5 ps
     - at least +25 ps, met
   * - Hold at FF and SS, both modes
     - +6.0 ps, +22.2 ps
     - +6.0 ps, +22.3 ps
     - not negative, met
   * - Cells added by the ECO
     -
     - 16 added, 0 moved, 0 resized, 0 removed, 22 fill cells taken out
     - at most 40, none moved, none removed but fill, met
   * - Nets rerouted by the ECO
     -
     - 33: 29 changed by the ECO and 4 held nets moved by the router
     - recorded
   * - The ECO's route
     -
     - 1,147 s in one stage, with three router sessions
     - one session within 30 minutes, met for time, missed for one session
   * - Power on the workload (estimate)
     - 33.934 mW
     - 33.934 mW
     - within 1%, met
   * - Placed cells
     - 66,519
     - 66,535
     -

Not run or not judged: DRC on 172 of the 216 windows (the deck ran on 44),
the stock markers in 15 rules, devices in LVS (the kit has no LVS deck, and
the SRAMs are black boxes), antenna rules (the kit has none), the SRAM
power and timing beyond their typical-only views, so every figure that
rests on them is an estimate, and ``scan_en`` in the equivalence checks,
which hold it low. A capture at 1 GHz is not timed (review row E6).

After the release commit (cc8fc61, tag ``v1.2``) was made, ``signoff run
signoff/papr_sram_shift.toml --release`` ran again on r15's database in
the clone moved to that commit, and passed in the same way (30 checks, lock
and record judged). In that run mutant 102 survived (19 of 20 control
mutants caught), as in the ECO's sign-off of ``make signoff``.
CI (``.ci/run`` with an empty HOME, in a fresh clone) passed 11 of 11
tests on that commit.
