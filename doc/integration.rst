Integration notes
=================

The block is one flat hard macro of 178.848 x 111.780 um with its origin at
0 0, and a transmit baseband chip places 16 copies of it, one for each
carrier. It takes symbols from the mapper on the west edge, sends them to
the IFFT on the east edge, is configured over AXI4-Lite on the north edge,
and is tested through eight scan chains on the south edge. These notes list
what you must provide at chip level for the block's own sign-off to hold.

Release 1.2 carries the database of ECO ``sram_shift`` (run r15), which
holds the SRAMs still in scan shift. The ECO keeps the pins, the outline,
the placement, the clock tree and the supply layers of release 1.1 (run
r13), and the sign-off's frozen check holds it to that. So every figure
below that comes from the final database and hand-off views of r13 holds
for 1.2 too, and the figures that the ECO changes (slack, the scan
behaviour, the sign-off and the views) name run r15, whose figures are
those of r14, the ECO's first run on r13's database. The table at the end
gives the source of each.

Release 1.3 carries the block in two outlines. The first is the block of
release 1.2, unchanged, and the sections below describe it. The second is
the compact derivative ``papr_compact`` of 169.344 x 105.840 um, which has
the same function and pins in a smaller die. "Compact derivative" gives
what differs for it.

Pins and budgets
----------------

Every signal pin sits on the die edge of its interface, on M4 at the west
and east edges and on M5 at the north and south edges. Each pin shape is
0.024 um wide and reaches 0.084 um into the block. ``papr.lef`` gives the
exact positions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, layer
     - Span along the edge
     - Clock
     - Budget outside the block
   * - input stream
     - ``in_valid``, ``in_sos``, ``in_data[63:0]``, ``in_ready``
       (67)
     - west, M4
     - y 87.216 to 93.576 um
     - clk_core
     - 400 ps in and out
   * - output stream
     - ``out_valid``, ``out_sos``, ``out_data[63:0]``, ``out_ready``
       (67)
     - east, M4
     - y 87.216 to 93.576 um
     - clk_core
     - 500 ps in and out
   * - AXI4-Lite
     - ``cfg_*`` (98)
     - north, M5
     - x 84.720 to 119.400 um
     - clk_cfg
     - 900 ps in and out of the 2 ns period
   * - clocks and resets
     - ``clk_cfg``, ``rst_core_n``, ``clk_core``, ``rst_cfg_n``, in that
       order from the west
     - north, M5
     - x 89.232 to 89.544 um
     -
     - resets: asynchronous, timed inside to one period of their clock
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - south, M5
     - x 35.424 to 143.400 um
     - chain clock
     - 1.0 ns in and out in shift, 400 ps in functional mode

A budget is the time that the chip may use outside the block, counted from
the mean clock arrival at the block's registers. The minimum delay
outside is 0 ps on every port, so a path that arrives right at the clock
edge still meets hold. The block was signed off with a BUFx2_ASAP7_75t_L
driving every input and with 10 fF on ``out_valid``, ``out_sos`` and
``out_data``, and 5 fF on every other output. A stronger driver or a
lighter load only helps, and a heavier load must be timed with the models
below.

``out_ready``, ``cfg_bready`` and ``cfg_rready`` drive the load enables of
output registers inside the block, so they use the time that the budget
leaves (470 ps for ``out_ready`` and 1,070 ps for the AXI ready inputs).
Every other port is registered at the pin.

The abstract is obstructed over the whole die on every routing layer from
M1 to M9, so chip wires cannot cross the block and reach it only at its
pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Pin
   * - ``clk_core``
     - 1,000 ps, rising edge at 0
     - 5,000 ps
     - north, M5
   * - ``clk_cfg``
     - 2,000 ps, rising edge at 0, phase-aligned with ``clk_core``
     - 5,000 ps
     - north, M5

Both clocks must come from one source with their rising edges aligned,
because the block times the paths between them as synchronous. Its
constraints allow up to 50 ps of skew between the two clock pins, which is
added to the setup uncertainty (80 ps in place of 30 ps) and the hold
uncertainty (58 ps in place of 8 ps) of every path between the clocks. You
must hold the pin-to-pin skew of each copy within 50 ps and check it in
chip timing, because the timing models do not contain the register paths
that depend on it.

