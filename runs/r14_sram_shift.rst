r14: ECO sram_shift on the 1.1 database
=======================================

Run r14 is the sign-off of ECO ``sram_shift`` at commit 8aa71c8, made in
the project's build folder on a copy of run r13's build, whose frozen
stages the stamps took as up to date. The ECO holds the six SRAMs still in
scan shift (review row V5). Its steps are ``make eco-sram_shift``: the
patched copy and its synthesis, the netlist edit on ``6_final.odb``, the
route of the changed nets with every other wire held, and the final
database, netlist, SPEF and GDS as ``7_sram_shift.*``. The sign-off
command, with ``--record``, and the own checks passed::

   PASS  frozen       9 of 9 items passed, 278 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 293 s
   SIGNOFF PASS papr-sram_shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The edit
--------

``eco/sram_shift/edit.tcl`` finds the six wrappers from the macros, their
gates and enable nets by query, and places every new cell on a run of
abutting LVT fill whose widths add up to its own, nearest its target::

   eco: placed u_input1.access_and (AND2x2_ASAP7_75t_L) at 55.674 104.760 R0, 1 fill cells taken, 0.3 um from its target
   eco: placed sram_shift_port_buffer (BUFx6f_ASAP7_75t_L) at 98.334 3.780 R0, 1 fill cells taken, 3.4 um from its target
   eco: 16 cells added, 22 fill cells removed, 29 nets changed

Each wrapper gets an AND2x2 at the old driver of its enable, which now
drives the gate's ENA and the chip enable (directly or through the hold
buffers that 1.1 put there), and a TIELOx1 on the gate's SE pin. The
existing ``scan_en`` tree is a chain of slew buffers that reaches the far
SE pins 1.2 ns to 2.3 ns after the port at SS, 60 ps to 280 ps too late for
the gates at 1 GHz, so the gating takes ``scan_en`` from a new BUFx6f at
the port, through an INVx4 half way to the wrappers and one BUFx6f each for
the west and east groups. The port buffer also drives the old tree, since
the sign-off's ``electrical`` check wants a buffer between a timed port and
any logic, and in 1.1 the port net drove six scan flops directly.

The ECO's copies of the mode constraints put the case analysis on the SE
pins of the scan flops and unit gates, not on the port, and give
``scan_en`` 400 ps in func and 1,000 ps in shift. The worst new paths at SS
(flow extraction)::

   u_grid1.u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_L) 1099.8  996.1  103.6 (MET)
   u_grid0.u_macro/ce_in (fakeram_256x128) 1167.9 1005.4  162.5 (MET)

The route
---------

``flow/lib/eco_hold_route.sh`` reads the edited DEF in a scratch session,
turns every other net into special wiring with its exact shapes, routes the
changed nets, splices their wiring into the edited DEF and compares every
held net's wiring with the input byte for byte. Pin access found a point
for every pin, and DRT-1231 did not occur::

   #stdCellPinNoAp        = 0
   FLOW ECO violations by iteration: 60 8 1 0

The first sign-off of this route failed ``routing`` on corner spacing
between new and held wires, five markers such as::

   fail rules/Corner_Spacing/M2: 2 in .../violations.txt: _057372_ and u_corr1.enable at 126.240 107.019 um, ...

The router keeps corner spacing between nets that it routes, but not
against special wiring, so the stage now checks a box around each changed
net with the router's ``check_drc`` and counts the markers on a changed
net. Three ways on from there were tried on the same edit:

.. list-table::
   :header-rows: 1

   * - Way
     - Rounds
     - Markers after each round
     - Result
   * - route every held net that a marker names again, each round
     - 6 (stopped)
     - 6, 5, 2, 5, 11
     - diverged, each held net routed again met new held wires
   * - keep-out boxes of the held nets at each marker
     - 2 (stopped)
     - 6, then the route ended with a short at ``u_input1.access_and``
     - a held M2 wire over the new AND left its pins no legal way
   * - route the held nets of the first check again, then keep-out boxes
     - 3
     - 6, 5, 0
     - clean, 1,187 s

The third is the stage's method. It routed 29 changed nets and six held
nets (``net3341``, ``u_regfile._1878_``, ``u_regfile._2415_``,
``_017511_``, ``_057372_``, ``net3191``) again, with five keep-out boxes
at the second round's markers::

   eco_hold: route_1 done in 205 s
   eco_hold: check_1 done in 135 s
   FLOW ECO check: 0 distinct markers around 35 changed nets, 0 held nets in them
   eco_hold_splice: held nets compared 66828, differing 0, missing 0, added 0
   eco_hold: wrote build/papr/7_sram_shift_route.odb and build/papr/7_sram_shift_route.def in 1187 s

Each of the three rounds runs the router's pin access over the whole die
(about 45 s) and the check reads the whole design (over two minutes), so
most of the 1,187 s is fixed cost.

Own checks
----------

The ECO's scan shift simulation loads, captures once and unloads every
chain on ``7_sram_shift.odb`` with the macro models in place, in 526 s.
Every macro showed ``0 clock edges PASS, 0 accesses (0 writes) PASS, 0 words
changed PASS`` in both shifts. On the 1.1 netlist the same test fails, 17
passed and 36 failed::

   shift 1 u_grid0: 814 clock edges FAIL, 398 accesses (250 writes) FAIL, 124 words changed FAIL

The floorplan check failed at first on the six SRAM gates' SE pins, which
are no longer on the ``scan_en`` tree. It now takes ``--tied-low`` for
them, checks that a TIELO drives each, and fails on the 1.1 database with
it. The reset, Vt mix, clock, register file port and latency checks passed
unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - 1.2 (r14)
   * - Setup at SS, func
     - +35.6 ps
     - +37.5 ps
   * - Hold at FF, SS
     - +6.0 ps, +22.2 ps
     - +6.0 ps, +22.3 ps
   * - Worst path from ``scan_en`` at SS
     - not timed (case analysis on the port)
     - +102.9 ps (``u_grid1`` ENA)
   * - Placed cells
     - 66,519
     - 66,535 (16 added, 22 fill cells taken out)
   * - Frozen check: cells added, moved, resized, removed
     -
     - 16, 0, 0, 0
   * - Frozen check: nets rerouted
     -
     - 33 (35 routed: 29 changed and 6 held)
   * - Power on the workload (estimate)
     - 33.934 mW
     - 33.934 mW
   * - Mutants, all and control
     - 30 of 30, 19 of 20 (109 survives)
     - 30 of 30, 19 of 20 (109 caught, 102 survives)

Not checked or open: the frozen check's count of 33 rerouted nets was not
reconciled with the 35 nets that the route wrote. Control mutant 102 (the
reset value of ``u_sequencer.butterfly_enable`` inverted) survived here,
while a scratch run of the ECO's configuration set it aside by the tool's
rule for power-saving enables. The ECO route's DRT-1231 cause in the
frozen post-route stage was not reached, since this route holds the other
nets. r14 ran on r13's build, not from an empty folder, and the lock was
judged in the project's own checkout.
