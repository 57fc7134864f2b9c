r01: trial netlist at REGFILE_DEPTH 32
======================================

The first full synthesis of the complete RTL (commit e724b99) at the
planned depth of 32 gave 105,998 cells, twice the plan's 52,000. The die
was sized from it at 56% and 1.6:1 (216.00 x 135.00 um) and the design was
placed at 1.0 GHz.

::

   standard cells     105998
     logic             97856
     flops              8105
   Placement: worst setup slack 64.4 ps, TNS 0.0 ps
   utilization (core less macros)      55.63 %

Timing was met at placement, so the run decided size, not speed. A
synthesis that kept the unit hierarchy showed where the cells went.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - papr_clipper
     - 43,567
     - 12,000
   * - papr_regfile (before flattening)
     - 20,835
     - 18,000
   * - papr_projector
     - 20,485
     - 3,500
   * - papr_butterfly, each
     - 10,383
     - 4,000
   * - papr_cfg
     - 4,392
     - 2,500
   * - papr_in_stream
     - 3,404
     - 1,000

The plan's estimates assumed far less per multiplier than the ASAP7 cells
give. The clipper needs five 16 x 16 products a sample at four samples a
cycle, and the projector eight products for four tones a cycle, although
the correction macro limits the projection pass to one tone a cycle.

Fixes that followed, each reviewed as a change to the plan
(``doc/design_review.rst``, rows A1 to A3):

* the projector takes one tone a cycle (20,400 to 7,500 cells),
* the clipper takes two samples a cycle (40,800 to 21,500 cells), which
  leaves a symbol at 25,545 cycles against 26,000,
* the configuration copies and staging registers sit behind clock gates
  instead of load muxes (about 3,700 cells fewer),
* the register file depth is set to 16, because no bank ever holds more
  than two live samples and the entries above 16 are never written.

Not checked in this run: the clock tree, hold, routing and everything after
placement.