Your clock tree must treat each clock pin as a sink with the block's own
insertion delay. The port budgets count from the mean arrival at the
block's registers. The table gives that mean with the earliest and latest
register arrival and, for ``clk_core``, the smallest lead of the six SRAM
clock pins ahead of the mean. The tree serves the SRAM clocks early, which
covers the macros' hold on their inputs with few hold buffers. Each SRAM
clock passes a clock gate that its own chip enable opens, so a macro is
clocked only in the cycles in which it is accessed, and the lead is
measured at the macro pin behind the gate. The configuration copies on
``clk_core`` capture on the falling edge through one clock inverter, and
count among the registers of the table.

.. list-table:: Insertion delay from the clock pin, ps (r13)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers
     - Earliest register
     - Latest register
     - SRAM clock lead
   * - ``clk_core``
     - SS
     - 321.8
     - 293.7
     - 352.3
     - 49.6
   * - ``clk_core``
     - TT
     - 236.8
     - 216.0
     - 264.2
     - 35.8
   * - ``clk_core``
     - FF
     - 189.3
     - 172.1
     - 219.0
     - 28.3
   * - ``clk_cfg``
     - SS
     - 327.2
     - 314.5
     - 356.4
     -
   * - ``clk_cfg``
     - TT
     - 244.1
     - 233.3
     - 265.6
     -
   * - ``clk_cfg``
     - FF
     - 197.1
     - 187.5
     - 214.1
     -

These arrivals are timed as the sign-off times them, with a
BUFx2_ASAP7_75t_L driving each clock pin and with the 5% derates, each
taken midway between its early and late value. The means equal the
sign-off's own figures at every corner. The ``clk_cfg`` mean lies 5.4 ps
after the ``clk_core`` mean at SS (7.3 ps at TT and 7.8 ps at FF), within
the aim of 20 ps. The latest ``clk_core`` registers are the falling-edge
copies, whose arrival counts from the falling edge at the pin.

The timing models give the earliest and latest clock tree path from each
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). They are
nominal, with an ideal edge at the pin and no driving cell, so they are
shorter than the arrivals above. The ``clk_core`` pin also has
negative-unate clock tree paths, which reach the falling-edge copies
through the clock inverter, 325.3 ps at the latest at SS.

.. list-table:: Clock tree paths in the models, rising edge at the register, ps (r13)
   :header-rows: 1

   * - Clock
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``clk_core``
     - SS
     - 215.2
     - 322.0
   * - ``clk_core``
     - TT
     - 163.7
     - 241.5
   * - ``clk_core``
     - FF
     - 134.2
     - 196.4
   * - ``clk_cfg``
     - SS
     - 290.1
     - 351.7
   * - ``clk_cfg``
     - TT
     - 216.6
     - 262.1
   * - ``clk_cfg``
     - FF
     - 175.6
     - 211.6

Resets
------

Each reset is active low and passes a two-flop synchronizer into its own
domain, so you can drive it from any source. If the AXI4-Lite bus reset
drives ``rst_cfg_n``, note that ``cfg_bvalid`` and ``cfg_rvalid`` are
cleared only at edge 3, so a pending response can still be accepted at
edges 1 to 3 of that reset. Hold each reset low for at
least four cycles of its clock. The resets may be asserted and released in
any order. The pins are timed only by a maximum delay of one period of
their clock, with no hold check.

Count as edge 1 the first edge of the domain's clock that sees the pin at
its new level. The ready and valid outputs of the domain are cleared at
edge 3 after the pin falls, and the logic behind them is reset from edge 4.
After the pin rises, the logic leaves reset at edge 3 and the first transfer
can be accepted at edge 4. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
     - At the ports meanwhile
   * - ``rst_core_n`` alone
     - drops every symbol (arriving, waiting, in process and streaming
       out) and clears STATUS. The configuration sets are kept.
     - ``in_ready`` and ``out_valid`` are low. The AXI4-Lite slave works
       normally, and reads of STATUS return zero.
   * - ``rst_cfg_n`` alone
     - restores the reset values in the staging and applied sets and drops
       a transaction in progress. A symbol that has started keeps its copy,
       and the next one takes the reset values.
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
       ``cfg_rvalid`` are low. The streams go on.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Hold ``scan_en``
