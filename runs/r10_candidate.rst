r10: second release 1.1 candidate
=================================

Run r10 is ``make signoff`` at commit a299c65 with eight threads, in a
clone of the project beside it. It has the changes of r09 with the scan
chain heads fixed, the spill bounds and mask registered on the rising edge,
and the input pin registers hung 14 ps ahead of the mean in place of 18 ps.
It ran to the end, and its global route showed three causes that the next
commit, bbf22ef, removes. Run r11 is that commit's run.

Global route
------------

Setup at SS fell from +52.4 ps after the tree to +2.7 ps at global route
(``cts.txt``)::

   Repaired                   setup SS    52.4 ps, hold FF     4.6 ps, hold SS    16.3 ps, hold buffers  1237, cells  66518
   Global route               setup SS     3.2 ps, hold FF     3.4 ps, hold SS    11.3 ps, hold buffers  1237, cells  66518
   Global route repaired      setup SS     2.7 ps, hold FF     5.9 ps, hold SS    17.9 ps, hold buffers  1237, cells  66518

The worst class was the register file's read data into the clipper's
squares, 73 endpoints under 50 ps. The read register was clocked late and
the clipper early (``grt_setup.rpt``)::

  23.3  156.4 ^ branch_delay4109/Y (BUFx4f_ASAP7_75t_L)
  27.5  184.0 ^ regfile_clock_root4106/Y (BUFx10_ASAP7_75t_L)
   4.0  377.0 ^ u_regfile.read_data[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   4.0 1331.3 ^ u_clipper.sample_lane[1].power_carry[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2.7   slack (MET)

The branch balance had put ``branch_delay4109`` ahead of the register file
subtree, which it judged 13.5 ps early at placement parasitics::

   clk_core branch regfile_clock_root4106: 13.5 ps early, delayed to -3.3 ps

At global route the dense subtree read slower than that estimate, and its
leaves ended about 30 ps after the mean. The paths into the register file
kept 147.6 ps and those into its read registers 433.1 ps, so the subtree
gains nothing from the delay. Commit bbf22ef puts no delay buffer on it.

The repair at global route had a setup margin of 0, so the 32 endpoints
under 25 ps stayed as they were, with SLVT on 0.03% of the cells against
the 35% allowed. Commit bbf22ef repairs setup to 30 ps there, since the
repair after the tree sees placement parasitics, which read about 50 ps
better on these paths.

The falling-edge copies arrived 25 to 45 ps after the mean of the rising
registers at global route, although the clock stage had hung their
inverter 5.2 ps from the mean, read at one register behind it. Commit
bbf22ef moves the target by that register's distance from the mean of the
614 registers behind the inverter (-6.1 ps on r10's database). The rest of
the difference comes from the estimate: the inverter's tap is 116 um from
the root net, and that wire and the gated trees below read faster in the
clock stage, with the M5 clock wire estimate, than at global route.

With the three changes, the clock stage and global route on r10's stitched
database gave setup +30.5 ps with 2 more cells and 1,231 hold buffers.

Detailed route and ECO
----------------------

The detailed route took 3,326 s and left no marker. Setup rose from +2.7 to
+15.5 ps, and hold at FF fell from +5.9 to +2.6 ps. The ECO found 18 hold
endpoints under its 6 ps margin, inserted 13 hold buffers and rerouted 41
nets. Its route stopped again with DRT-1231, on a pin of a net that the
ECO had not touched::

   [ERROR DRT-1231] Pin u_cfg.half_lanes\[1\].spill_cap_byte\[5\]$_SDFF_PP0_/D does not have access point
   FLOW ECO DRT-1231 on u_cfg.half_lanes\[1\].spill_cap_byte\[5\]$_SDFF_PP0_/D: u_cfg.mask_data\[13\] goes on the list, routing again

No cell that the ECO added, resized or moved lies within 3 um of that flop,
so keeping the repair cells in their region and relaxing the clock rules on
M1 and M2 did not remove the cause. Each session spends about 3 minutes in
pin access, and its first two iterations each sweep the whole die for about
9.5 minutes, although only 41 nets changed. The first session stopped at
90% of its first iteration, and the second routed clean. The ECO route took
2,219 s in all, against 3,659 s in r08.

.. list-table:: ECO route sessions (``5_3_eco_route.log``)
   :header-rows: 1

   * - Session
     - Pin access
     - Iteration 0
     - Iteration 1
     - Iterations 2 and 3
     - End
   * - 1
     - 3 min 14 s
     - stopped at 90% after about 8 min, 29 markers
     -
     -
     - DRT-1231
   * - 2
     - 2 min 50 s
     - 9 min 37 s, 32 markers
     - 9 min 20 s, 2 markers
     - 1 min, 0 markers
     - routed, 0 markers

Sign-off
--------

::

   FAIL  ir           1 of 2 items passed, 548 s
           fail drop/VSS: 3.5347 % (at most 3), 24.7 mV at _073468_ (20.358, 86.94)
   SIGNOFF FAIL papr (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 6 passed, 2 failed

Every other check passed, the lock and the bench included. Worst setup at
SS was +11.4 ps, from ``out_ready`` into ``u_out_stream.beat_data[13]``
through a buffer with 55 loads, and worst hold at FF +6.1 ps. Power on the
workload fell to 33.9 mW, an estimate, with 1,258 hold buffers and 66,539
placed cells. The own clock report failed its match of the two trees at
SS: ``clk_cfg - clk_core +20.9 ps, limit 20.0 ps``. The clock stage had
matched them to +0.4 ps, and the extracted clk_core tree read 28 ps faster
than at global route while clk_cfg's did not move.

The drop stands on one rail. The grid ends its core M5 straps 1.56 um from
a macro, and the row whose top rail lay 1.04 um under the north macros kept
a VSS rail at y 86.94 um that met no strap between x 19.9 and 46.8 um. The
register tree buffer ``clkbuf_3_2_0_clk_core_regs`` (26 uW) stood on it at
x 27.2 um. Three runs of the sign-off's own drop script with part of the
power set to zero showed the cause:

.. list-table::
   :header-rows: 1

   * - Power kept
     - Worst VSS drop
     - Where
   * - all (sign-off)
     - 3.53%, 24.7 mV
     - the rail at (20.36, 86.94)
   * - all but ``u_grid0`` (5.6 mW)
     - 3.17%, 22.2 mV
     - the same rail
   * - the six macros alone
     - 1.57%, 11.0 mV
     - inside ``u_grid0``
   * - cells north-west of (40, 75) alone, 0.49 mW
     - 2.40%, 16.8 mV
     - the same rail

Commit 9c45ec3 keeps rows 1.1 um clear of a macro above and below, which
removes that row under the north macros and leaves no rail end longer than
5.3 um without a strap. Run r12 is that commit's run.
