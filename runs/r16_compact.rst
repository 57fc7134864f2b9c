Run r16: compact derivative, development build
==============================================

Run r16 is the first build of ``papr_compact`` (commits 9bd68a6 and
8c879a5), in a development build folder at 7 threads, through GDS and the
sign-off command. It was stopped at sign-off by two misses, and run r17
(commit after 8c879a5 with the new scan enable tree) was started and had
reached global route when the work landed.

Floorplan and global route
--------------------------

The outline check read ``utilization 66.2% (at most 68%)``, and the
floorplan ``North macros: buffer gaps 25.35 um, middle gap 2.00 um``. The
global placer saw ``Utilization: 75.428 %`` outside the zone and
``71.726 %`` in it. Global route had ``usage 26.01% of 2143649, overflow 0``
(M2 51.95%, M3 38.00%, M4 35.16%, M5 8.73%, M6 13.68%, M7 0.30%).

The first tree stage stopped with ``[ERROR RSZ-0025] max utilization
reached``, since the resizer counts the macros into its utilization (75.9%
against the released 0.75), so the derivative's clock and ECO settings give
it 0.85. Detailed route ended with ``FLOW route markers 0`` in 4,012 s, and
the post-route ECO routed in one session in 2,115 s (no DRT-1231).

Sign-off
--------

``SIGNOFF FAIL papr_compact (not signed off): 27 passed; failed:
electrical, record``, run on a copy of the final database in which the two
scan enable buffers were renamed (below). 

- The netlist read stopped first on ``Cannot add cell `\scan_enable_sram'
  because a signal with the same name was already created``: the scan
  enable stage gave a buffer and its net one name. Fixed in the stage.
- ``fail slew/func/SS: 394 pins over; worst
  u_projector.input_word0[59]$_DFFE_PP_/SE 0.465 ns (at most 0.32)``. The
  resizer had buffered the SE net as chains of BUFx24 repeaters with nets of
  60 to 125 loads. That pin read 242 ps at global route and 313 ps after
  the detailed route, and 520 SE pins were over the limit there (538 ps). The
  post-route repair saw 19 slew violations and not these. The scan enable
  stage now builds the tree itself over a 12 by 8 grid of bins; run r17
  must show it routed.
- ``runs/signoff.csv has no row for papr_compact``: expected until the
  release run records it.

.. list-table:: Run r16 against release 1.2 (run r15)
   :header-rows: 1

   * - Figure
     - 1.2 (r15)
     - r16
   * - Die
     - 19,992 um2
     - 17,923 um2, 1.600:1
   * - Utilization at the floorplan, after global route
     - 57.1%, 60.0%
     - 66.2%, 68.6%
   * - Overflow, router markers
     - 0, 0
     - 0, 0 (DRC and LVS pass)
   * - Setup at SS, func
     - +37.5 ps
     - +40.2 ps
   * - ``scan_en`` to SRAM gate and chip enables, SS
     - +102.9 ps
     - +92.3 ps (``u_grid1`` ENA), +149.5 ps (``ce_in``)
   * - Hold at FF, SS
     - +6.0 ps, +22.3 ps
     - +6.2 ps, +9.1 ps; ``scan_en`` at FF +38.4 ps (``u_corr0`` ``ce_in``)
   * - Power on the workload (estimate)
     - 33.93 mW
     - 33.56 mW
   * - Hold buffers
     - 1,189
     - 1,391
   * - Placed cells
     - 66,535
     - 65,768
   * - Static IR drop, VDD and VSS
     - 1.70%, 2.35%
     - 1.73%, 2.49%
   * - Own checks
     - 8 of 8
     - 7 of 7 run (floorplan, vt_mix, clocks, regfile_ports, reset, scan
       shift, latency); clocks and regfile_ports after the SPEF's instance
       names were renamed to match the copy

The ``scan_en`` figures come from an STA session on the copy with the
sign-off SPEF, one corner a session. At global route r17 reads ``usage
26.58%, overflow 0``, setup +30.3 ps and hold +5.9 ps at FF, but 1,682 hold
buffers against the target of 1,400, about 290 more than r16 at the same
stage; the cause is not yet known. Not run: views of the derivative, the
release run.