high for the whole shift and low in functional operation. In shift mode
both clocks run at 200 MHz. Each chain shifts on the rising edge of its own
clock, except that chains 0 to 5 carry a run of falling-edge configuration
copies behind one rising-edge flop at their head. That run takes a bit in
the same cycle as the flop ahead of it, so these chains shift in one cycle
less than they have flops. The ASAP7 scan flop has only an inverted output,
so some chains invert.

.. list-table:: Chains (r13)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Shift cycles
     - Polarity
     - ``scan_in[i]``, x (um)
     - ``scan_out[i]``, x (um)
   * - 0
     - clk_core
     - 799
     - 798
     - inverted
     - 35.436
     - 37.452
   * - 1
     - clk_core
     - 776
     - 775
     - true
     - 50.604
     - 52.572
   * - 2
     - clk_core
     - 776
     - 775
     - true
     - 65.724
     - 67.740
   * - 3
     - clk_core
     - 780
     - 779
     - true
     - 80.844
     - 82.860
   * - 4
     - clk_core
     - 798
     - 797
     - true
     - 111.132
     - 113.148
   * - 5
     - clk_core
     - 785
     - 784
     - inverted
     - 126.252
     - 128.268
   * - 6
     - clk_core
     - 765
     - 765
     - inverted
     - 141.420
     - 143.388
   * - 7
     - clk_cfg
     - 752
     - 752
     - true
     - 96.012
     - 97.980

The pin positions are the centres of the pin shapes on the south edge (M5,
y 0 to 0.084 um). ``scan_en`` is at x 99.996 um. The chains were ordered by
clock leaf after the clock tree was built, with 752 to 799 flops a chain,
and the scan shift simulation passed through every chain of the final
netlist. A full load takes 798 shift cycles, 3.99 us at 200 MHz.

From release 1.2 the six macros are held still while ``scan_en`` is high:
no macro is accessed or clocked in a shift cycle, so their contents survive
a scan load and unload, and shift power has no macro clock power. The
interface description gives what happens at each change of ``scan_en`` and
what your test program can rely on. Keep ``scan_en`` steady for a whole
shift period around each capture edge, because the tree that drives the
scan flops' SE pins takes up to 2.4 ns at SS. In release 1.1 every SRAM gate
was forced open in shift and the macros' contents were undefined after a
shift.

In shift mode the tester may use 1.0 ns of the 5 ns period outside the
block on every scan pin, counted from the mean arrival of the chain's clock,
and on every functional port as well. In functional mode the chain ends
keep a budget of 400 ps, because a scan flop checks its scan input whatever
``scan_en`` holds, and from release 1.2 ``scan_en`` has the same budget,
because it reaches the SRAM wrappers' chip enables and clock gates. Shift mode has no timing model, so you time the scan
ports in shift with ``papr_shift.sdc``, ``papr.v`` and ``papr.spef``.

The kit's clock gate cells (ICGx) put a condition on their falling arc
from CLK to GCLK, which is always true while ``scan_en`` holds the gate open
and which then disables the plain arc too. Remove that condition from your
copy of the cell library, as the sign-off does, or the registers behind a
gate lose their clock in shift and their paths go untimed. The flat
constraints of ``make views`` were written with the condition removed.

.. list-table:: Worst slack, ps (r15, release 1.2)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - functional
     - +37.5
     - +6.0
     - +22.3
   * - shift
     - +913.4
     - +6.0
     - +22.3

In release 1.1 (r13) functional setup was +35.6 ps and hold at SS +22.2 ps.
The paths from ``scan_en`` through the SRAM gating have +102.9 ps of setup
at SS and +71.1 ps of hold at FF.

Power
-----

The supply pins are the M9 straps of the power grid, 1.6 um wide, from y =
2.151 to 109.629 um. VDD and VSS alternate, one strap of each rail every
24 um.

.. list-table:: Supply pins
   :header-rows: 1

   * - Rail
     - Straps
     - Strap centres, x (um)
   * - VDD
     - 7
     - 10.76, 34.76, 58.76, 82.76, 106.76, 130.76, 154.76
   * - VSS
     - 8
     - 8.16, 32.16, 56.16, 80.16, 104.16, 128.16, 152.16, 176.16

