Runs r17 to r19: compact derivative, hold buffers and scan enable slew
======================================================================

Runs r17 to r19 are development builds of ``papr_compact`` at 7 threads in
the project's own build folder. r17 (commit b27e773) was built again to
global route, since the machine that held its build folder was replaced
between sessions. r18 and r19 followed from what r17 showed.

Hold buffers on the register file's read paths
----------------------------------------------

At global route r17 had 1,682 hold buffers against the target of 1,400.
``scripts/hold_classes.py`` on its database, beside the 1.x build at
commit 3f814eb on the same machine (which repeated r13's global route
exactly: +11.5 ps before repair, +30.2 ps after, 1,164 hold buffers)::

   class           r17    1.x
   scan            258    275
   sram             16     16
   input           453    474
   status           69     72
   functional      886    327

Nearly all of r17's extra functional buffers start at a register file
entry and end at a read register (``u_regfile.read_data``), behind the read
multiplexer alone. At SS with global-route parasitics the entries' clock
arrived at 319.0 ps on average and the read registers' at 344.7 ps, so
every read bit had a hold miss of about 26 ps to mend. In the 1.x build
the two groups arrived within 1 ps of each other at FF.

r18 added a balance of the entry gates against the read registers
(``regfile_gate_balance``) to the derivative's clock stage, and cut the
scan enable leaves to at most 48 pins (below). Its clock stage balanced
the entries to within 8 ps, yet global route still read them 17 ps ahead,
with 1,385 hold buffers (functional 604). A copy of the clock stage that
measured the two groups after each of its steps showed where they moved
(SS, placement parasitics)::

   GAP before balance       entries 296.7 read 302.7
   GAP after balance        entries 305.4 read 302.7
   GAP after match          entries 306.1 read 303.4
   GAP after legalize       entries 318.6 read 336.3

The tree builder places its buffers over other cells, and the final
legalization of the tree moved them by up to 23.6 um in the dense zone
(``max displacement 23.6 u``), which made the read registers 33 ps later.
r19 legalizes the trees before any branch is measured
(``tree_legalize_first``), so that the balance sees the positions that the
tree keeps. Its clock stage then found the entries 16 to 39 ps early and
brought them within 8 ps in two passes, and the register file's spread of
clock arrivals fell from 43.2 ps to 17.1 ps at SS (34.6 to 18.0 ps at FF).

Both settings are read only where they are set, so the 1.x clock stage
runs the code that it ran before. The 1.x clock stage was run again with
the new ``flow/lib/cts.tcl`` from the 1.x build's ``4_0_falling.odb`` at 8
threads, and its ``4_1_cts.odb`` and ``4_2_repair.odb`` are identical, byte
for byte, to those of the build made with the old script.

Scan enable slew
----------------

r16 failed sign-off on 394 SE pins over the 320 ps slew limit, driven by
the resizer's repeater chains. r17 built the tree in the scan enable stage
over a 12 by 8 grid of bins, one BUFx6f leaf a bin. At global route its
leaves of about 100 SE pins read up to 318 ps, which would not survive
routing, while leaves of 48 to 55 pins read about 155 ps. r18 and r19 cut
each bin by x into strips of at most 48 pins, 173 leaves in all, and the
worst SE pin read 165.7 ps at global route.

Run r19
-------

