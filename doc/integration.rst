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
includes the spreading in M8 and M9. Each bump is taken as a 16 um pad
that meets one M9 strap of its rail along 16 um, so your bumps must give at
least that contact (run r06: 2.03% on VDD and 2.65% on VSS, against 3.66%
on VSS with each bump as a single point). The chip's own grid drop adds to it,
and the 3% was not split between block and chip. The SRAM power in the
analysis is an estimate: 3.0 mW for each fakeram_256x128 and 1.2 mW for
each fakeram7_128x64 at full rate.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_cfg``. Hold ``scan_en`` low in
functional mode. In shift mode both clocks run at 200 MHz.

Hand-off views
--------------

``make views`` writes the views of the routed block from
``build/papr/6_final.odb`` into ``build/papr/views/`` and checks each of
them.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Rests on
   * - ``papr.gds``
     - layout
     - the final DEF, streamed with the kit's cell layouts (the fakeram
       macros stay empty, because the kit has no layout for them)
   * - ``papr.lef``
     - abstract
     - the final database, with the stream pins on M4 at the west and
       east edges, the other pins on M5 at the north and south edges,
       VDD and VSS on the M9 straps, and M1 to M9 obstructed over the
       whole block
   * - ``papr.v``
     - netlist
     - the final database without taps, fill, decaps and supply nets
   * - ``papr.spef``
     - parasitics
     - OpenRCX with the kit's ``rcx_patterns.rules``, which hold one
       corner, so the one file serves SS, TT and FF
   * - ``papr_SS.lib``
     - timing model
     - SS (0.63 V, 100 C) and ``papr.spef``, an estimate where it rests
       on the typical-only SRAM views
   * - ``papr_TT.lib``
     - timing model
     - TT (0.70 V, 25 C) and ``papr.spef``
   * - ``papr_FF.lib``
     - timing model
     - FF (0.77 V, 0 C) and ``papr.spef``, an estimate where it rests on
       the typical-only SRAM views
   * - ``papr_func.sdc``, ``papr_shift.sdc``
     - constraints
     - the mode's constraints as read on the final database with SS and
       FF loaded, flattened so that they source nothing

Each timing model covers functional mode and is written in a session that
loads only its own corner's Liberty, with the clocks propagated. The
inputs have no driving cell in that session, so every arc counts from the
block's pin, and your driver's delay and slew add to it. Delays and checks
are nominal. The block's 5% derates, the 10% SRAM derate and the clock
uncertainty are not in the models, so you must apply your own OCV and
uncertainty at chip level. The setup values of the input ports are
negative, because the clock tree inside the block is longer than the
input paths. The models give the latency of that tree as the minimum and
maximum clock tree path of each clock pin.

The fakeram SRAM macros have only a typical Liberty view, which every
corner uses. The header of each model names the ports whose arcs start or
end at an SRAM, and those arcs are estimates at SS and FF. Every port of
the current netlist is registered, so no port arc does, and only the SRAM
clock pin loads in the clock tree latencies rest on the typical data.

The block's own constraints count the port budgets from the mean clock
arrival at the port registers, which the sign-off procedures find when the
constraints are read. The flat files hold the result instead: each budget
refers by ``-reference_pin`` to the register clock pin that lies nearest
the mean at both SS and FF. They keep the driving cell and loads of the
block's constraints. Scan shift has no timing model, so you time the scan
ports in shift mode with ``papr_shift.sdc``, the netlist and the SPEF.

``make views`` checks the views as follows:

* The abstract is read back in OpenROAD. Every signal pin must lie on the
  edge and layer of its interface, every netlist port must have a pin,
  both supplies must have M9 straps, and M1 to M9 must be obstructed.
* The netlist must link with its 6 SRAM macros, hold exactly the
  database's instances less taps and fill, and have the database's ports.
* The SPEF must annotate every net of the netlist that has a load, and
  each of them completely.
* Each flat SDC must read on the netlist without any other file and
  without a warning.
* The three models are read together in OpenSTA, one corner each. Their
  pins must match the database, and the clock-to-output, setup and hold
  arcs of ``out_valid``, ``in_data[0]``, ``cfg_rdata[0]`` and
  ``cfg_wdata[0]`` must shrink in magnitude from SS to TT to FF.
* The layout must have the single top cell ``papr``, every placed
  instance of the database, and an extent inside the die.

So far the views have been built and checked only on the globally routed
database of run r04, with parasitics estimated from the global route in
place of the SPEF. The extraction and the SPEF check have not run yet,
because they need the detailed routes.
