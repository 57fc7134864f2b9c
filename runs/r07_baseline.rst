r07: sign-off at the locked outline, before the hold work
=========================================================

Run r07 is ``make signoff`` from a clean checkout at commit acdc7b7, with
eight threads and an empty build folder. Its flow is that of r06, and the
lock now holds the outline goal (die area at most 19,992 um2). It gives the
figures that the hold work of r08 is measured against.

The run repeated r06 exactly: the same cell count (69,478), the same slacks
and the same wire length within 8 um. Synthesis to global route took 18
minutes, the detailed route 59, the ECO 41 and the sign-off command 9.

::

   SIGNOFF PASS papr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   FLOW ECO            setup SS    16.9 ps, hold FF     5.3 ps, hold SS    16.2 ps, cells 138596
   Global route: usage 25.18% of 2458004, overflow 0

All eight of the project's own checks passed (scan shift, four-state reset
with the control outputs judged, floorplan, Vt mix, clocks, register-file
ports, latencies).

Worst paths
-----------

From the sign-off timing reports (``scripts/worst_paths.py``)::

   func setup at SS: slack +16.9 ps
      Startpoint: u_sequencer.process_grid$_SDFFE_PP0P_
      Endpoint: u_clipper.square_sum[17]$_DFF_P_
   func hold at FF: slack +5.3 ps
      Startpoint: u_in_stream.config0[143]$_DFF_P_
      Endpoint: u_in_stream.config1[143]$_DFF_P_
           0.1913 v u_in_stream.config0[143]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           0.2030 v hold8990/Y (BUFx2_ASAP7_75t_L)
           0.2130 v hold6327/Y (BUFx2_ASAP7_75t_L)
           0.2130 v u_in_stream.config1[143]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   shift setup at SS: slack +898.1 ps (rst_core_n to its synchronizer)
   shift hold at FF: slack +5.3 ps, the same scan path as in func

The worst hold path in both modes is a shift path between two flops next to
each other on a chain, with two hold buffers on it. The sign-off command
times the SI pin in the functional mode too.

Hold buffers by class
---------------------

``scripts/hold_classes.py`` puts each hold buffer of the final database in
one class, by what it reaches through buffers and a cone of up to six
logic levels: an SI pin (scan), an SRAM input, a capture flop on clk_core
from a clk_cfg flop (configuration copy), an input port, or else a
functional path.

.. list-table:: Hold buffers of r07's final database
   :header-rows: 1

   * - Class
     - Buffers
   * - Scan (SI pins)
     - 2,890
   * - SRAM inputs
     - 9
   * - Input ports
     - 652
   * - Configuration copies
     - 1,888
   * - Functional
     - 140
   * - Total
     - 5,579 of 69,478 placed cells

Power
-----

The command gives 44.4 mW on the workload, of which 28.0 mW is SRAM power.
Its instance table (``power/instances.tsv``) gives each fakeram_256x128
2.96 mW and each fakeram7_128x64 2.82 mW from the fakeram Liberty views,
17.2 mW in all and nearly all of it internal power on the clock pin. The
command then adds the limits' own estimates to each instance (3.0 mW per
256x128 and 1.2 mW per 128x64, 10.8 mW in all), which makes the 28.0 mW.
Both parts are estimates, since the fakeram views are typical-only
placeholders, so the SRAM power, the 44.4 mW total and the IR figures that
rest on them are estimates. Counting both parts puts more current into the
grid than the requirements' 10.8 mW, so the IR figure errs on the safe side.
