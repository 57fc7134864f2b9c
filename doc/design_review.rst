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

Release 1.3 plan
----------------

Release 1.3 adds the compact derivative ``papr_compact``, release 1.2's
RTL in 90% of the outline (specification, "Compact derivative"). Its plan
was reviewed from the requirements, the plan, the released floorplan and
settings, the specification, the integration notes and the release run
records, with nothing run, and the plan was changed for each row before
the work started. The derivative's locked limits were tried on a copy of
the project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 17,993 um2 the core less the macros is about 12,500 um2 for
       about 8,270 um2 of cells and taps, a start near 66%. The flow's
       outline check stops above 58%, and the floorplan check holds 56%
       within two points on the frozen die and core, so the derivative
       stops at its floorplan and fails an own check.
     - serious
     - 56% is the released outline's start. The derivative derives its
       own (66.2%), and both checks take its die, core, utilization and
       tolerance from its settings, with papr's constants unchanged.
     - the outline check and ``scripts/check_floorplan.py`` on the
       derivative's databases, and the check's own case that holds the
       released layout to the derivative's settings
       (``tests/test_check_floorplan.sh``)
   * - C2
     - With the register file zone at twice its cells' area, the other
       cells fill about 71% of their sites, above the placement density
       of 0.70, so global placement stops.
     - serious
     - The placement density (0.80) and the zone density (0.70) are
       derived from the placer's own figure outside the zone (75.4%),
       with the released block's margin of about five points, and judged
       at global route before the detailed route.
     - the derivative's global placement and global route (run r16:
       overflow 0, 26.0% of the resources)
   * - C3
     - A fresh flow hangs the six SRAM wrappers' ``scan_en`` loads on the
       scan enable tree, which reaches its far SE pin 2.35 ns after the
       port (row E6), against 400 ps of input delay at 1 GHz, so func
       setup at SS fails by about 2 ns.
     - serious
     - The derivative's own stage after global placement takes the placer's
       buffers out of the port's net and drives the SE pins from a tree
       root and the wrappers' logic from a branch buffer, both beside the
       port, which stays free of case analysis while the branch is
       repaired. Rows E3 to E6 are worked again on its database.
     - sign-off timing of ``papr_compact`` in func at SS and hold at FF
   * - C4
     - ``runs/signoff.csv`` holds rows for ``papr`` and
       ``papr-sram_shift`` only, only ``--record`` writes rows, and CI
       can't record, so the derivative's ``--release`` fails its record
       check.
     - moderate
     - The release run records the derivative with ``--record`` on its
       database, the file is committed, and ``--release`` runs in that
       clone at that commit.
     - the release run of 1.3
   * - C5
     - About 120 um between the grid macros leaves a middle gap of about
       13 um, under the 16 um of a tapped row with its halos, so it
       closes to the halos, and the clock, reset and AXI4-Lite pins over
       the middle of the north edge stand over macros about 25 um from
       the nearest row, with port register skew at 27.3 ps against 30 ps
       in run r15.
     - minor
     - The specification states the geometry. The clocks and resets enter
       over the 2 um middle gap, and the AXI4-Lite pins over the input
       stream buffer gap.
     - the floorplan review rows below, the sign-off ``clocks`` check of
       ``papr_compact``

Release 1.3 compact floorplan
-----------------------------