The static IR drop was measured with the supply entering at assumed bump
sites on the M9 straps, not along whole straps, so the figure includes the
spreading in M8 and M9. Each rail has nine sites, in three columns 48 um
apart (every other strap of the rail) and three rows 50 um apart. Each site
is a 16 um pad centred on one strap of its rail and feeds it at points 4 um
apart. The straps end 2.151 um inside the die, so the pads of the top and
bottom rows meet their strap along 11.7 um and those of the middle row
along 16 um. The sites are listed under ``[power]`` in
``signoff/papr.toml``.

.. list-table:: Assumed supply sites
   :header-rows: 1

   * - Rail
     - Strap centres, x (um)
     - Pads along each strap, y (um)
   * - VDD
     - 34.76, 82.76, 130.76
     - 2.151 to 13.89, 47.89 to 63.89, 97.89 to 109.629
   * - VSS
     - 56.16, 104.16, 152.16
     - 2.151 to 13.89, 47.89 to 63.89, 97.89 to 109.629

Your bumps, or the chip grid that feeds the block, must reach each of these
18 sites over the whole span given for it. A feed that meets a strap at one
point only gave 3.66% on VSS in the first sign-off of run r06, over the 3%
limit. A denser feed only lowers the drop.

The limit of 3% a rail covers the chip and the block together, since their
drops add. It was not split between them, so the block's own share below
its pins leaves the chip only the rest.

.. list-table:: Static IR drop at the workload's power, TT (0.70 V)
   :header-rows: 1

   * - Rail
     - Block, from the sites
     - Left for the chip grid
     - Run
   * - VDD
     - 1.70% (11.9 mV)
     - 1.30% (9.1 mV)
     - r13
   * - VSS
     - 2.35% (16.4 mV)
     - 0.65% (4.6 mV)
     - r13

.. list-table:: Power on the sustained workload, VDD to VSS, TT (0.70 V, 25 C)
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - whole block
     - 33.9 (about 48 mA)
     - r13
   * - six SRAM macros, an estimate
     - 16.7
     - r13
   * - combinational cells
     - 9.09
     - r13
   * - registers
     - 4.35
     - r13
   * - clock trees and gates
     - 3.77
     - r13
   * - leakage, within the parts above
     - 0.86
     - r13

The SRAM part is an estimate, and so is the total that rests on it. It is
the sum of two estimates for each macro: the power of the fakeram Liberty
views at the macro's own duty, and the full-rate figure of the
requirements, which the sign-off adds whatever the duty. The IR figures
above carry both parts. The current is derived from the total at 0.70 V.

.. list-table:: SRAM power on the sustained workload, mW (r13)
   :header-rows: 1

   * - Instance
     - Clocked cycles
     - Liberty views
     - Full-rate figure
     - Total
   * - ``u_grid0``
     - 87.8%
     - 2.62
     - 3.00
     - 5.62
   * - ``u_grid1``
     - 84.8%
     - 2.56
     - 3.00
     - 5.56
   * - ``u_input0``, ``u_input1``
     - 1.50% each
     - 0.17 each
     - 1.20 each
     - 1.37 each
   * - ``u_corr0``, ``u_corr1``
     - 2.74% each
     - 0.20 each
     - 1.20 each
     - 1.40 each

A macro is clocked only in the cycles in which its chip enable is high,
and the clocked cycles above are those cycles over the power window of the
workload.

SRAM views
----------

The six SRAMs are the kit's fakeram macros, and their views limit what the
block's figures mean.

* Their Liberty view is typical only, and every corner uses it. The block's
  constraints derate its delays and checks by 10% at every corner, and
  every path that starts or ends at an SRAM is an estimate at SS and FF. No
  port path of the block starts or ends at an SRAM, but the clock tree
  latencies in the SS and FF models include the SRAM clock pin loads.
* Their power is the estimate above.
* They have no layout, so their cells in ``papr.gds`` are empty. You must
  merge the SRAM layouts of your memory provider, and check the chip's DRC
  and LVS with them.
* The block's LVS treated them as black boxes, with their pins compared.

Sign-off
--------

Run r15, the ``make signoff`` of release 1.2 from a clean checkout,
rebuilt r13's database and signed off the ECO on it under
``signoff/papr_sram_shift.toml`` with SIGNOFF PASS (30 checks, and the
same with ``--release``), and the ECO's own scan shift simulation, reset
simulation, floorplan, Vt mix, clock, register file port and latency
checks passed on its database. The ECO added 16 cells on fill and moved
none, and routed its 29 nets and six held nets beside them, four of which
took new wires, with every other wire as in r13. Its routing, DRC and LVS
checks passed as r13's did.

