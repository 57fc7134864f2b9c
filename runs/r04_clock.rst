r04: clock trees, repair and global route
=========================================

The stitched database of r03 went through the clock stage
(``flow/lib/cts.tcl`` with the settings and reasons in
``flow/papr/clock.tcl``) and a global route, with the SS and FF libraries
loaded and the SDC read again after the tree (``make grt``).

::

   After the tree             setup SS    -2.2 ps, hold FF   -65.0 ps, hold SS   -77.2 ps, hold buffers     0
   Repaired                   setup SS    58.4 ps, hold FF     6.4 ps, hold SS    12.4 ps, hold buffers  5685, cells  68959
   Global route: usage 24.49% of 2457981, overflow 0
   Global route repaired      setup SS     6.5 ps, hold FF     5.0 ps, hold SS     8.0 ps, hold buffers  5778, cells  69052, utilization 59.93 %

.. list-table:: Clock trees at SS (FF in brackets), ps
   :header-rows: 1

   * - Clock or group
     - Registers
     - Mean insertion
     - Spread
   * - clk_core
     - 5,169
     - 326.2 (187.7)
     - 42.6 (28.6)
   * - register file subtree
     - 768
     - 336.8 (194.7)
     - 26.6 (12.2)
   * - clk_cfg
     - 752
     - 327.7 (197.1)
     - 40.3 (23.4)

The two trees' mean insertions differ by 1.5 ps at SS and 9.4 ps at FF,
against the aim of about 20 ps. The six SRAM clock pins hang 48 to 55 ps
ahead of the flops at SS (28 to 34 ps at FF). The port registers lie
within 17.4 ps of their mean at SS.

The 5,778 hold buffers are mostly on the copies of the applied set from
clk_cfg into clk_core, which carry the 50 ps of pin skew in their hold
uncertainty, and on the SRAM inputs, which need 50 ps of hold.

Not run: detailed routing, extraction and every check after it. The hold
and setup figures are the flow's own, with global-route parasitics, not
sign-off's.

Open points seen in this run:

* About 2,500 hold buffers sit on scan-in pins, because chains cross clock
  branches. Stitching each chain within one branch should remove most of
  them.
* About 450 hold buffers are on ``in_data`` and about 300 on the ``cfg_*``
  inputs, from the minimum input delay of 0 ps.
* The tree builder splits clk_core at the port into a clock-gate tree and a
  register tree, with a delay chain of about 110 ps on the register side.
  Paths between them get no credit for a common clock path, which costs
  roughly 15 to 20 ps of setup at SS.
* The port registers lie up to 22.5 ps from their mean after the global
  route, against sign-off's 30 ps on ASAP7, which leaves a thin margin.
* The register file subtree is the tree builder's clustered tree with
  delay balancing of the gated branches, not a zero-skew merge.
* The same stage on r02's database, before stitching, gave setup +3.4 ps
  and hold +5.7 ps at global route with 3,319 hold buffers. Identical runs
  moved the hold figure before repair between -7.9 and +2.9 ps.