Run r19 is commit 5720ab6, built from synthesis (its earlier stages
repeated r18's) to GDS, with the sign-off command and the nine own checks
of the derivative run on its final database by hand. At global route it
used 25.91% of the routing resources with no overflow (M2 52.06%, M3
38.21%, M4 35.43%, M5 8.15%, M6 13.03%, M7 0.18%). The detailed route
ended with ``FLOW route markers 0`` in 4,481 s. The post-route ECO route
met one DRT-1231 and mended it in its own session, as the stage is built
to::

   FLOW ECO DRT-1231 on u_regfile.read_data\[112\]$_DFF_P_/SE: scan_enable_leaf_5_2_3 goes on the list, routing again
   FLOW ECO route markers 0
   FLOW ECO            setup SS    27.9 ps, hold FF     6.1 ps, hold SS    14.9 ps, cells 122082
   5_3_eco_route: done in 2516 s

The sign-off command passed every check but the run record, which only
the release run can write::

   PASS  electrical   13 of 13 items passed
   slew/func/SS 0 pins over; worst _060712_/B 0.2571 ns (at most 0.32)
   SIGNOFF FAIL papr_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The nine own checks passed: scan shift, reset, floorplan, Vt mix, clocks,
register file ports, latency, and ``scripts/scan_enable_timing.tcl`` at SS
and FF. That script failed, as it should, with a stricter bar of 150 ps
on r18's database (``Result: FAIL, 4 setup slacks below 150.0 ps at SS``).
The worst SE pin slew at SS with the case analysis taken off is 164.4 ps.

.. list-table:: Run r19 against release 1.2 (run r15) and run r16
   :header-rows: 1

   * - Figure
     - 1.2 (r15)
     - r16
     - r19
   * - Die
     - 19,992 um2
     - 17,923 um2
     - 17,923 um2, 1.600:1
   * - Utilization at the floorplan, after global route
     - 57.1%, 60.0%
     - 66.2%, 68.6%
     - 66.2%, 68.4%
   * - Overflow, router markers, DRC and LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Setup at SS, func
     - +37.5 ps
     - +40.2 ps
     - +27.9 ps (``u_regfile.read_data[29]`` to the clipper)
   * - ``scan_en`` to the SRAM gate and chip enables, SS
     - +102.9 ps
     - +92.3 ps
     - +159.7 ps (``u_grid0`` ENA), +214.7 ps (``u_grid0`` ``ce_in``)
   * - Hold at FF, SS
     - +6.0 ps, +22.3 ps
     - +6.2 ps, +9.1 ps
     - +6.1 ps, +14.9 ps; ``scan_en`` at FF +20.5 ps (``u_corr0`` ``ce_in``)
   * - Slew at SS, SE pins
     - within the limit
     - 394 pins over 320 ps
     - 0 pins over; worst SE pin 164.4 ps
   * - Power on the workload (estimate)
     - 33.93 mW
     - 33.56 mW
     - 33.53 mW
   * - Hold buffers (functional)
     - 1,189
     - 1,391
     - 1,170 (379)
   * - Placed cells
     - 66,535
     - 65,768
     - 65,651 (1.3% fewer)
   * - Static IR drop, VDD and VSS
     - 1.70%, 2.35%
     - 1.73%, 2.49%
     - 1.74%, 2.49%
   * - SLVT share
     - 15 cells
     - not recorded
     - 34 cells (0.05%)
   * - Port registers from their clock's mean, SS
     - 27.3 ps
     - not recorded
     - 15.1 ps (``clk_core``), 11.1 ps (``clk_cfg``)
   * - Register file ports
     - none negative
     - none negative
     - none negative, worst +6.1 ps

Review rows E3 to E6 on r19's database, from the own checks' sessions with
the flow's SPEF (one corner a session): E3, ``scan_en`` to the gate enables
at SS has +159.7 ps and more, to the chip enables +214.7 ps and more, and
``scan_en`` is the worst startpoint into all twelve pins. E4, hold at FF
from ``scan_en`` is +20.5 ps at ``u_corr0`` ``ce_in`` and at least
+16.0 ps from any startpoint. E5, the port drives the tree root and the
branch buffer alone (28.4 ps of slew at SS). E6, with the case analysis
taken off, ``scan_en`` reaches its latest SE pin 1,098.3 ps after the
clock edge, 698 ps after the port's 400 ps of input delay, against
2,349 ps in release 1.2, so the tester's settling time before a capture
edge falls from 2.4 ns to about 0.7 ns at SS.

Views
-----

``make views-compact`` first built the abstract from the 1.x database,
since the 1.x build exports its database path to the views' sub-make; the
derivative now names its own. It then built and checked the derivative's
views::

   FLOW views check func: setup 27.88 ps at SS, hold 6.08 ps at FF, 0 failures
   FLOW views check shift: setup 900.89 ps at SS, hold 6.08 ps at FF, 0 failures
   FLOW views models: 1875 figures compared at SS, TT and FF, 0 failures

The 13 damaged-view cases of ``tests/views/test_views_checks.sh``, run on
those views with the derivative's database, constraints and sign-off
report, failed their checks. The widened outline failed for the right
reason, but the case expected the released die's size in the message, so
it was counted as a miss (12 passed, 1 failed). The case now reads the
expected size from the views' LEF, and the second run gave 13 passed,
0 failed.

Not run: the release run (``make signoff`` in a clone from an empty build
folder, ``--record`` and ``--release``). r19's figures are those of a
development build, and its setup margin over the target of +25 ps is
2.9 ps.
