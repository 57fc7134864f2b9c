Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases S1 to S3. Each row below gives the failing case, its severity, the fix
and the test or run that covers it. Bench runs are the ``+test=`` names of
``tb/papr_tb.sv``, and model tests are functions of ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 240 QPSK data tones at 0.5 and 16 reserved tones, the forward
       output on the reserved bins is a few LSB after the ten halvings, so
       undoing only the noise shift rounds every correction to zero.
     - serious
     - The projection scales the forward output by 2^(10 - s) with
       saturation, which restores the unscaled noise transform. STEP is an
       unsigned Q1.15 fraction.
     - ``test_peak_power_falls``, bench run ``workload``
   * - R2
     - After an in-place inverse the sample of time 1 sits at address 512,
       and a forward transform that expects natural order puts bins 0, 512,
       256 and 768 into grid word 0.
     - serious
     - The inverse is decimation in frequency (natural in, bit-reversed
       out) and the forward decimation in time (bit-reversed in, natural
       out). The specification gives every twiddle exponent.
     - ``test_inverse_transform_against_dft``,
       ``test_forward_transform_against_dft``, ``test_impulse_at_time_one``,
       every bench run
   * - R3
     - With ``in_valid`` held high, the beat after the one that fills the
       second input grid is accepted with nowhere to go.
     - serious
     - ``in_ready`` counts the beat still in flight behind the boundary
       register.
     - ``grids_full``
   * - R4
     - The first load reads a correction left by an older symbol, and with
       ITERATIONS = 0 the block streams stale data. A write of 7 runs 43,000
       cycles.
     - serious
     - C reads as zero throughout the first iteration, ITERATIONS = 0 runs
       one projection with F forced to zero, and a written value above 4 is
       stored as 4.
     - ``iterations``
   * - R5
     - A core copy of the staging registers mixes two sets when the second
       set is written before the symbol starts.
     - serious
     - CTRL.apply copies the staging set into an applied set on clk_cfg in
       one cycle, and the core copies only the applied set.
     - ``apply_set``
   * - R6
     - A core reset returns the core's copy to its reset value while the
       registers still read the applied value, and a configuration reset
       never reaches the core.
     - serious
     - The applied set lives on clk_cfg and each symbol copies it at its
       start-of-symbol beat.
     - ``core_reset``, ``cfg_reset``
   * - R7
     - If ``out_ready`` only reaches a boundary flop, a one-cycle drop loses
       or repeats a beat, and the same holds for ``cfg_bready`` and
       ``cfg_rready``.
     - serious
     - These inputs drive the load enables of their output and skid
       registers, with 470 ps inside the block for ``out_ready`` and
       1,070 ps for the AXI inputs.
     - ``ready_drops``, ``random``, placed timing of the ports
   * - R8
     - At power-on every clock gate is closed and gated valid bits keep
       their power-on value.
     - serious
     - Every clock gate's enable is ORed with the synchronized reset of its
       domain.
     - sign-off gate-level runs from random and all-ones starts, and the
       four-state reset simulation ``tests/reset/run.sh``. The latter
       judges every reset register of the RTL in the netlist against its
       reset value, after edge 4 and at the end of the hold, the 1,228
       flops behind clock gates included, and fails with every clock
       gate's enable tied low (``--tie-gate-enables``). Register file
       entries and the flops behind the unit gates have no reset value and
       are not judged.
   * - R9
     - THRESHOLD = 1 shifts the noise by 14 and overflows, and THRESHOLD =
       0 has no exponent.
     - minor
     - s = max(e - 2, 0) with saturation of the shifted noise, and A = 0
       gives s = 0.
     - ``test_threshold_limits``, ``threshold``
   * - R10
     - With the grid macros flanking a central band, the band runs at 69%
       while the block is at 56%.
     - serious
     - The grid macros stand flush with the west and east edges and the
       128x64 macros along the north edge, so the rows form one band.
     - placement density map, ``scripts/check_floorplan.py``
   * - R11
     - A quarter-wave table with one value an entry needs four reads a
       cycle for the two lanes, and a symbol then takes about 41,300
       cycles.
     - serious
     - Each entry holds a cosine and sine pair, with one port for each lane.
     - ``workload`` (symbol_cycles)
   * - R12
     - If results return to their word's own entries, 32 entries are live
       every cycle and a depth of 24 stalls.
     - serious
     - An entry is freed in the cycle of its last read, and each write port
       writes its own bank, which never holds more than two live samples.
     - the allocator assertion in ``papr_sequencer``, ``tests/latency/run.sh``
       at REGFILE_DEPTH 16, 32 and 48
   * - R13
     - Feeding the supply along whole M9 straps shows under 1% drop and
       hides the spreading that the chip grid adds.
     - serious, fixed in part
     - The drop is measured with the supply entering at assumed bump
       positions about 50 um apart for each rail. The 3% is not split with
       the chip, because this block is the only level closed here.
     - sign-off ``ir`` with the sources in ``signoff/papr.toml``
   * - R14
     - Sign-off's utilization counts the macros, and a 5 um halo keeps the
       SRAM hold buffers out of reach.
     - minor
     - Utilization is standard-cell area over the core less the macro
       footprints, measured by the project's script, and halos are about
       1 um.
     - ``scripts/check_floorplan.py``
   * - S1
     - A mask applied while symbol 2 already waits in the other input grid
       would reach symbol 2 if the copy were taken when processing starts.
     - serious
     - The copy is taken at the start-of-symbol beat and kept with its
       input grid.
     - ``mask``
   * - S2
     - With the 32 tones 8m+1 at 0.99 and A = 120, saturated noise of
       full-scale magnitude overflows a halved forward butterfly and wraps.
     - serious
     - Each noise component saturates at 23,100, so every noise magnitude
       is below 1.0 and no forward butterfly can overflow. The butterflies
       also saturate their outputs.
     - ``test_noise_saturation_keeps_forward_exact``, ``saturation``
   * - S3
     - Separate chip branches can bring ``clk_core`` 25 ps after
       ``clk_cfg``, which breaks hold on the copy of the applied set.
     - serious
     - The clock pins may differ by up to 50 ps at chip level, and that
       skew is added to the setup and hold uncertainty between the two
       clocks in both directions. Chip integration must hold the pins to it.
     - ``constraints/papr_common.sdc``, sign-off ``slack``

