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

Release 1.1 changes
-------------------

The release 1.1 work recovers setup margin, SRAM clock power and hold buffers with
the function, ports, clocks and outline of 1.0. Its plan was reviewed before
the work started (rows P1 to P5). The changes that alter the architecture,
the SRAM clock gates and the falling-edge capture of the configuration
copies, were then reviewed apart from their design by working the cases
below through the RTL, with scratch simulations of a gated macro, the copy
timing and a core reset in mid-pass, and a run of the locked bench against
poisoned macro models (rows V1 to V8).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Copies of the grid-select register share its input, enable, reset
       and clock, so synthesis merges them back into one flop of about 230
       loads. A copy behind a unit's clock gate misses a grid change made
       while that gate is shut, and the next symbol is not bit-exact.
     - serious
     - Seven copies, each with the keep attribute, all on the free-running
       ``clk_core``.
     - copy count in the synthesized netlist (seven flops), locked bench on
       RTL and netlists
   * - P2
     - A registered SRAM enable is low in the cycle of the access and
       blocks that edge, so the write is lost. Behind a gate the SRAM clock
       pins are off the ``clk_core`` net where the clock stage gives them
       their lead, and the write hold comes back as buffers.
     - serious
     - Each gate is enabled by its macro's own chip enable, and the clock
       stage gives the gate the lead plus its own delay.
     - locked bench, ``papr_wrappers_tb``, SRAM class of
       ``scripts/hold_classes.py``
   * - P3
     - Moving the ``clk_cfg`` tree to remove the copies' hold buffers puts
       its pin 60 to 80 ps early at SS once the chip balances each pin to
       the block's insertion delay, past the 50 ps pin skew of the
       integration notes.
     - serious
     - The two trees' means stay within about 20 ps, and the copies capture
       on the falling edge, with their half-cycle paths timed and the
       flops behind one rising-edge flop at the head of their chain.
     - insertion match in the clock report, configuration class of
       ``scripts/hold_classes.py`` (none in runs r09 to r12)
   * - P4
     - One delay buffer is about 16 ps at SS, so removing the extra one on
       the register-file subtree brings 64.9 ps to about 49 ps, and the
       branch balance rule adds it again.
     - minor
     - Target 50 ps. The branch balance takes back a buffer that leaves its
       branch further off, and puts none on the register file subtree,
       which run r10 showed late at global route although the balance had
       judged it early.
     - ``clk_core`` spread at SS in the clock report
   * - P5
     - The second ECO route session alone takes about half of 3,659 s, so
       removing the failing first session does not reach 20 minutes.
     - minor
     - Target one session within 30 minutes, with its start-up and
       iterations recorded.
     - ECO route log of the release run
   * - V1
     - A gated macro written in one cycle and read in the next, with the
       enable low between accesses: the write must be held and the read
       data must stay at the last read.
     - none found
     - The gate passes exactly the edges of the cycles with the chip
       enable high, so the macro sees the same accesses as an ungated one.
     - ``papr_wrappers_tb`` (ungated macro compared every cycle), locked
       bench
   * - V2
     - The SRAM clock lead behind a gate: the clock stage must place the
       gate's clock pin earlier by the gate's own delay.
     - none found
     - The clock stage hangs each gate on the tree ahead of the flops, with
       one buffer from the gate to the macro pin, and reports the lead at
       the macro pin.
     - SRAM lead in the clock report
   * - V3
     - The falling-edge copies feed the sequencer's reserved-tone mask and
       the projector's spill bounds through the grid multiplexer in half a
       cycle. At placement in run r09 these paths had +3.1 ps and +16.1 ps.
     - serious
     - The spill bounds and both mask halves are registered on the rising
       edge behind the multiplexer, like the threshold, so only the copy
       into that register is a half-cycle path.
     - setup at SS, sign-off ``slack``
   * - V4
     - A falling-edge flop at the head of a scan chain has half a cycle
       from ``scan_in``, whose input delay and route took run r09's
       functional setup from +18.5 ps to -69.1 ps at stitching.
     - serious
     - One rising-edge flop heads each chain, and the chain changes edge
       only twice. A chain with falling-edge flops shifts in one cycle
       less than its flop count.
     - scan shift simulation of every chain, setup at SS
   * - V5
     - With ``scan_en`` high every SRAM gate is open and the macros' chip
       and write enables come from scan flops, so the macros are clocked,
       and may be written, on every shift cycle.
     - weakness, fixed by ECO ``sram_shift``
     - None in 1.1. In ECO ``sram_shift`` each wrapper ANDs its chip enable
       with the inverse of ``scan_en`` for both the macro and its clock
       gate, and the gate's SE pin is tied low, so the gates stay shut
       while the chains shift.
     - the ECO's scan shift simulation, which checks at every edge that no
       macro is clocked or accessed while ``scan_en`` is high, and that the
       contents of every macro are unchanged across a shift
   * - V6
     - A core reset in mid-pass with a macro's gate open.
     - none found
     - The SRAM gates are not opened by reset, and every chip enable is
       low while the sequencer and the streams are in reset, so the gate
       shuts. The macros hold no state that a reset must reach.
     - bench runs ``core_reset`` and ``cfg_reset``
   * - V7
     - Status reads from ``clk_core`` counters into the ``clk_cfg`` read
       data register keep a rising-edge capture and the hold uncertainty
       between the clocks.
     - none found
     - Unchanged. Their hold buffers are counted as their own class.
     - status class of ``scripts/hold_classes.py``
   * - V8
     - A falling-edge copy taken at the start-of-symbol must see the same
       applied set as the next rising edge, whatever the phase of an
       apply.
     - none found
     - The applied set changes only at ``clk_cfg`` edges, which are rising
       ``clk_core`` edges, so the falling edge between them sees the set of
       the next rising edge.
     - ``papr_in_stream_tb`` (copies against a rising-edge copy at every
       edge), bench run ``apply_set``

