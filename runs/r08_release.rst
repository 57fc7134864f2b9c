Releases 1.0 and 1.0.1: run r08
===============================

Release 1.0 (tag ``v1.0``, commit ``901acf0``) is the database of run r08
(``runs/r08_hold.rst``), a ``make signoff`` from a clean checkout.
``signoff run signoff/papr.toml --release`` on that database passed::

   figures: bench_symbol_cycles=25545 synth_cells=63372 die_area_um2=19992 core_area_um2=18755 cell_area_um2=8609.9 wire_length_um=3.5397e+05 power_mw=44.25 period_ns=1 setup_slack_ns=0.009634 hold_slack_ns=0.005986 ...
   SIGNOFF PASS papr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff/pending`` was empty. The lock is not applicable in the run's own
checkout, which has no shared lock beside it, and ``signoff lock`` passed
in the working checkout.

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, every mode
     - +9.6 ps (func), +914.9 ps (shift)
   * - Hold at FF and SS, every mode
     - +6.0 ps, +18.6 ps
   * - Placed cells, hold buffers
     - 67,726, 3,753
   * - Die, core
     - 178.848 x 111.780 um (19,992 um2), 18,755 um2
   * - Power on the workload (estimate)
     - 44.3 mW, of which 28.0 mW SRAM
   * - IR drop VDD, VSS (estimate)
     - 2.05%, 2.65%
   * - DRC, LVS, router markers
     - clean, clean, 0

Hand-off views
--------------

``make views`` built every view from r08's final database, and each check
below ran on it.

.. list-table::
   :header-rows: 1

   * - View
     - How it was checked
   * - GDS ``papr.gds``
     - streamed from the final DEF; top cell, instance count and extent
       read back
   * - LEF ``papr.lef``
     - read back in OpenROAD: outline equal to the frozen die (178.848 x
       111.780 um, origin 0 0); 253 signal pins on their interface's edge
       and layer (north 102, west 67, east 67, south 17), none above M7;
       VDD on 7 and VSS on 8 M9 straps; obstructions leave 0 um2 of M1 to
       M9 open away from the pins
   * - Netlist ``papr.v`` and SPEF ``papr.spef``
     - a fresh timing session with each mode's flat SDC reproduced the
       sign-off slacks within the stated 1.0 ps: setup +9.63 ps at SS and
       hold +5.99 ps at FF in func, setup +914.89 ps and hold +5.99 ps in
       shift. One SPEF serves every corner, because the kit's extraction
       rules hold one corner.
   * - SDC ``papr_func.sdc``, ``papr_shift.sdc``
     - read by the same session, which times every endpoint
   * - Liberty ``papr_SS.lib``, ``papr_TT.lib``, ``papr_FF.lib``
     - written in one session a corner; 1,869 figures (setup, hold,
       clock-to-output and pin capacitance of every port of the input
       stream, output stream, AXI4-Lite, scan, and clock and reset groups)
       agree with the block's own timing of the final database within
       0.5 ps and 0.01 fF

Every view check was seen failing once on a damaged view
(``tests/views/test_views_checks.sh``, 13 cases, run on r07's views).

Not run or not judged: DRC on 172 of the 216 windows (the deck ran on 44),
the stock markers in 16 rules, devices in LVS (the kit has no LVS deck,
and the SRAMs are black boxes), antenna rules (the kit has none), and the
SRAM power and timing beyond their typical-only views, so every figure that
rests on them is an estimate. The models give one clock-to-output value
for early and late, up to 26.1 ps after the earliest arrival at SS.

Release 1.0.1
-------------

Release 1.0.1 (tag ``v1.0.1``, the commit that adds this section) carries the same
database and views as release 1.0 and changes documents only. The
integration notes give r08's figures in place of r07's, and slips in the
specification, the integration notes and this record are corrected.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/papr.toml --release``
     - SIGNOFF PASS, 30 checks, with the lock and the run record judged (r08's database in a clone of commit ``901acf0`` made beside the project); ``signoff/pending`` empty
   * - View checks seen failing on damaged views
     - 13 of 13 damaged views failed their check as expected (``tests/views/test_views_checks.sh`` on r08's views)

The run of ``--release`` on release 1.0 gave the lock as not applicable,
because its checkout had no lock beside it. From release 1.0.1 on, a
release's ``make signoff`` and ``--release`` run in a clone made beside the
project, so that the lock and the run record are judged as well::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS papr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
