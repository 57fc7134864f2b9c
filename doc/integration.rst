Integration notes
=================

The block is one flat hard macro, and a transmit baseband chip places 16
copies of it, one for each carrier. These notes list what you must provide
at chip level for the block's own sign-off to hold.

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_cfg`` (500 MHz) must come from one source
with their rising edges aligned, because the block times the paths between
them as synchronous. The block's constraints allow up to 50 ps of skew
between the two clock pins, added to the setup and hold uncertainty of
every path between the clocks. You must hold the pin-to-pin skew of each
copy within 50 ps in the chip's clock tree, and check it in chip timing,
because the block's timing model does not expose the register paths that
depend on it.

Resets
------

Each reset is synchronized inside the block. Drive ``rst_core_n`` and
``rst_cfg_n`` from any source, low for at least four cycles of the
domain's clock. The reset pins are timed only by a maximum delay of one
period of their clock.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - input stream, ``in_*``
     - west
     - 400 ps in and out (symbol mapper adjacent)
   * - output stream, ``out_*``
     - east
     - 500 ps in and out (IFFT block across a channel)
   * - AXI4-Lite, ``cfg_*``
     - north
     - 900 ps in and out of the 2 ns period
   * - scan, ``scan_*``
     - south
     - 1.0 ns in and out in shift mode

The budgets count from the mean clock arrival at the block's port
registers. ``out_ready``, ``cfg_bready`` and ``cfg_rready`` drive load
enables inside the block and use the time the budget leaves.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The static IR-drop limit
of 3% per rail is measured with the supply entering at assumed bump
positions about 50 um apart for each rail, on the M9 straps, so the figure
includes the spreading in M8 and M9. The chip's own grid drop adds to it,
and the 3% was not split between block and chip. The SRAM power in the
analysis is an estimate: 3.0 mW for each fakeram_256x128 and 1.2 mW for
each fakeram7_128x64 at full rate.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_cfg``. Hold ``scan_en`` low in
functional mode. In shift mode both clocks run at 200 MHz.
