r08: hold at its causes, signed off
===================================

Run r08 is ``make signoff`` from a clean checkout at commit 851fe93, with
eight threads and an empty build folder. It is the first run of the flow
with the frozen outline in the settings, the register tree hung on the
gate tree, the scan chains ordered by clock leaf after the tree, and the
scan pin pairs spread along the south edge. Its ECO route stopped twice
with DRT-1231 and then routed clean in sessions of its own, and the run
gave SIGNOFF PASS (28 checks) with all eight own checks passing.

Clock root
----------

The tree builder had split clk_core at the port into a gate tree and a
register tree behind seven delay buffers (about 120 ps at SS), so paths
between the two trees shared no clock path. The clock stage now removes
that chain and feeds the register tree from a tap on the deepest gate-tree
net that reaches it in time, with one delay buffer for the rest::

   Removed the 7-buffer delay chain ahead of clkbuf_0_clk_core_regs, whose input arrived at 181.0 ps at SS
   Register tree from delaynet_2_clk_core (152.6 ps, 10 um): -15.7 ps from the chain's arrival
   Register tree with 1 delay buffers: +1.6 ps from the chain's arrival

A path from a free register to the clipper's gated branch now shares the
port, ``clkbuf_0_clk_core`` and ``clkbuf_1_1__f_clk_core``, and gets 14.9
ps of common-path credit (global route, ``grt_setup.rpt``)::

   launch   37.6   94.8 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
            26.0  120.8 ^ clkbuf_1_1__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
            18.4  178.0 ^ register_tree_tap/Y (BUFx12f_ASAP7_75t_L)
   capture  33.2 1083.3 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
            22.6 1105.9 ^ clkbuf_1_1__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
            23.3 1148.8 ^ u_clipper_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
            14.9 1284.7   clock reconvergence pessimism

Worst setup after the tree rose from -3.0 ps (r07) to +17.7 ps. The same
path is still the worst at global route (-11.1 ps there, +9.6 ps once
routed), because the register file subtree and the free registers now
arrive about 15 ps later than in r07 against the clipper's branch: the
branch balance delayed the register file subtree by one buffer for a lead
of 10.5 ps, and the tree's spread at SS grew from 44.8 to 64.6 ps. Its
setup margin at route is therefore smaller than r07's (+17.6 ps).

Scan chains
-----------

Chains are stitched by placement before the tree, as before, and again
once the tree is built, each taking whole clock leaves in turn
(``runs/r08_scan_chains.rpt``): 729 to 752 flops a chain, 38 to 110 leaf
changes a chain, 1.8 to 3.7 mm of chain wire. No lock-up latch was
needed, since hold repair covers the leaf changes.

SRAM clock lead
---------------

The read paths from the SRAMs keep about 550 ps of setup slack at SS with
the lead (r07, after the clock stage), so they need none of it. The lead
serves the write inputs' 50 ps hold instead: with 52 to 61 ps of lead at SS
(29 to 35 ps at FF) only 3 hold buffers sit on SRAM inputs. A smaller lead
would add hold buffers, so the lead was left at 50 ps for every macro.

Hold buffers by class
---------------------

``scripts/hold_classes.py`` on the ECO databases of both runs:

.. list-table::
   :header-rows: 1

   * - Class
     - r07 (final)
     - r08 (after the ECO)
   * - Scan (SI pins)
     - 2,890
     - 324
   * - SRAM inputs
     - 9
     - 3
   * - Input ports (minimum input delay 0)
     - 652
     - 678
   * - Configuration copies (clk_cfg to clk_core)
     - 1,888
     - 2,430
   * - Functional
     - 140
     - 318
   * - Total
     - 5,579
     - 3,753
   * - Placed cells
     - 69,478
     - 67,726
   * - Utilization after global route
     - 60.7%
     - 59.8%
   * - Setup at SS (func)
     - +16.9 ps, sign-off
     - +9.6 ps, flow, routed
   * - Hold at FF and SS (func and shift)
     - +5.3 and +16.2 ps, sign-off
     - +6.0 and +18.6 ps, flow, after the ECO

