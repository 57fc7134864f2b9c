Runs
====

Each row is one run of the flow on the committed RTL of its commit. Slack
is the worst clk_core setup slack at the SS corner with 5% derates, the
SDC's uncertainty, scan flops and clock gates, and ideal clocks before the
tree. Area is the standard-cell area with taps, and utilization is the
project's own figure (cells and taps over the core less the macros).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - r01
     - e724b99, depth 32
     - placement
     - 104,177
     - 216.00 x 135.00
     - +64.4
     - 0
     - not run
     - not run
     - not run
     - 13,022
     - 55.6%
   * - r02
     - e8041fb, depth 16
     - placement
     - 63,329
     - 179.28 x 112.05
     - +57.2
     - 0
     - not run
     - not run
     - not run
     - 8,128
     - 55.7%
   * - r03
     - 7fcef94, depth 16
     - scan stitched
     - 62,279
     - 178.85 x 111.78
     - +64.2
     - 0
     - -7.5 ps, ideal clocks
     - not run
     - not run
     - 8,039
     - 55.4%

   * - r04
     - r03 and its clock stage
     - global route
     - 69,052
     - 178.85 x 111.78
     - +6.5
     - 0
     - +5.0 ps at FF
     - 0
     - not run
     - not run
     - 59.9%

   * - r05
     - r04's database, route stage
     - detailed route, stopped
     - 69,052
     - 178.85 x 111.78
     - as r04
     - 0
     - as r04
     - 0
     - 12,890 markers when stopped
     - as r04
     - 59.9%

   * - r06
     - e62330a, RTL 7fcef94
     - GDS and full sign-off, SIGNOFF PASS
     - 69,478
     - 178.85 x 111.78
     - +16.9
     - 0
     - +5.3 ps at FF
     - 0
     - 0
     - 8,737
     - 60.7% after global route

   * - r07
     - acdc7b7, RTL 7fcef94, lock with the outline goal
     - GDS and full sign-off, SIGNOFF PASS
     - 69,478
     - 178.85 x 111.78
     - +16.9
     - 0
     - +5.3 ps at FF
     - 0
     - 0
     - 8,737
     - 60.7% after global route

   * - r08
     - 851fe93 (ECO and later stages 36de86e), RTL 7fcef94
     - GDS and full sign-off, SIGNOFF PASS
     - 67,726
     - 178.85 x 111.78
     - +9.6
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 8,610
     - 59.8% after global route

   * - r09
     - 06cb2c1, RTL 06cb2c1
     - detailed route, stopped when the machine was shut down
     - 65,726
     - 178.85 x 111.78
     - -74.2 at global route
     - not read
     - 1,156 hold buffers at global route
     - 0
     - not run
     - not read
     - not read

   * - r10
     - a299c65, RTL a299c65
     - GDS and full sign-off, SIGNOFF FAIL (VSS drop 3.53%)
     - 66,539
     - 178.85 x 111.78
     - +11.4
     - 0
     - +6.1 ps at FF
     - 0
     - 0
     - 8,636
     - 60.0% after global route

   * - r11
     - bbf22ef, RTL a299c65
     - GDS and full sign-off, SIGNOFF FAIL (VSS drop 3.50%)
     - 66,528
     - 178.85 x 111.78
     - +41.1
     - 0
     - +6.2 ps at FF
     - 0
     - 0
     - not read
     - 60.0% after global route

   * - r12
     - 9c45ec3, RTL a299c65
     - GDS and full sign-off, SIGNOFF FAIL (one clock pin 60.7 ps at TT)
     - 66,519
     - 178.85 x 111.78
     - +35.6
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 8,633
     - 60.0% after global route

   * - r13
     - 64b66f6 (views 214b8d4), RTL a299c65
     - GDS and full sign-off, SIGNOFF PASS; views checked, ``--release`` PASS
     - 66,519
     - 178.85 x 111.78
     - +35.6
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 8,633
     - 60.0% after global route
   * - r14
     - 8aa71c8, ECO ``sram_shift`` on r13's database, patched RTL
     - ECO to GDS and its sign-off, SIGNOFF PASS
     - 66,535
     - 178.85 x 111.78
     - +37.5
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 8,635
     - 60.0% after global route, as r13

   * - r16
     - 8c879a5, compact derivative, development build
     - GDS and sign-off, SIGNOFF FAIL (electrical: 394 SE pins over the slew limit; record)
     - 65,768
     - 169.34 x 105.84
     - +40.2
     - 0
     - +6.2 ps at FF
     - 0
     - 0
     - 8,526
     - 68.6% after global route

   * - r17
     - b27e773, compact derivative, scan enable tree by bins
     - global route (1,682 hold buffers); detailed route stopped with the session, repeated to global route in r18's session
     - 66,093
     - 169.34 x 105.84
     - +30.1 at global route
     - 0
     - +6.0 ps at FF
     - 0
     - not run
     - not run
     - 68.8% after global route

   * - r18
     - r17 with scan enable leaves of at most 48 pins and the entry gates balanced
     - global route (1,385 hold buffers), then a probe of the clock stage
     - 65,848
     - 169.34 x 105.84
     - +31.6 at global route
     - 0
     - +5.5 ps at FF
     - 0
     - not run
     - not run
     - 68.5% after global route

   * - r19
     - 5720ab6, compact derivative, trees legalized before the balance
     - GDS and sign-off, every check but the run record passed (development build)
     - 65,651
     - 169.34 x 105.84
     - +27.9
     - 0
     - +6.1 ps at FF
     - 0
     - 0
     - 8,495
     - 68.4% after global route
   * - r15
     - 487d858, release 1.1 rebuilt and ECO ``sram_shift`` on it
     - GDS, ECO and both sign-offs, SIGNOFF PASS; ECO views checked, ``--release`` PASS
     - 66,535
     - 178.85 x 111.78
     - +37.5 (1.1: +35.6)
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 8,635
     - 60.0% after global route, as r13