The derivative ``papr_compact`` places the release 1.2 netlist in 90% of
the released outline (specification, section Compact derivative). Its
floorplan and settings were reviewed on the derivative's development build
once that build had reached global route. The cases below were worked
through STA sessions on its global-route database, one corner a session at
SS and FF, with parasitics estimated from the global route, and through
``scripts/regfile_ports.tcl``, ``scripts/clock_report.tcl``,
``scripts/hold_classes.py`` and ``scripts/check_floorplan.py`` on the same
database. Each figure is set against the same measure of run r15's
global-route database. Routing use by area was counted from the routing
guides of both databases, one track for each net in each gcell, which comes
within about 20% of the router's own figure for each layer. No detailed
route, extraction, sign-off or IR analysis was run for the derivative, so
every figure below is a global-route figure, and the last column names the
run that will measure it on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 67 pins of each stream must fit the strip above its grid macro,
       now 16.5 um high instead of 22.5 um, at two M4 tracks (0.096 um) a
       pin, with their port registers and the stream buffers beside them.
     - none found
     - Checked. The pins of each stream take 6.3 um (87.2 to 93.6 um) in
       both builds. At global route the west strip holds 254 um2 of cells
       in 351 um2 of rows (72%) and the east strip 179 um2 (51%), against
       244 and 260 um2 in about 482 um2 each in run r15. At detailed
       placement the input registers stood a mean 6.9 um from their pins
       (r15 9.9 um), and the loads of ``out_ready`` reached 72 um from its
       pin (r15 40 um). That path keeps +27.9 ps of setup at SS (r15
       +17.5 ps), the worst port path of the block. The other stream paths
       keep at least +236.9 ps.
     - sign-off timing of the derivative in func at SS,
       ``scripts/check_floorplan.py`` (pin sides)
   * - F2
     - The 128-bit read words cross from the grid macro pins to the
       register file zone, and the read ports reach both lanes, the
       clipper and the projector, at the new distances.
     - none found
     - Checked. The grid pins stand 65.8 um from the zone centre in x
       (r15 70.5 um), and the farthest load of a read bit stands 108 um
       from its pin (r15 119 um). At SS the read words keep +479.6 ps
       (``u_grid0``) and +530.1 ps (``u_grid1``), against +535.0 and
       +545.6 ps in run r15. From ``read_data`` the worst setup is
       +171.5 ps into lane 0, +312.0 ps into lane 1, +137.5 ps into the
       projector and +30.0 ps into the clipper, the block's worst register
       path (r15 +41.7 ps). ``scripts/regfile_ports.tcl`` passes at both
       corners, with read hold at FF down to +8.0 ps. Note that the entry
       outputs now carry 169 hold buffer chains into the read tree, where
       run r15 had 31, and the block 1,369 hold buffers against 1,164.
     - ``scripts/regfile_ports.sh`` on the derivative's routed database,
       sign-off timing at SS and FF
   * - F3
     - The register file zone is sized at 0.70 and the band placed at
       0.80, so the read ports' fan-out is routed with the empty third of
       the released zone gone.
     - none found
     - Checked at global route, which has no overflow on 26.01% of the
       resources (r15 24.30%), with M2 52.0%, M3 38.0%, M4 35.2%, M5 8.7%,
       M6 13.7% and M7 0.3%. The extra demand went to M2 and M3 rather
       than above M4. Counted from the guides, the zone uses about 82% of
       its M2 and 83% of its M3 capacity, with 39% and 44% of its gcells
       above 90%, against 69% and 65% in run r15. Its cells fill 67.5% of
       its rows (r15 48.3%). The detailed route is the test of the zone.
     - detailed route of the derivative's development build (markers in
       the zone)
   * - F4
     - The specification, section North edge, has the clock and reset
       wires run straight down the 2 um middle gap to roots at the first
       rows under the north macros. At global route none of the four nets
       uses that lane. Each leaves its pin on M4 in the 2.16 um between the
       core and the north die edge, ``clk_core`` and ``clk_cfg`` westward
       over ``u_input1`` to x 61 um and ``rst_cfg_n`` eastward to
       x 102 um. The ``clk_core`` root buffer stands in the band at
       (62.0, 42.5) um, 86 um of wire from its pin (r15 95 um), and the
       first ``clk_cfg`` buffer stands in the input stream buffer gap,
       26 um from its pin (r15 6 um).
     - minor
     - The specification gives the routes and root positions that the
       flow produces. Nothing depends on the lane. The entry holds
       otherwise. The trees match within +1.9 ps at SS, and the port
       registers stand -22.2 ps (``clk_core``) and -13.7 ps (``clk_cfg``)
       from their means at SS against 30 ps (r15 +32.5 ps at global route,
       +27.3 ps routed). At detailed placement the AXI4-Lite port registers
       stood a mean 8.1 um from their pins (r15 7.5 um). They keep
       +822.1 ps of setup at SS and +19.7 ps of hold at FF. The input
       stream buffer gap that now holds them fills 90.0% of its rows with
       310 hold buffers, where run r15's fullest north gap was at 83.2%.
     - ``scripts/clock_report.sh`` on the derivative's routed database,
       detailed route and ECO of the development build
   * - F5
     - ``scan_en`` falls 400 ps after the reference register clock and
       must reach the six wrappers' chip enables and SRAM clock gates
       within the cycle at SS. At FF it may rise at 0 ps just after an
       access.
     - none found
     - Checked. At SS the branch keeps +127.1 ps at the ENA of the
       ``u_grid1`` gate and at least +188.5 ps at the chip enables, over
       the target of +25 ps (ECO on r14 +102.9 ps). At FF the worst hold
       is +25.1 ps at ``u_corr1`` ``ce_in`` (ECO +71.1 ps) and +126.1 ps
       at ENA. Repair sized the SE tree root up to BUFx24 and hung 19 more
       BUFx24 in series on the way to the last SE pin
       (``u_cfg.applied_set[266]``), which it reaches 1.93 ns after the
       port at SS, inside the 2.4 ns settling time of row E6. The six SRAM
       gate SE pins are tied low.
     - sign-off timing of the derivative in func at SS and hold at FF, the
       derivative's scan shift simulation
   * - F6
     - The rows farthest from a supply site carry 11% more power for each
       unit of area, with the released drops of 1.70% (VDD) and 2.35%
       (VSS) from run r13 against 3%.
     - none found
     - Not measured. The sites keep their x positions on the same M9
       straps and move with the die centre in y. The farthest row, in the
       north-west strip, is 54.5 um from a VSS site (r15 55.0 um) and
       36.5 um from a VDD site (r15 46.4 um). No M2 rail runs more than
       5.42 um from an M5 strap of its net (r15 5.26 um). The band's cells
       fill 71.3% of its rows against 61.8%, and the north-west strip
       72.3% against 50.5%. If the worst drop rose with that density,
       VSS would read about 2.7%, an estimate that rests on the SRAM power.
     - sign-off ``ir`` of the derivative with the sources in its
       configuration, on the routed database and the workload
   * - F7
     - An input with 0 ps of minimum delay must not break hold at its port
       register, whose leaf is hung 14 ps ahead of the clock's mean.
     - none found
     - Checked. The input registers of ``clk_core`` stand up to 22.2 ps
       ahead of the mean at SS. At FF the inputs keep +18.9 ps
       (``in_data``), +38.7 ps (``out_ready``), +19.7 ps (AXI4-Lite) and
       +11.7 ps (``scan_in``) of hold, against +17.0, +24.0, +16.0 and
       +12.4 ps in run r15.
     - sign-off timing of the derivative at FF, port registers in
       ``scripts/clock_report.sh``
   * - F8
     - The specification keeps the SRAM clocks about 50 ps ahead of the
       flops, which covers the macros' 50 ps write hold at SS. At global
       route the lead is 37.8 to 53.3 ps at SS (``u_corr1`` least) and
       22.5 to 32.2 ps at FF, against 51.0 to 67.9 ps and 30.1 to 41.6 ps
       in run r15. The clock stage fitted every tap within its tolerance of
       8 ps, so the lead is lost after the fit. The cause was not traced.
     - minor
     - The clock stage measures the lead again after its last edit and
       refits a macro under about 45 ps, or the specification gives the
       lead that the flow holds. Nothing fails at global route. The SRAM
       hold class grew from 16 to 26 buffers, and the write inputs keep
       +6.0 ps of hold at FF (``u_grid0``, r15 +6.8 ps).
     - SRAM lead in ``scripts/clock_report.sh`` of the derivative, SRAM
       class of ``scripts/hold_classes.py``