A buffer falls in one class by what it reaches; the scan class wins where
a buffer serves both an SI pin and another path, so part of r07's scan
class also served the configuration copies. The configuration class grew
because clk_core's mean insertion rose by about 11 ps at SS against
clk_cfg (clk_cfg now leads by 6.9 ps at SS), and the functional class grew
with the wider spread of clk_core. Both are left, as planned. The r08
column's slacks are the flow's own, which time the functional constraints
with scan_en free; sign-off's follow below.

ECO route
---------

The routed database had 0 markers after 3,118 s. The ECO touched 33 nets,
and its detailed route stopped in the second iteration::

   [ERROR DRT-1231] Pin u_regfile.read_data\[142\]$_DFF_P_/D does not have access point

A first fix took that pin's net off and routed again in the same session.
That route ran its 64 iterations and ended on 296 markers (283 metal
spacing), the count that the stopped route had reached, because a route
stopped by an error leaves its partial wiring in the database. The ECO now
saves its repaired database, and each route runs in a session of its own
from it, with the wires off every net that an earlier session could not
reach. The second session routed clean::

   eco_route: session 2
   FLOW ECO wires of u_regfile._1197_ taken off after an earlier DRT-1231
   [INFO DRT-0199]   Number of violations = 0.
   FLOW ECO            setup SS     9.6 ps, hold FF     6.0 ps, hold SS    18.6 ps, cells 137735

The flow commits moved during the run. The stages up to the detailed route
are those of commit 851fe93; the ECO, the final views and the sign-off are
those of commit 36de86e and later, with the clock stage's file kept at
851fe93 so that its stamp stood (the later change to that file only moves
two loops into procedures, and on r08's stitched database gave the same
taps, misses and delay buffers).

Sign-off
--------

::

   SIGNOFF PASS papr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   signoff: 8 passed, 0 failed

The lock is not applicable in the run's own checkout, which has no shared
lock beside it; ``signoff lock`` passed in the working checkout with the
same limits. From the sign-off timing reports (``scripts/worst_paths.py``)::

   func setup at SS: slack +9.6 ps
      Startpoint: u_sequencer.process_grid$_SDFFE_PP0P_
      Endpoint: u_projector.correction_word1[15]$_DFFE_PP_
   func hold at FF: slack +6.0 ps
      Startpoint: u_in_stream.config0[86]$_DFF_P_
      Endpoint: u_in_stream.config1[10]$_DFF_P_
           0.2160 v u_in_stream.config0[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           0.2310 v hold6224/Y (BUFx2_ASAP7_75t_L)
           0.2313 v u_in_stream.config1[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   shift setup at SS: slack +914.9 ps (rst_core_n to its synchronizer)
   shift hold at FF: slack +6.0 ps, the same scan path as in func

.. list-table:: Sign-off figures against r07
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup at SS (func)
     - +16.9 ps
     - +9.6 ps
   * - Hold at FF and SS (both modes)
     - +5.3, +16.2 ps
     - +6.0, +18.6 ps
   * - Placed cells, hold buffers
     - 69,478, 5,579
     - 67,726, 3,753
   * - Wire length
     - 364,103 um
     - 353,972 um
   * - Power on the workload (estimate)
     - 44.4 mW
     - 44.3 mW
   * - IR drop VDD, VSS (estimate)
     - 2.03%, 2.65%
     - 2.05%, 2.65%
   * - Port registers from their clock's mean
     - 19.8 ps
     - 14.3 ps
   * - Tree match, SRAM lead at SS and FF
     - 18.4, 41.7, 23.3 ps
     - 18.2, 45.6, 25.3 ps
   * - Register file ports, worst
     - +14.5 ps
     - +6.4 ps
   * - SLVT cells
     - 3
     - 38

The scan shift simulation passed on all eight chains of the final netlist
(729 to 752 flops), and the four-state reset simulation passed 46 of 46
checks with 1,635 reset flops judged. The pictures by unit of the placed
and routed databases are ``r08_units_placed.png`` and
``r08_units_routed.png``.