Releases
--------

A release is a commit of main whose database has passed ``signoff run
--release`` on its configuration (``signoff/papr.toml``, and from 1.2
``signoff/papr_sram_shift.toml``) and whose hand-off views ``make views``
(from 1.2 ``make views-sram_shift``) has checked. A checkout made for review carries no tags, so each release is
named by its commit as well as by its tag.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - Run
     - ``signoff run --release``
     - Views checked
   * - 1.0
     - ``v1.0``
     - ``901acf0``
     - r08
     - SIGNOFF PASS (29 checks, ``signoff/pending`` empty)
     - ``make views``, every check passed
   * - 1.0.1
     - ``v1.0.1``
     - ``2b477ea``
     - r08 (same database), documents only
     - SIGNOFF PASS (30 checks, lock and run record judged, ``signoff/pending`` empty)
     - as 1.0, and the 13 failing cases of ``tests/views`` on r08's views

   * - 1.1
     - ``v1.1``
     - ``beaa9f4``
     - r13
     - SIGNOFF PASS (30 checks, lock and run record judged, ``signoff/pending`` empty)
     - ``make views`` at 214b8d4, every check passed, and the 13 failing cases of ``tests/views`` on r13's views
   * - 1.2
     - ``v1.2``
     - the commit that adds this row
     - r15 (``make signoff`` at 487d858)
     - SIGNOFF PASS of ``signoff/papr_sram_shift.toml`` (30 checks, lock and run record judged, ``signoff/pending`` empty)
     - ``make views-sram_shift``, every check passed, and the 13 failing cases of ``tests/views`` on r15's ECO views

The candidate runs r09 to r12 of release 1.1 were not released. r12 (commit
9c45ec3) gave SIGNOFF FAIL on one clock pin 0.7 ps over the slew limit at
TT (``r12_candidate.rst``), which r13 mends in the ECO stage.

Records
-------

The run records are ``r01_trial.rst``, ``r02_depth16.rst``, ``r03_scan.rst``,
``r04_clock.rst``, ``r05_checks.rst``, ``r06_signoff.rst``,
``r07_baseline.rst``, ``r08_hold.rst``, the release record
``r08_release.rst``, and the release 1.1 candidates ``r09_candidate.rst``,
``r10_candidate.rst``, ``r11_candidate.rst`` and ``r12_candidate.rst``
(pictures by unit ``r12_units_placed.png`` and ``r12_units_routed.png``,
which r13 and r15 repeat), the release 1.1 record ``r13_release.rst``, the
record of ECO ``sram_shift`` ``r14_sram_shift.rst``, the release 1.2
record ``r15_release.rst``, the compact derivative's records
``r16_compact.rst`` and ``r19_compact.rst`` (runs r17 to r19, picture by
unit ``r19_units_routed.png``), with the routed picture
``r06_layout.png``, the pictures by unit of r07 and r08
(``r07_units_placed.png``, ``r07_units_routed.png``,
``r08_units_placed.png``, ``r08_units_routed.png``) and r08's chains
(``r08_scan_chains.rpt``). ``signoff.csv`` holds the figures that
the sign-off command recorded for r13 (``papr``) and for r14
(``papr-sram_shift``). The
placement picture of r03 is ``r03_place.png`` and its chains are listed in
``r03_scan_chains.rpt``.
