r06: first full pass to GDS and sign-off
========================================

Run r06 is ``make signoff`` in a clean checkout with eight threads, with the
build folder empty at the start. Synthesis to global route took about 25
minutes, the detailed route 62 minutes (0 markers after 17 iterations,
16,605 after the first), the extraction and ECO stage 39 minutes, and the
sign-off command about 8 minutes. The flow commits moved during the run
(the route inputs stayed unchanged, so no stage before the ECO ran again);
the last ECO, the final views, the sign-off and the own checks are those of
commit e62330a.

First ECO
---------

The first ECO extracted in the session that then routed, and its router met
789,309 markers by 30% of the first pass. A count showed that extraction had
cut the routed wire data from 6,833,838 entries to 3,090,356, the router's
patches among them. Extraction now runs in a session of its own that saves
nothing, and the ECO reads its SPEF for SS and FF. The legalizer also moved
cells up to 21.7 um for 21 hold buffers (908 nets touched); unchanged cells
are now locked, and 42 nets were touched.

First sign-off
--------------

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 18 pins over; worst _071798_/B 0.3337 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.6644 % (at most 3), 25.7 mV at u_input0.u_macro (33.224, 98.4)
   SIGNOFF FAIL papr (not signed off): 26 passed; failed: ir, electrical

All 18 pins sit on one net (a BUFx10 with 66 loads). The earlier stages
repaired slew with the SS libraries, whose limits are wider than FF's 320
ps; the ECO now runs repair_design with both corners loaded, which found
that net and added one buffer. The drop was measured with each assumed bump
as one point on a 1.6 um M9 strap, so the whole bump current entered at one
spot. Each bump now feeds its strap at five points across a 16 um pad, as
the integration notes assume. The scan shift simulation also failed at
elaboration on the fill and decap cells of the routed netlist, which now get
empty models.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First sign-off
     - Final
   * - Setup at SS
     - +17.4 ps
     - +16.9 ps
   * - Hold at FF
     - +5.4 ps
     - +5.3 ps
   * - Pins over slew at FF
     - 18
     - 0
   * - IR drop, VDD and VSS
     - VSS 3.66% (point bumps)
     - 2.03%, 2.65% (16 um pads)
   * - Verdict
     - FAIL, 26 passed
     - PASS, 28 passed
   * - Own checks
     - 6 of 8 (scan shift, command)
     - 8 of 8

Other figures of the final run: 69,478 placed cells, 5,921 registers, power
44.4 mW on the workload (28.0 mW of it the SRAM estimates), wire length
364,095 um, DRC clean on 44 of 216 windows with the stock markers not
judged, LVS clean with the SRAMs as black boxes. The hand-off views were
built from the final database and passed their read-back checks.
