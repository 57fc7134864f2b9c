r02: trial netlist at REGFILE_DEPTH 16
======================================

Commit e8041fb carries the size fixes of r01. Synthesis at both depths:

.. list-table::
   :header-rows: 1

   * - REGFILE_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
   * - 32
     - 68,329
     - 6,547
     - 8,707.9
   * - 16
     - 64,354
     - 5,921
     - 8,123.4

Depth 16 comes nearest the goal of about 50,000 placed cells and runs the
same schedule (25,545 cycles a symbol at 16, 32 and 48), so it is the depth
of the design. The die is sized from the depth-16 synthesis at 56% and
1.6:1:

::

   size_core: die 179.28 x 112.05 um, core 174.96 x 107.73 um, cells 8123 um2, macros 4254 um2, utilization 0.560
   Placement: worst setup slack 57.2 ps, TNS 0.0 ps
   standard cells                      63329
   utilization (core less macros)      55.69 %
   SLVT share                           0.00 % (0 cells)
   Checks passed in mode func on 3_3_dplace
   Checks passed in mode shift on 3_3_dplace

The worst path runs from the sequencer's twiddle exponent register
through the eighth-wave fold into the twiddle ROM register (876 ps of 933
ps required). Repair needed no SLVT cell. ``signoff run --early`` on the
placed database passed lock, placement (taps), exceptions, constrained
and sdc in both modes.

The design is still 27% over the 50,000-cell goal. The clipper (21,500
cells) and the two butterfly lanes (about 8,000 cells each) account for
most of it, and each runs at the rate that the 26,000-cycle symbol needs.

Not checked in this run: the clock tree, hold at FF, routing and
everything after placement.
