r12: release 1.1 candidate, one clock pin over the slew limit
=============================================================

Run r12 is ``make signoff`` at commit 9c45ec3 with eight threads, from an
empty build folder in a clone beside the project, so that the lock was
judged. It carries every release 1.1 change: the grid-select copies, the
SRAM clock gates, the falling-edge configuration copies behind one
rising-edge head flop a scan chain, the registered spill bounds and mask,
the clock stage of bbf22ef, and rows kept 1.1 um clear of the macros. It
gave SIGNOFF FAIL on one item, so release 1.1 was not tagged::

   FAIL  clocks       14 of 16 items passed, 206 s
           fail slew/func/TT: 60.716 ps (at most 60), u_sequencer.grid1_write$_SDFF_PP0_/CLK; 1 of 6231 pins over
           fail slew/shift/TT: 60.716 ps (at most 60), u_sequencer.grid1_write$_SDFF_PP0_/CLK; 1 of 6231 pins over
   PASS  ir           2 of 2 items passed, 378 s
   SIGNOFF FAIL papr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 7 passed, 1 failed

Every own check passed (scan shift, reset, floorplan, Vt mix, clock
report, register file ports, latency). One clock pin of 6,231 is 0.7 ps
over the 60 ps slew limit at TT. It is listed in ``signoff/pending``; the
fix is a resize of that pin's leaf driver as a scripted ECO on the routed
database, which did not run in this session.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r08)
     - r12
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
     - 2,018 s, two sessions
     - one session within 30 minutes, missed
   * - Static drop VDD / VSS
     - 2.05% / 2.65%
     - 2.35% worst rail
     - at most 3%, met

The other hold classes in r12 are scan 278, SRAM inputs 16, status reads
75 and functional 346 (``scripts/hold_classes.py`` on the final database).

Worst paths
-----------

From the sign-off timing reports (``scripts/worst_paths.py``)::

   func setup at SS: slack +35.6 ps
      Startpoint: out_ready (input port clocked by clk_core)
      Endpoint: u_out_stream.beat_data[6]$_DFFE_PP_
   func hold at FF: slack +6.0 ps
      Startpoint: u_regfile.read_data[198]$_DFF_P_
      Endpoint: u_grid0.u_macro
   shift setup at SS: slack +913.4 ps (rst_core_n to its synchronizer)
   shift hold at FF: slack +6.0 ps, the same path as in func

In 1.0 the worst path started at ``u_sequencer.process_grid``, whose QN
drove about 230 loads through five buffers. Its seven copies have left the
worst paths. The register file's read data into the clipper, +2.7 ps at
global route in r10, was r11's worst path at +41.1 ps once the register
file subtree took no delay buffer and global route repaired to 30 ps, and
it is no longer the worst in r12.

Clock trees
-----------

.. list-table:: Extracted, from ``clock_report.txt``
   :header-rows: 1

   * - Clock at SS
     - Registers
     - Earliest
     - Mean
     - Latest
     - Spread
   * - clk_core
     - 5,479
     - 293.7 ps
     - 321.8 ps
     - 352.4 ps
     - 58.7 ps
   * - clk_cfg
     - 752
     - 314.5 ps
     - 327.2 ps
     - 356.4 ps
     - 41.8 ps

The spread of clk_core misses 50 ps. Its latest registers are the 614
falling-edge copies, whose inverter is hung at the mean by the placement
estimate of a 116 um tap wire and of the gated trees below it; at global
route these read 20 to 45 ps later than the rising registers (runs r10 and
r11). The earliest are the input pin registers, hung 14 ps ahead. The
SRAM clock pins lead the mean by 49.6 ps at SS and 28.4 ps at FF, and the
port registers stay within 27.3 ps of their mean.

SRAM clock gates
----------------

Each macro's duty on the workload, from the sign-off activity of its chip
enable over the power window: ``u_input0`` and ``u_input1`` 1.50%,
``u_corr0`` and ``u_corr1`` 2.74%, ``u_grid0`` 87.8%, ``u_grid1`` 84.8%.
The gates take the input and correction macros from 2.82 mW each in the
fakeram views to 0.17 and 0.20 mW, and the grid macros from 2.96 mW to 2.62
and 2.56 mW.

.. list-table:: Power by SRAM instance, mW (``scripts/power_table.py``)
   :header-rows: 1

   * - Instance
     - Views
     - Estimate of the limits
     - Total
   * - ``u_grid0``
     - 2.62
     - 3.00
     - 5.62
   * - ``u_grid1``
     - 2.56
     - 3.00
     - 5.56
   * - ``u_input0``, ``u_input1``
     - 0.17 each
     - 1.20 each
     - 1.37 each
   * - ``u_corr0``, ``u_corr1``
     - 0.20 each
     - 1.20 each
     - 1.40 each

By group: SRAM 16.73, clock network 3.76, registers 4.35, logic 9.10, in
all 33.94 mW, an estimate since 10.8 mW of it are the limits' SRAM
figures.

Global route
------------

Global route had no overflow and used 24.3% of the resources (50.3% of
M2, 34.7% of M3, 33.1% of M4, 6.5% of M5, 12.7% of M6, 0.1% of M7). Setup
read +11.5 ps before its repair and +30.2 ps after it, with 15 more hold
buffers.

ECO route
---------

The ECO found hold endpoints under its 6 ps margin and rerouted their
nets. Its first session stopped on DRT-1231 again, on a pin of an untouched
net::

   [ERROR DRT-1231] Pin u_cfg.applied_set\[173\]$_SDFF_PP0_/SE does not have access point

The second session routed clean: pin access 2 min 19 s, iteration 0 9 min
15 s (142 markers), iteration 1 7 min 59 s (11), iteration 2 57 s (12),
iteration 3 13 s (0). The stage took 2,018 s. In three runs the error came
twice (r10, r12) and once not (r11), each time on a pin far from every
changed cell, so keeping the repair cells in their region and relaxing the
clock rules on M1 and M2 did not remove its cause, which stays open. Most
of a session is the first two iterations, which sweep the whole die for
about 8 to 9 minutes each however few nets changed.

Pictures
--------

``r12_units_placed.png`` and ``r12_units_routed.png`` show the cells by
unit after placement and after routing.

Not run
-------

``make views`` and ``signoff run --release`` were not run on r12, because
its sign-off failed.