Run r13 ran ``make signoff`` from a clean checkout to GDS, and the sign-off
command gave SIGNOFF PASS with 29 checks passed. The project's own eight
checks passed as well. ``signoff run --release`` on the same database then
gave SIGNOFF PASS with no pending item.

.. list-table:: Sign-off of r13
   :header-rows: 1

   * - Check
     - Result
   * - setup, every mode, SS with 5% OCV and extracted parasitics
     - +35.6 ps, TNS 0
   * - hold, every mode
     - +6.0 ps at FF, +22.2 ps at SS
   * - port registers from their clock's mean
     - 27.3 ps, limit 30 ps
   * - clock pin slew at TT
     - 33.9 ps, limit 60 ps
   * - slew, capacitance, fanout
     - pass
   * - static IR drop
     - 1.70% VDD, 2.35% VSS
   * - routing
     - 0 markers
   * - DRC
     - clean on 44 of 216 windows of 10 um, stock markers not judged
   * - LVS
     - clean, SRAMs as black boxes

What it did not cover:

* DRC ran on 44 windows of 10 um, a fifth of the die, as the command does
  for a die of this size. The other 172 windows were not checked, and the
  markers that stock ASAP7 blocks also have (21,574 in 15 rules) are
  counted but not judged.
* LVS compared the SRAMs by their pins only.
* ASAP7 has no antenna rules, so the antenna check had nothing to judge.
  Your chip flow must check antennas on the wires that reach the block's
  pins.
* The drop is static only. No dynamic drop or electromigration was
  checked.
* The SRAM timing rests on typical views, as above.

Hand-off views
--------------

``make views`` writes the views of the routed block from
``build/papr/6_final.odb`` into ``build/papr/views/`` and checks each of
them. For release 1.2, ``make views-sram_shift`` writes and checks the same
views from the ECO's database ``build/papr/7_sram_shift.odb`` into
``build/papr/sram_shift/views/``, with the ECO's constraints, whose
``scan_en`` has a functional budget of 400 ps. Their timing models give
``scan_en`` setup and hold arcs to ``clk_core``, which end at the SRAM
gates and chip enables and so are estimates, as the models' headers say.
In runs r14 and r15 every view check passed on these views, and the netlist check
gave the sign-off's figures exactly (setup 37.47 ps at SS, hold 5.98 ps at
FF), and the 13 damaged-view cases of ``tests/views`` each
failed as expected on them.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Rests on
   * - ``papr.gds``
     - layout
     - the final DEF, streamed with the kit's cell layouts (the SRAM cells
       are empty)
   * - ``papr.lef``
     - abstract
     - the final database. Signal pins on the edges, VDD and VSS on the M9
       straps, M1 to M9 obstructed over the whole die.
   * - ``papr.v``
     - netlist
     - the final database without taps, fill and supply nets
   * - ``papr.spef``
     - parasitics
     - OpenRCX with the kit's ``rcx_patterns.rules`` and the platform's
       via resistance. The rules hold one corner, so this one file serves
       SS, TT and FF.
   * - ``papr_SS.lib``, ``papr_TT.lib``, ``papr_FF.lib``
     - timing models
     - functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each with ``papr.spef``. SS and FF are estimates
       where they rest on the typical-only SRAM views.
   * - ``papr_func.sdc``, ``papr_shift.sdc``
     - constraints
     - the mode's constraints as read on the final database with SS and
       FF loaded and the clock gates freed of their condition, flattened so
       that they source nothing

Each timing model is written in a session that loads only its own corner,
with the clocks propagated and no driving cell on the inputs, so every arc
counts from the block's pin, and your driver's delay and slew add to it.
Note the following when you use them.

* Delays and checks are nominal. The block's 5% derates, the 10% SRAM
  derate and the clock uncertainty are not in them, so you apply your own
  OCV and uncertainty at chip level.
* Setup and hold are single values, taken with an ideal edge at the pin.
  The setup values are negative, because the clock tree inside the block is
  longer than the input paths.
* Each clock-to-output table is indexed by the whole net's capacitance,
  and the output pin carries the capacitance of the block's own wire to the
  pin, which adds to your load. write_timing_model places these tables up
  to about 30 ps late, so ``make views`` shifts each one to meet the
  block's own arrival at the load of the sign-off (5 or 10 fF) and keeps
  its slope.
