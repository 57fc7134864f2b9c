r08: hold at its causes, stopped in the ECO route
================================================

Run r08 is ``make signoff`` from a clean checkout at commit 851fe93, with
eight threads and an empty build folder. It is the first run of the flow
with the frozen outline in the settings, the register tree hung on the
gate tree, the scan chains ordered by clock leaf after the tree, and the
scan pin pairs spread along the south edge. It reached the detailed route
with 0 markers and met setup and hold there, but its ECO route did not
converge, so it has no sign-off and r07 stays the signed-off run.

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
changes a chain, 1.8 to 3.7 mm of chain wire. The scan shift simulation
passed on all eight chains of a trial clock stage with the same chain code
on r07's placement (742 to 752 flops a chain); it did not run on r08's own
databases, which have no final netlist.
No lock-up latch was needed.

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
with the wider spread of clk_core. Both are left, as planned. The flow's
figures for r08 time the functional constraints with scan_en free, which
covers the shift paths at 1 GHz, and are not sign-off's.

ECO route
---------

The routed database had 0 markers after 3,118 s. The ECO touched 33 nets,
and its detailed route stopped in the second iteration::

   [ERROR DRT-1231] Pin u_regfile.read_data\[142\]$_DFF_P_/D does not have access point

The ECO stage now takes the wires of that pin's net off and routes again
in the same session. That route ran its 64 iterations and ended on 296
markers (283 metal spacing; VDD or VSS is named 216 times among their sources), the
count that the stopped route had reached when it stopped, so the stopped
route's partial wiring stays in the database. The next step is to restart
the route from a database saved before the first attempt, in a session of
its own, and to find which new cell takes the flop's pin access.

Not run for r08: a sign-off with 0 routing markers, and therefore the
views and the release bars. The unit pictures and the size table in the
specification use r07.
