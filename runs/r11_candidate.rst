r11: third release 1.1 candidate
================================

Run r11 is ``make signoff`` at commit bbf22ef with eight threads, in a
clone beside the project. It adds to r10 the register file subtree without
a delay buffer, the clock inverter's target from the mean of the registers
behind it, and the setup repair to 30 ps at global route.

Global route gave setup +30.5 ps with 1,231 hold buffers and 66,509 cells.
The routed database had +41.1 ps of setup and +2.3 ps of hold at FF. The
ECO inserted hold buffers on 37 nets, and its route ran in one session this
time, 1,184 s in all: pin access 2 min 22 s, iteration 0 8 min 0 s (52
markers), iteration 1 7 min 56 s (1 marker), iterations 2 and 3 8 s (0
markers). No DRT-1231 came up, although its cause was not removed (run r12
met it again).

::

   FAIL  ir           1 of 2 items passed, 574 s
           fail drop/VSS: 3.4966 % (at most 3), 24.5 mV at _073468_ (20.358, 86.94)
   SIGNOFF FAIL papr (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: 7 passed, 1 failed

Sign-off setup at SS was +41.1 ps (``u_regfile.read_data[8]`` into the
clipper's squares) and hold at FF +6.2 ps. Power was 33.9 mW, an estimate,
with 1,250 hold buffers and 66,528 placed cells. The own clock report
passed, with the two trees' means 6.0 ps apart at SS and a clk_core spread
of 68.2 ps over every register. The drop failed on the same rail as in r10
(``runs/r10_candidate.rst``), since the floorplan fix came after this run
started.