* Each clock-to-output table serves both early and late analysis and holds
  the latest arrival. The earliest arrival at an output is shorter, by up
  to 29.3 ps at SS, 20.1 ps at TT and 14.8 ps at FF (r13, the "earliest
  output" figures of the model check). Your hold check on paths from the
  block's outputs must allow that much, or time them with the netlist and
  SPEF.

The flat constraints keep the driving cell and loads of the sign-off. Each
budget refers by ``-reference_pin`` to a register clock pin near the mean
arrival of its clock. The maximum budgets name the register that the
sign-off chooses at SS and the minimum budgets the one that it chooses at
FF, so setup at SS and hold at FF count from the same registers as in the
block's sign-off. At TT both are within 1.5 ps of the mean.

How the views are checked
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` runs the checks below, and a check that cannot run fails.
``tests/views/test_views_checks.sh`` damages a copy of each view and shows
that the check fails on it.

* The abstract is read back in OpenROAD. Its outline must equal the frozen
  die of the block settings (178.848 x 111.780 um, origin 0 0) and the
  database. Every signal pin must lie on the edge and layer of its
  interface, at or below M7, every netlist port must have a pin, and VDD
  and VSS must have M9 straps. On every layer from M1 to M9 the
  obstructions must cover the die, except within one routing pitch of a
  signal pin on that layer.
* The netlist must link with its six SRAMs, hold the database's instances
  less taps and fill, and have the database's ports. The SPEF must annotate
  every net that has a load. Each flat SDC must read alone without a
  warning.
* A fresh session reads the netlist, the SPEF and the flat SDC of each mode
  with SS and FF and the clock gates freed of their condition, as the
  sign-off times them. Its worst setup slack at SS and hold slack at FF must
  lie within 1.0 ps of the figures in the sign-off's own report
  (``build/signoff/papr/report.json``). The check fails when that report is
  missing, lacks a figure or judged another database.
* Before extraction the rules must hold exactly one corner, since one
  SPEF serves every corner.
* For each corner a separate session times the final database without
  derates and writes every port's setup, hold, clock-to-output and pin
  capacitance. The models must match it port by port in every group
  (input stream, output stream, AXI4-Lite, scan, clocks and resets), to
  0.5 ps and 0.01 fF, hold no arc that the block lacks, and shrink from SS
  to TT to FF.
* The layout must have the single top cell ``papr``, every placed instance
  of the database, and an extent inside the die.

Compact derivative
------------------

The derivative ``papr_compact`` is the block of release 1.2 in a die of
169.344 x 105.840 um, with its origin at 0 0 and the same aspect ratio of
1.6:1. It is built from the RTL of release 1.2 with the ``sram_shift``
patches and the ECO's constraints. Its function, pin names, timing models'
ports, port budgets, clocks, resets and scan behaviour are therefore those
of the sections above, including the SRAMs held still while ``scan_en`` is
high and the functional budget of 400 ps on ``scan_en``. Its floorplan,
placement and clock tree are its own, and so are its pin positions, its
supply straps and every figure that rests on its layout.

The module, the abstract's macro, the timing models' cell and the layout's
top cell are named ``papr`` in both outlines. A chip library can therefore
hold only one of the two outlines under that name.

Pin positions
~~~~~~~~~~~~~

Every pin keeps the edge, layer and shape of its interface given in "Pins
and budgets". The stream pins also keep their span along the west and east
edges, and the pins on the north and south edges moved.

.. list-table:: Pin spans of the derivative (r16)
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, layer
     - Span along the edge
     - Span in release 1.2
   * - input stream
     - ``in_valid``, ``in_sos``, ``in_data[63:0]``, ``in_ready``
       (67)
     - west, M4
     - y 87.216 to 93.576 um
     - the same
   * - output stream
     - ``out_valid``, ``out_sos``, ``out_data[63:0]``, ``out_ready``
       (67)
     - east, M4
     - y 87.216 to 93.576 um
     - the same
   * - AXI4-Lite
     - ``cfg_*`` (98)
     - north, M5
     - x 56.496 to 65.832 um
     - x 84.720 to 119.400 um
   * - clocks and resets
     - ``rst_core_n``, ``clk_core``, ``rst_cfg_n``, ``clk_cfg``, in that
       order from the west
     - north, M5
     - x 84.528 to 84.840 um
     - x 89.232 to 89.544 um, with ``clk_cfg`` at the west end
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - south, M5
     - x 34.848 to 134.520 um
     - x 35.424 to 143.400 um

In the derivative the four 128x64 macros stand closer together along the
north edge, and the gap between ``u_input1`` and ``u_corr0`` is closed to
their two halos. The clock and reset pins are still at the middle of the
north edge, but they now stand over that 2 um gap (x 83.632 to 85.632 um),
and their wires run down it to the clock roots in the rows below the
macros. The AXI4-Lite pins now stand over the input stream buffer gap,
which runs from the halo of ``u_input0`` to that of ``u_input1`` (x 42.6 to
65.9 um), with the port registers and the configuration unit in the rows
below them.

.. list-table:: Scan pins of the derivative (r16)
   :header-rows: 1

   * - Chain
     - Clock
     - ``scan_in[i]``, x (um)
     - ``scan_out[i]``, x (um)
   * - 0
     - clk_core
     - 34.860
     - 36.876
   * - 1
     - clk_core
     - 48.780
     - 50.796
   * - 2
     - clk_core
     - 62.748
     - 64.764
   * - 3
     - clk_core
     - 76.716
     - 78.684
   * - 4
     - clk_core
     - 104.604
     - 106.572
   * - 5
     - clk_core
     - 118.524
     - 120.540
   * - 6
     - clk_core
     - 132.492
     - 134.508
   * - 7
     - clk_cfg
     - 90.636
     - 92.652

The positions are the centres of the pin shapes on the south edge (M5, y 0
to 0.084 um). ``scan_en`` is at x 94.668 um.

Supply pins and sites
~~~~~~~~~~~~~~~~~~~~~

The supply pins are the M9 straps of the power grid, 1.6 um wide, from
y = 2.151 to 103.689 um. They keep the x positions of the released block,
one strap of each rail every 24 um. The VSS strap at x 176.16 um would lie
outside the smaller die, so each rail has seven straps.

.. list-table:: Supply pins of the derivative (r16)
   :header-rows: 1

   * - Rail
     - Straps
     - Strap centres, x (um)
   * - VDD
     - 7
     - 10.76, 34.76, 58.76, 82.76, 106.76, 130.76, 154.76
   * - VSS
     - 7
     - 8.16, 32.16, 56.16, 80.16, 104.16, 128.16, 152.16

The assumed supply sites are placed by the rule of the released block.
Each rail has nine sites, in three columns 48 um apart and three rows 50 um
apart, and each site is a 16 um pad on one strap of its rail. The columns
stand on the same straps as before. The rows are centred on the smaller
core, at y 2.92, 52.92 and 102.92 um, so the pads of the top and bottom
rows meet their strap along 8.77 um only, and those of the middle row along
16 um. The sites are listed under ``[power]`` in
``signoff/papr_compact.toml``.

.. list-table:: Assumed supply sites of the derivative (r16)
   :header-rows: 1

   * - Rail
     - Strap centres, x (um)
     - Pads along each strap, y (um)
   * - VDD
     - 34.76, 82.76, 130.76
     - 2.151 to 10.92, 44.92 to 60.92, 94.92 to 103.689
   * - VSS
     - 56.16, 104.16, 152.16
     - 2.151 to 10.92, 44.92 to 60.92, 94.92 to 103.689

Your bumps, or the chip grid that feeds the block, must reach each of these
18 sites over the whole span given for it. The limit of 3% a rail again
covers the chip and the block together. The derivative's static IR drop
from these sites, the share that it leaves for the chip grid, and its power
on the sustained workload are given in the run record of its release run.
The IR drop and power tables of "Power" do not apply to it.

Sign-off figures
~~~~~~~~~~~~~~~~

The derivative is signed off under ``signoff/papr_compact.toml``, with the
limits of the released block and its own outline. The figures that rest on
its routed layout are given in the run record of its release run, in place
of the r13 and r15 figures of the sections above:

* worst setup and hold slack in each mode, and the slack of the paths from
  ``scan_en`` through the SRAM gating
* the clock insertion delays at each corner, the match of the two trees and
  the clock tree paths in the timing models
* the length, shift cycles and polarity of each chain
* the earliest output against the models, and the DRC windows checked

Every rule for the chip in the sections above holds for the derivative as
it stands, among them the 50 ps limit on the skew between the two clock
pins. The notes on the SRAM views and on what the sign-off did not cover
apply to it as well.

Views
~~~~~

``make views-compact`` builds the derivative through its layout, then
writes its views from ``build/papr_compact/6_final.odb`` into
``build/papr_compact/views/`` and checks them. The files have the names of
the release 1.2 views, so keep the two sets apart by folder.

.. list-table::
   :header-rows: 1

   * - File in ``build/papr_compact/views/``
     - View
   * - ``papr.gds``
     - layout, from ``build/papr_compact/6_final.gds``
   * - ``papr.lef``
     - abstract
   * - ``papr.v``
     - netlist
   * - ``papr.spef``
     - parasitics, for every corner
   * - ``papr_SS.lib``, ``papr_TT.lib``, ``papr_FF.lib``
     - timing models
   * - ``papr_func.sdc``, ``papr_shift.sdc``
     - constraints

The timing models are written with the ECO's constraints as copied into
``build/papr_compact/sram_shift/src/constraints/``, so ``scan_en`` keeps its
setup and hold arcs to ``clk_core``. Every check of "How the views are
checked" runs on these views, with the derivative's outline in place of
the released one and its own sign-off report
(``build/signoff/papr_compact/report.json``). The results of these checks
are given in the run record of its release run.

Figures and their sources
-------------------------

Every figure of the released outline comes from run r13 except the drop
with point feeds. The reports named below are in ``build/papr/reports/`` of
its build, and the sign-off command's report is
``build/signoff/papr/report.json``. The derivative's figures come from its
development build in ``build/papr_compact/``, run r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - pin spans along the edges, scan pin positions
     - Pins and budgets, Scan
     - ``papr.lef``
   * - mean, earliest and latest register arrival, SRAM clock lead
     - Clocks table
     - ``clock_report.txt`` of ``scripts/clock_report.sh`` with
       ``CLOCK_CORNERS="SS TT FF"`` on the final database and
       ``6_final.spef``
   * - mean insertion delay at every corner
     - Clocks table
     - sign-off report, ``clock_arrival_*``
   * - match of the two trees
     - 5.4, 7.3, 7.8 ps at SS, TT, FF
     - clock report
   * - earliest and latest clock tree path
     - Clocks, model table
     - ``papr_SS.lib``, ``papr_TT.lib``, ``papr_FF.lib``
   * - chain lengths, shift cycles and polarity
     - 752 to 799 flops
     - ``scan_chains_tree.rpt`` (clock stage) and the scan shift simulation
       of ``make signoff``
   * - slack by mode
     - Scan table
     - sign-off report, ``setup_slack_*`` and ``hold_slack_*``
   * - port registers from their mean
     - 27.3 ps
     - sign-off report, ``port_skew_ns``, and clock report
   * - clock pin slew
     - 33.9 ps at TT
     - sign-off report, ``clocks`` check
   * - static IR drop
     - 1.70% VDD, 2.35% VSS
     - sign-off report, ``ir`` check
   * - static IR drop with point feeds
     - 3.66% VSS
     - run r06, first sign-off
   * - power and its parts, SRAM power by instance
     - Power tables
     - sign-off report, ``power`` check and ``power/instances.tsv``, read by
       ``scripts/power_table.py``
   * - clocked cycles of each SRAM
     - SRAM power table
     - the chip enable's static probability in the sign-off's
       ``activity/activity.tcl``
   * - earliest output against the models
     - 29.3, 20.1, 14.8 ps at SS, TT, FF
     - ``make views`` model check
   * - DRC windows, stock markers
     - 44 of 216, 21,574 in 15 rules
     - sign-off report, ``drc`` check
   * - the derivative's pin spans and scan pin positions
     - Compact derivative, Pin positions
     - the derivative's floorplan database of run r16
       (``2_1_floorplan.odb``), read through the block terminals' shapes
   * - the derivative's M9 straps
     - Compact derivative, Supply pins and sites
     - the derivative's power grid database of run r16 (``2_2_pdn.odb``)
   * - the derivative's supply sites
     - Compact derivative, Supply pins and sites
     - ``[power]`` in ``signoff/papr_compact.toml``, written by
       ``scripts/power_sources.py`` from the same database

The next run replaces each of them from the same source.
