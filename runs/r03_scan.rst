r03: register file write path and scan chains
=============================================

The r02 netlist still ANDed each register file entry's write data with its
select, although every entry has one writing port and a clock gate of its
own. Each entry now takes its bank port's data directly (commit 7fcef94).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 64,354
     - 63,372
   * - Placed cells
     - 63,329
     - 62,279
   * - Die (um)
     - 179.28 x 112.05
     - 178.85 x 111.78
   * - Setup slack at SS after placement
     - +57.2 ps
     - +70.1 ps

The placed database was then stitched into eight chains by placement
(``flow/lib/scan_stitch.tcl``):

::

   chain clock    length  polarity lanes                 wire (um)
   0     clk_core    739  inverted 8 columns by width       1224.3
   1     clk_core    739  inverted 21 rows by width         1794.1
   2     clk_core    738      true 8 columns by width       1334.5
   3     clk_core    739  inverted 6 columns by width       1218.5
   4     clk_core    738      true 8 columns by count       1550.4
   5     clk_core    738      true 6 columns by width       1244.9
   6     clk_core    738      true 22 rows by count         1695.9
   7     clk_cfg     752      true 9 rows by width          1775.1
   After stitching: worst setup slack 64.2 ps, TNS 0.0 ps
   After stitching: worst hold slack -7.5 ps

Both reset synchronizers shift from their first stage straight into their
second. ``tests/scan/run.sh`` shifted 768 bits through every chain of the
stitched netlist in Icarus and found every chain's length and polarity as
reported (8 passed, 0 failed). With two SI pins swapped in the netlist it
reports two failing chains.

The hold figure is with ideal clocks and comes from the ``cfg_*`` input
paths, which hold repair after the clock tree must fix. The scan pins
were placed by the pin placer inside one region of the south edge, so all
``scan_in`` pins sit near x = 29 um and all ``scan_out`` pins near
x = 90 um, and the eastern chains need links of up to 232 um to their pins.
Spreading one pin pair under each strip is open.