Changes after trial synthesis
-----------------------------

Trial synthesis at REGFILE_DEPTH = 32 gave about 104,000 cells against the
plan's 52,000, with the projector at 20,400 cells and the clipper at
40,800. The two changes below were worked through the same cases as the
plan (throughput, pass latency, register file occupancy, macro
collisions) before they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Four tones a cycle in the projector need eight 16x16 multipliers,
       while the correction macro limits the projection pass to one tone a
       cycle.
     - size
     - One tone a cycle through one complex multiplier. The projection
       latency rises from 11 to 15 cycles (limit 18) and a symbol by 16
       cycles.
     - ``tests/latency/run.sh``, every bench run
   * - A2
     - Five multiplies a sample at four samples a cycle make the clipper
       about 40,000 cells.
     - size
     - Two samples a cycle. The clip pass takes 525 cycles instead of 269,
       so a symbol takes 25,545 cycles against 26,000, with 1.75% margin
       left. The clip latency rises from 13 to 14 cycles (limit 18).
     - ``workload`` (symbol_cycles), ``tests/latency/run.sh``
   * - A3
     - The ready and valid output flops were reset by the same synchronized
       reset as the logic, so they fell one edge late and a transfer could
       be accepted at the edge where the logic entered reset.
     - serious
     - The synchronizer's output resets the port flops and a copy one flop
       later resets the logic, at entry and at release.
     - unit benches in ``tests/unit/interface/``, ``core_reset``,
       ``cfg_reset``