ECO sram_shift
--------------

ECO ``sram_shift`` holds the macros still in scan shift (row V5) on the
routed 1.1 database. Its netlist edit adds an AND2x2 at the old driver of
each wrapper's enable, a TIELOx1 at each SRAM gate's SE pin, a BUFx6f at
the ``scan_en`` port that drives the whole tree, and a branch of its own to
the wrappers (an INVx4 and one BUFx6f each for the west and east
wrappers). The gates are held shut in shift rather than forced open,
because a macro holds no scan flop, so an open gate would only add the
macros' clock power to the shift power. The mode constraints set the scan
case on the SE pins of the scan flops and unit gates instead of the port,
and give ``scan_en`` 400 ps in func and 1,000 ps in shift. The cases below
were worked through the patched wrappers with a scratch simulation of
``papr_sram_spectrum`` and the ICG and macro models, and through STA of the
ECO's final database of run r14 and of r13's ``6_final.odb`` with their
SPEF, one corner a session. FF was timed with the SS extraction, because
the sign-off's FF parasitics are the same file as its SS ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write to ``u_input0`` is set up for edge k while ``scan_en``
       rises in cycle k-1, once with the clock high and once with it low.
       The same write is repeated with ``scan_en`` rising 0.1 ns after
       edge k.
     - none found
     - With ``scan_en`` rising before edge k the write is dropped and
       ``read_data`` keeps the last read, which is intended, since the
       flops shift at edge k. The write at edge k completes. The gate's
       latch is open only while CLK is low and GCLK is CLK AND latch, so a
       change of ENA in either half reaches the macro only as a whole
       pulse from the next rising edge. A partial pulse needs ENA inside
       the setup or hold window of the gate, which rows E3 and E4 bound.
     - scratch simulation (no narrow pulse at the macro clock), the ECO's
       scan shift simulation
   * - E2
     - ``scan_en`` falls before a single capture edge, the loaded state
       reads a word at that edge and writes another at the next.
     - weakness
     - None. The macro is accessed at the capture edge whenever the loaded
       state enables it, and a write there changes its contents. The read
       word reaches ``read_data`` after the capture edge, and the next
       edge already shifts, so with one capture edge no read is observed.
       ``read_data`` holds that word through the next shift, so the next
       capture sees the last read of the previous pattern. A test may
       assume that contents and ``read_data`` are unchanged across a
       shift, and needs two capture edges to observe a read.
     - scratch simulation. The ECO's scan shift simulation has one
       capture cycle and judges the macros over the shifts only.
   * - E3
     - ``scan_en`` falls 400 ps after the reference register clock at SS
       and must reach each gate's ENA ahead of the gate's clock, which
       arrives about 156 ps ahead of that register at ``u_grid1``, more
       than the 50 ps lead of the macro pins.
     - none found
     - The branch from the port buffer through the inverter, the east
       buffer and the AND leaves +102.9 ps at ``u_grid1`` ENA after 30 ps
       uncertainty and the gate's setup. The worst chip enable has
       +161.7 ps (``u_grid0``). Through the AND the functional enables
       keep at least +386.2 ps at ENA (``u_corr0``, 1.1: +388.2 ps). The
       block's worst setup at SS is +37.5 ps (1.1: +35.6 ps).
     - sign-off ``slack`` of the ECO's configuration, STA of r14's
       database at SS
   * - E4
     - ``scan_en`` rises at 0 ps input delay just after an edge at which a
       macro is accessed, and the functional enables reach ``ce_in`` and
       ENA one gate later, at FF.
     - none found
     - From ``scan_en`` the worst hold is +71.1 ps at ``ce_in``
       (``u_corr1``) and +172.8 ps at ENA (``u_grid0``). The functional
       enables have +21.5 ps at ``ce_in`` (``u_grid0``, 1.1: +11.6 ps) and
       +108.8 ps at ENA (1.1: +97.8 ps), the AND adding delay.
     - sign-off ``slack`` of the ECO's configuration, STA of r14's
       database at FF
   * - E5
     - The port buffer takes the port net's loads, the six SRAM gate SE
       pins leave the ``scan_en`` tree, and the case analysis moves from
       the port to the SE pins, which must leave none of the 6,300 SE pins
       free and set no value on a tied one.
     - none found
     - The port net drives the port buffer alone (1.6 fF). The buffer's
       net carries 24.1 fF with 55 ps slew at SS, the inverter's output
       92 ps, and no pin violates a slew or capacitance limit. In func
       every SE pin is 0. In shift 6,294 are 1 and the six tied pins are
       0, with no case set on them. Shift setup is unchanged (+913.4 ps at
       SS), and so are the unconstrained endpoints (2 in func, 7,179 in
       shift). With the kit's gate library the 1.1 shift session lost the
       macro clocks behind gates with SE at 1, and the ECO's session times
       them, the worst being ``u_grid0`` ``wd_in[70]`` at +6.0 ps at FF,
       as in func. Note that the ECO's equivalence check holds ``scan_en``
       at 0, so only the scan shift simulation checks the polarity of the
       edit.
     - sign-off ``electrical`` of the ECO's configuration, STA of r14's
       database in both modes, the ECO's scan shift simulation
   * - E6
     - At 1 GHz ``scan_en`` falls 400 ps after edge k-1. The new branch
       delivers it 219 to 245 ps after the port, so the macros are
       accessed at edge k, but the port buffer and the existing tree of 38
       buffers deliver it to the SE pin of ``u_cfg.applied_set[284]``
       2,349 ps after the port, and the scan flops shift at two more edges.
     - weakness
     - None for a capture at the shift rate, which both trees meet. The
       functional budget of 400 ps keeps the gating timed and gives no
       at-speed entry to capture. The tester must hold ``scan_en`` for at
       least 2.4 ns before and after a capture edge.
     - not covered. STA of r14's database at SS with the case
       removed from the SE pins.
   * - E7
     - The integration notes said that every SRAM gate is open in shift
       and that the contents are undefined afterwards, and the interface
       description gave ``scan_en`` a budget in shift only, while the
       ECO's functional constraints and sign-off configuration give it
       400 ps.
     - weakness
     - Both documents now give the held macros, the kept contents and read
       data of row E2, the 400 ps functional budget and the settling time
       of row E6.
     - none, a document fault
