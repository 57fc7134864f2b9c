Vasteras-PAPR specification
===========================

The block reduces the peak-to-average power ratio of one 256-tone OFDM
carrier by tone reservation. It sits between the symbol mapper and the
transmit IFFT and cyclic-prefix block, and a transmit baseband chip carries
16 copies, one per carrier. You send it a symbol as 256 frequency-domain
tones, it runs up to four clip-and-project iterations on a 1,024-point
oversampled time grid, and it returns the corrected 256 tones on an
identical stream while the next symbol is processed.

The block is a flat hard macro on ASAP7, clocked by ``clk_core`` at 1.0 GHz
at the SS corner (0.63 V, 100 C), with six single-port SRAM macros. Ports,
registers and reset behaviour are given in the interface description
(``doc/interface.rst``). The reference model (``model/papr_model.py``) is
bit-exact with the RTL and is the final word on every format below.

Data formats
------------

Every sample, tone and twiddle is a complex value with 16-bit signed I and Q
components in Q1.15. In a 32-bit sample word, I occupies bits 15:0 and Q
bits 31:16.

A stream beat carries two tones. Beat b of a symbol (0 to 127) carries tone
2b in bits 31:0 and tone 2b+1 in bits 63:32, and beat 0 has the
start-of-symbol flag set.

.. list-table:: Tone and bin numbering
   :header-rows: 1

   * - Tones
     - Grid bins
     - Grid words
   * - 0 to 127
     - 0 to 127
     - 0 to 31
   * - 128 to 255
     - 896 to 1,023 (tone k is bin 768 + k)
     - 224 to 255
   * - none (out of band)
     - 128 to 895
     - 32 to 223

A time-grid word holds four samples. Grid word w holds grid positions 4w to
4w+3, position 4w+j in bits 32j+31 to 32j. An input or correction word holds
two tones in the beat layout, so word b holds tones 2b and 2b+1.

Rounding and saturation
-----------------------

Two operators are used throughout.

* ``rhe(v, k)`` divides the integer v by 2^k and rounds to the nearest
  integer, with ties to the even integer.
* ``sat16(v)`` clamps v to the range -32,768 to 32,767.

Every product is formed exactly before it is rounded, and every rounding
named below is the only one on that path.

Processing
----------

A symbol X is processed ITERATIONS times (0 to 4). C is the correction
spectrum, and it reads as zero throughout the first iteration, whatever the
correction macro holds. Each iteration runs five kinds of pass.

1. Load. Each in-band bin of the time grid takes ``sat16(X + C)`` per
   component, and the 768 out-of-band bins take zero.
2. Inverse transform. Ten decimation-in-frequency passes with spans S = 512,
   256, ..., 1. The result is the scaled inverse DFT in bit-reversed order.
3. Clip. Each sample whose magnitude exceeds the threshold A is replaced by
   its clipping noise, shifted and saturated. Other samples become zero.
4. Forward transform. Ten decimation-in-time passes with spans S = 1, 2,
   ..., 512 and conjugate twiddles. They read bit-reversed order and leave
   natural order.
5. Projection. Over the 256 in-band bins the forward output is scaled back
   and accumulated into C, and the out-of-band bins are dropped.

With ITERATIONS = 0 the block runs one projection pass with the forward
output forced to zero, so the output equals the input. The last projection
of a symbol writes ``Y = sat16(X + C)`` in place of C, and Y is streamed out.

Butterflies
~~~~~~~~~~~

In a pass of span S, sample n is paired with n + S for every n whose bit S
is zero. The butterfly index is k = n mod S and the twiddle exponent is
e = k * 512 / S, from 0 to 511.

The twiddle of exponent e is W = (cos, sin) of the angle 2 pi e / 1,024,
taken from a table of 129 pairs for exponents 0 to 128 (an eighth of a
wave). Entry m holds ``c[m] = min(32767, rhe-rounded 32768 cos(2 pi m/1024))``
and ``s[m]`` the same for the sine. The other exponents fold onto the table
as follows.

.. list-table:: Twiddle folding
   :header-rows: 1

   * - Exponent e
     - m
     - cos
     - sin
   * - 0 to 128
     - e
     - c[m]
     - s[m]
   * - 129 to 256
     - 256 - e
     - s[m]
     - c[m]
   * - 257 to 384
     - e - 256
     - -s[m]
     - c[m]
   * - 385 to 511
     - 512 - e
     - -c[m]
     - s[m]

The inverse transform uses W as it is and the forward transform its
conjugate (cos, -sin). A complex product ``P = m W`` is formed exactly as
``Pr = mr wc - mi ws`` and ``Pi = mr ws + mi wc``.

.. list-table:: Butterfly arithmetic, per component
   :header-rows: 1

   * - Pass
     - Upper output a'
     - Lower output b'
   * - Inverse (DIF)
     - ``sat16(rhe(a + b, 1))``
     - ``sat16(rhe(P, 16))`` with ``P = (a - b) W``
   * - Forward (DIT)
     - ``sat16(rhe(a * 2^15 + P, 16))``
     - ``sat16(rhe(a * 2^15 - P, 16))`` with ``P = b conj(W)``

Each pass therefore scales by one half. A complex magnitude cannot grow
through a halved butterfly, so the saturation acts only on inputs whose
magnitude is above 1.0 (components near full scale in both I and Q).

Clip
~~~~

THRESHOLD A is an unsigned 16-bit value with the weight of Q1.15, so A =
32,768 is a magnitude of 1.0. For each sample x = (I, Q):

1. Form ``p = I^2 + Q^2``. If ``p <= A^2`` the noise is zero. The datapath
   takes p up to 2^31, while samples from the ports keep p at or below 2^27,
   because 256 tones scaled by 1/1,024 give a magnitude of at most 0.36.
2. Otherwise let L = floor(log2 p), par = L mod 2, h = (L - par) / 2 and f
   the seven bits below the leading one of p (``f = floor(p * 2^7 / 2^L) -
   128``).
3. Look up ``g = G[128 par + f]`` in the clip table.
4. Form the scale ``k = min(65535, floor(A g / 2^h))``, an unsigned Q0.16
   value close to ``A / |x|``.
5. Form the clipped sample ``c = (rhe(I k, 16), rhe(Q k, 16))`` and the noise
   ``n = c - x``.

The clip table has 256 entries. Entry i = 128 par + f holds
``G[i] = min(65535, round(65536 / sqrt(q)))`` with ``q = 2^par (1 + (f +
0.5) / 128)``, the reciprocal square root at the centre of its interval.

The noise is then shifted up by s bits and saturated per component to
+-23,100: ``noise = min(23100, max(-23100, n * 2^s))``. With e the exponent
that normalizes A (the number of left shifts that bring its leading one to
bit 14), s = max(e - 2, 0), which is ``max(12 - floor(log2 A), 0)`` for A > 0
and 0 for A = 0. The shift keeps the small noise of a low threshold above
the rounding of the forward transform. The saturation at 23,100 keeps every
complex noise magnitude below 1.0, so no forward butterfly can overflow.

A = 0 clips every nonzero sample to zero, and A = 65,535 clips nothing,
since A^2 then exceeds every p.

Projection
~~~~~~~~~~

For each in-band tone t with forward output F at its bin:

1. Scale back: with d = 10 - s, ``G = sat16(F * 2^d)`` for d >= 0 and
   ``G = sat16(rhe(F, -d))`` for d < 0 (s = 11 or 12). This restores the
   unscaled transform of the noise.
2. Step: ``m = rhe(G mu, 15)``, with STEP mu an unsigned 16-bit value with
   the weight of Q1.15.
3. Accumulate: ``v = C + m``. A reserved tone (mask bit t set) takes
   ``C' = sat16(v)``. A data tone takes v clamped to the range
   ``-min(cap, 32768)`` to ``min(cap, 32767)``, with SPILL_CAP cap an
   unsigned 16-bit value.
4. The last projection of a symbol writes ``Y = sat16(X + C')`` instead.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_grid0``, ``u_grid1``
     - fakeram_256x128
     - the time grid, four samples a word. Every pass reads one and writes
       the other.
   * - ``u_input0``, ``u_input1``
     - fakeram7_128x64
     - input grids, two tones a word. One fills from the stream while the
       other is in process.
   * - ``u_corr0``, ``u_corr1``
     - fakeram7_128x64
     - correction spectra, two tones a word. One is built by the symbol in
       process while the other streams out.

Each macro is single-port, with read data at ``rd_out`` in the cycle after
the address. Its wrapper clocks it through a ``papr_clock_gate`` of its own,
enabled by the macro's chip enable, so the macro sees a clock edge only in
a cycle with an access. The gate takes the chip enable itself, since a
registered copy would be low in the cycle of the access and block that
edge. In the workload the input macros are accessed in 1.5% of the cycles,
the correction macros in 2.7% and the grid macros in 85% to 88%, and an
unclocked macro draws no clock power, so the gates take most of the
SRAMs' clock power. The grid macros alternate between passes. The load writes
``u_grid0``, each following pass reads the grid that the one before wrote,
so the inverse transform ends in ``u_grid0``, the clip writes ``u_grid1``,
the forward transform ends in ``u_grid1`` and the projection reads it.

From release 1.2 each wrapper holds its macro still while ``scan_en`` is
high. The macro's chip enable and its gate's enable are both ``enable &
~scan_en``, and the gate's own test enable is tied low, so in a shift cycle
the macro is neither accessed nor clocked and keeps its contents. The gate
is held shut, not forced open, because a macro holds no scan flop: an open
gate would only add the macros' clock power to the shift power. Capture
cycles (``scan_en`` low) and functional operation are as in 1.1. In release
1.1 every SRAM gate was forced open in shift and the chip enables followed
shifting flops, so the macros could be written in any shift cycle.

SRAM accesses per symbol
~~~~~~~~~~~~~~~~~~~~~~~~

An access is a rising edge at a macro's ``clk`` pin with ``ce_in`` high. A
symbol run with ITERATIONS = N accesses the macros as the table gives,
whatever its data, the other settings and the stalls of either stream. A
symbol builds its correction in the macro with the index of its input grid
(``u_corr0`` with ``u_input0``), and consecutive symbols alternate between
the two pairs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Role
     - Reads
     - Writes
     - Accesses at N = 4
   * - ``u_input0`` or ``u_input1``
     - arriving
     - 0
     - 128
     - 128
   * - the same macro
     - in process
     - 128 (N + 1)
     - 0
     - 640
   * - ``u_grid0``
     - time grid
     - 2,816 N
     - 2,816 N
     - 22,528
   * - ``u_grid1``
     - time grid
     - 2,624 N
     - 2,816 N
     - 21,760
   * - ``u_corr0`` or ``u_corr1``
     - being built
     - 256 (N - 1), or 0 at N = 0
     - 128 N, or 128 at N = 0
     - 1,280
   * - the same macro
     - streaming out
     - 128
     - 0
     - 128

In each iteration the load writes 256 words of ``u_grid0``, and each of the
21 passes that follow (ten inverse, the clip and ten forward) reads 256
words of one grid macro and writes 256 to the other. ``u_grid0`` is read by
11 of them and written by the load and 10, ``u_grid1`` is written by 11 and
read by 10, and the projection reads 64 words of ``u_grid1``. The input grid
is read by every load and by the last projection. The correction macro is
written by every projection and read by every load and projection after the
first, and with N = 0 the grid macros are not accessed at all. A partial
symbol adds one write of the arriving grid for each of its beats.

Register file
-------------

The register file holds REGFILE_DEPTH complex entries (16 to 48, a multiple
of 8) with eight read and eight write ports. A read goes from a registered
one-hot select through an AND-OR tree into the port's output register, so
read data is valid in the cycle after the select. A port with no select
bit set reads zero. A write is stored at the end of its cycle and is
readable in the next one, with no bypass.

Write port k writes only the entries of bank k, which are entries k, k+8,
k+16 and so on. Each bank picks for each write its lowest entry that is
free, where an entry becomes free in the cycle of its last read and can be
written at the end of that cycle. Every sample is read exactly once, so
every read is a last read. The schedules below keep at most two samples
live in any bank, so every depth from 16 to 48 runs the same schedule and
the sequencer never waits for a free entry. An assertion in the
sequencer's allocator fires if a write finds its bank full. Assertions in
the register file fire if two ports select one entry in a cycle, if a read
selects an entry that holds no sample, or if a write lands on a sample that
has not been read. Depths above 16 therefore add entries that the schedule
never needs.

.. list-table:: Port roles
   :header-rows: 1

   * - Ports
     - Use
   * - write 0 to 3
     - the SRAM read word (in the load, the sums X + C)
   * - write 4 to 7
     - results of the lanes, the clipper or the projector
   * - read 0 to 3
     - operands of the lanes, the clipper or the projector
   * - read 4 to 7
     - the write-back word. Their output registers drive the SRAM write
       data, ``{r7, r6, r5, r4}`` for a grid word and ``{r5, r4}`` for a
       correction word.

Each entry has its own clock gate, enabled by its write.

Pipelines
---------

Cycle 0 of a pass is the cycle in which its first read address is at the
SRAM pins. An address or select "in cycle c" is held in a register during
cycle c. Read data of an SRAM or of the register file is valid in cycle
c + 1. A register file write in cycle c is stored at the end of c.

.. list-table:: Unit latencies
   :header-rows: 1

   * - Unit
     - Input valid
     - Output valid
   * - ``papr_twiddle``, each port
     - exponent in t
     - W in t + 2
   * - ``papr_butterfly``, each lane
     - a, b in t, W in t + 1
     - a', b' in t + 4
   * - ``papr_clipper``, two samples
     - x in t
     - noise in t + 8
   * - ``papr_projector``, projection
     - F in t, the correction and input words captured in t - 2 and t - 1
     - four results in t + 7
   * - ``papr_projector``, load
     - the correction and input words captured in t - 1
     - two sums in t

The lanes split each product into partial products and a final sum, in two
stages, and round and saturate in two more. The projection pass is bound by
the correction macro, which moves one tone a cycle, so the projector takes
the four tones of a group one a cycle through one complex multiplier and
presents the four results together. The clipper takes two samples a cycle,
which doubles the clip pass to 525 cycles and keeps a symbol within its
26,000 cycles, because five multiplies a sample at four samples a cycle
would make the clipper alone about 40,000 cells.

Butterfly pass of span 4 and above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With D = S / 4 words, the pass takes 128 pairs of words in turn. Pair p has
word A = p with a zero inserted at bit log2 D, and word B = A + D. Sample j
of A pairs with sample j of B. Cycles count from 2p.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - read address A
   * - 1
     - read address B. A written, sample j by port j
   * - 2
     - B written, sample j by port (j + 2) mod 4
   * - 3
     - read A0, B0 (lane 0) and A1, B1 (lane 1) on ports 0 to 3. Twiddle
       exponents of samples 0 and 1
   * - 4
     - read A2, B2 and A3, B3. Twiddle exponents of samples 2 and 3
   * - 4 to 8
     - lanes, first operands
   * - 8
     - A0' by port 4, A1' by 5, B0' by 6, B1' by 7
   * - 9
     - A2' by port 6, A3' by 7, B2' by 4, B3' by 5
   * - 10
     - read A' on ports 4 to 7
   * - 11
     - write address A with A'. Read B' on ports 4 to 7
   * - 12
     - write address B with B'

The crossed ports hold each bank at two live samples. The last write of the
pass is in cycle 266, so the pass takes 267 cycles.

Butterfly pass of span 2 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both butterflies of a word lie inside it, so the pass takes words 0 to 255
in turn, one a cycle. Span 2 pairs samples 0 with 2 and 1 with 3, with
exponents 0 and 256. Span 1 pairs 0 with 1 and 2 with 3, both with exponent
0. Cycles count from w.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - read address w
   * - 1
     - word written, sample j by port j
   * - 2
     - operands read, lane 0 on ports 0 and 1, lane 1 on ports 2 and 3.
       Twiddle exponents
   * - 7
     - lane 0 a' by port 4, lane 0 b' by 5, lane 1 a' by 6, lane 1 b' by 7
   * - 8
     - results read in sample order on ports 4 to 7
   * - 9
     - write address w

The pass takes 265 cycles.

Clip pass
~~~~~~~~~

The clipper takes two samples a cycle, so the pass takes words 0 to 255 in
turn, one every two cycles. Cycles count from 2w.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - read address w
   * - 1
     - word written, sample j by port j
   * - 2
     - samples 0 and 1 read on ports 0 and 1
   * - 3
     - samples 2 and 3 read on ports 0 and 1
   * - 3 to 12
     - clipper, samples 0 and 1 entering in cycle 3 and 2 and 3 in cycle 4
   * - 11
     - noise of samples 0 and 1 by ports 4 and 5
   * - 12
     - noise of samples 2 and 3 by ports 6 and 7
   * - 13
     - noise read on ports 4 to 7
   * - 14
     - write address w

The pass takes 525 cycles.

Load pass
~~~~~~~~~

The input grid in process and the symbol's correction macro are read at
addresses j = 0 to 127 in cycles j. In-band grid word m (m = 0 to 63) is
built from input and correction words 2m and 2m+1, and its address is m for
m below 32 and m + 192 above.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - j
     - read address j of the input grid, and of the correction macro after
       the first iteration
   * - j + 1
     - both words captured by the projector
   * - j + 2
     - the two sums written, by ports 0 and 1 for even j, 2 and 3 for odd j
   * - 2m + 4
     - grid word m read on ports 4 to 7

The grid is written in cycles 5 to 260, one word a cycle. Write i (cycle
5 + i) goes to in-band word i / 2 for even i below 128, to word 32 + (i - 1)
/ 2 for odd i below 128, and to word i - 32 from i = 128 on. A zero word
has no select on ports 4 to 7. The pass takes 261 cycles.

Projection pass
~~~~~~~~~~~~~~~

The pass takes the 64 in-band grid words in groups of four cycles, because
the single-port correction macro is read twice and written twice for each
word. Group q reads grid word q (q below 32) or q + 192, and input and
correction words 2q and 2q+1. Cycles count from 4q.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - read address of the grid word, of correction word 2q after the first
       iteration, and of input word 2q in the last projection
   * - 1
     - grid word written, bin j by port j. Words 2q captured. Read
       addresses 2q + 1
   * - 2
     - bins read on ports 0 to 3. Words 2q + 1 captured
   * - 3 to 10
     - projector, tone j entering in cycle 3 + j
   * - 10
     - result of tone j by port 4 + j
   * - 13
     - tones 0 and 1 read on ports 4 and 5
   * - 14
     - write correction word 2q. Tones 2 and 3 read on ports 4 and 5
   * - 15
     - write correction word 2q + 1

Reads of the correction macro fall in cycles 4q and 4q + 1, and writes in
4q + 2 and 4q + 3 (those of group q - 3), so they never meet. When the
forward output is forced to zero the grid is not read, and no select is set
on ports 0 to 3. The pass takes 268 cycles.

Pass latency and throughput
---------------------------

The latency of a pass is counted from a word's read address at the SRAM
pins to the cycle in which that word's result is at the pins for
write-back, and a pass starts in the cycle after the last write of the one
before.

.. list-table::
   :header-rows: 1

   * - Pass
     - Latency
     - Limit
     - Cycles
   * - Butterfly, span 4 and above
     - 11 (12 from word A to word B')
     - 12
     - 267
   * - Butterfly, span 2 and 1
     - 9
     - 12
     - 265
   * - Clip
     - 14
     - 18
     - 525
   * - Projection (grid word to correction word 2q + 1)
     - 15
     - 18
     - 268
   * - Load
     - 5
     -
     - 261
   * - One iteration
     -
     -
     - 6,386
   * - Four iterations
     -
     -
     - 25,544

A symbol starts processing when its input grid is full and a correction
macro is free, and the sequencer needs one cycle to start it. The
steady-state time between the first output beats of consecutive symbols is
therefore 25,545 cycles at ITERATIONS = 4, against the limit of
26,000 and a symbol period near 35 us. Input arrival and output streaming
overlap the next symbol.

Symbol flow
-----------

The input stream writes beats into one input grid. The start-of-symbol beat
also takes a copy of the applied configuration set, which stays with that
input grid until the symbol is finished, so a symbol always runs with the
set that was applied when its first beat was accepted. When 128 beats are
in, the grid is full. The sequencer takes the oldest full grid and a free
correction macro, runs the passes, and hands the macro to the output
stream, which sends the 128 beats of Y. The input grid is released in the
cycle after the last projection write, and the correction macro once its
last beat has left.

Clocks and resets
-----------------

``clk_core`` runs the datapath, the memories and the streams at 1.0 GHz.
``clk_cfg`` runs the AXI4-Lite slave and the configuration registers at
500 MHz. Both come from one source, phase-aligned, and are timed as
synchronous clocks. Data crosses between them only from the applied set
into the copies taken at a start-of-symbol, and from the status counters
into the read data register. The clock pins of the block are assumed to
arrive within 50 ps of each other at the chip level, and that skew is added
to the uncertainty of every path between the two clocks.

Each reset passes a two-flop synchronizer into its own domain, and all flops
reset synchronously. Every clock gate's enable is ORed with the
synchronized reset of its domain, so that gated flops see edges during
reset. Out of reset, the gates of the lanes, the twiddle table, the clipper
and the projector open only in the cycles of their own passes, so they stay
shut after a reset until the first pass of their kind. The SRAM gates are the exception: a macro holds no state that a
reset must reach, and its chip enable is low while the sequencer and the
streams are in reset, so its gate stays shut.

The copies of the applied set are taken on the falling edge of
``clk_core``, half a cycle after the start-of-symbol beat's cycle, by
registers behind gates that gate the inverted clock
(``papr_clock_gate`` with FALLING set). The applied set is launched on
``clk_cfg``, whose edges fall on rising ``clk_core`` edges, so the falling
edge sees the same set as the next rising edge would, and the copy's
outcome against an apply is unchanged. It gives the paths from the applied
set half a cycle of hold in place of the 58 ps hold uncertainty between the
clocks, which a rising-edge copy had to meet with delay buffers (2,430 of
them in run r08). The paths from the copies into the sequencer, the clipper
and the projector are half-cycle paths, timed as such.

The sequencer's register that selects the grid in process has seven copies,
one for each group of its loads (its own logic, the correction macros, the
input macros, the threshold, the projector's settings and each half of the
mask), so that no copy drives more than about 130 loads. Synthesis would
merge the copies, so they carry the keep attribute. Every copy is on the
free-running clock, since a copy behind a unit's gate would miss a grid
change made while that gate is shut.

Every unit that idles in some pass (each lane, the twiddle table, the
clipper and the projector) and every register file entry has an ICG cell
behind ``papr_clock_gate``, with ``scan_en`` as its test enable, which
forces the gate open in shift. The SRAM gates are the exception (see
Memories). Full scan
replaces every flop by a scan flop. The scan ports are in the RTL, and the
scan outputs are tied low until the chains are stitched.

Seven chains take the clk_core flops and chain 7 the clk_cfg flops. The
falling-edge copies of the applied set follow the first flop of their
chain, which captures on the rising edge, so that ``scan_in`` has a full
cycle less its input delay in functional timing, where SI is checked
whatever SE holds. The chain then changes edge only twice. The first flop
passes its bit to the falling-edge flops in the same cycle, so a chain with
falling-edge flops shifts a bit from ``scan_in`` to ``scan_out`` in one cycle
less than its flop count. The
chains are first stitched by placement, in upright strips of equal flop
count over the core, so that the flow can be checked before the clock tree.
Once the tree is built they are stitched again by clock leaf: each chain
takes whole leaf nets in turn, in a serpentine over the leaves of its
strip, and a shift changes leaf only between leaves, where the tree's skew
is small. No lock-up latch is used, because hold repair covers the few
hundred leaf changes. Each chain's scan_in and scan_out pins stand together
in a slot of the south edge between the grid macros, in the west-to-east
order of the strips, with the clk_cfg chain and ``scan_en`` in the middle.

Floorplan and outline
---------------------

The outline was fixed at RTL freeze (RTL of commit 7fcef94) and is the
block's LEF outline for chip integration.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 178.848 x 111.780 um (1.60:1), 19,992 um2
   * - Core
     - 2.160 to 176.688 um in x, 2.160 to 109.620 um in y, 18,755 um2
   * - Macro area in the core
     - 4,254 um2
   * - Standard-cell utilization at the floorplan
     - 55.9% of the core less the macros (cells and taps)
   * - Signal layers
     - M2 to M7 (M1 carries the rails)
   * - Supply pins
     - M9 straps, VDD and VSS alternating, one of each rail every 24 um

The long side runs west to east along the data flow. The grid macros
``u_grid0`` (mirrored) and ``u_grid1`` stand flush with the south-west and
south-east core corners with their pins facing inward. The input pair
``u_input0`` and ``u_input1`` and the correction pair ``u_corr0`` and
``u_corr1`` stand flush with the north core edge, each pair facing across
its stream buffer. The input stream pins are on the west edge, the output
stream pins on the east edge, the AXI4-Lite, clock and reset pins on the
north edge and the scan pins on the south edge. The core was sized at freeze
from the synthesized cell area at 56% utilization. Since then the die and
core are fixed coordinates in the block settings, and the flow's outline
check stops the build when the synthesized cells and taps would fill more
than 58% of the core outside the macros (the 56% plan and the floorplan
check's tolerance of two points). Clock trees, hold buffers and repair then
raise the figure, and a change that adds cells must fit inside the same
outline.

Compact derivative
------------------

The block is placed sixteen times on the chip, so release 1.3 adds a
derivative, ``papr_compact``, in an outline of 90% of the released one. Its
RTL is that of release 1.2 (``rtl/`` with the ``sram_shift`` patches,
REGFILE_DEPTH 16), with the same ports, clocks, modes, memories and limits,
and its constraints are the ECO's copies, which time ``scan_en`` to the
SRAM wrappers. Only its floorplan and placement settings differ, in
``flow/papr_compact``, and it builds in a folder of its own (``make
compact``). Its sign-off configuration is ``signoff/papr_compact.toml``.

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Item
     - Released
     - Derivative
   * - Die
     - 178.848 x 111.780 um, 19,992 um2
     - 169.344 x 105.840 um, 17,923 um2 (89.7%)
   * - Aspect ratio
     - 1.600
     - 1.600
   * - Core
     - 174.528 x 107.460 um, 18,755 um2
     - 165.024 x 101.520 um, 16,753 um2
   * - Core less the macros
     - 14,501 um2
     - 12,500 um2
   * - Cells and taps at the floorplan
     - 8,284 um2
     - 8,274 um2
   * - Utilization at the floorplan
     - 57.1%
     - 66.2%
   * - Placement density, register file zone density
     - 0.70, 0.50
     - 0.80, 0.70

The die keeps the core margin of 2.16 um, so the core corners stay on the
row, site and M4 track grids. Its width is the largest multiple of 0.432 um
(the common step of the site and the track) and its height the largest
multiple of the row height that keep the area within the goal of
17,993 um2 at exactly 1.6:1. The core less the macros then holds
12,500 um2 for the same 8,270 um2 of synthesized cells and taps, so the
derivative starts at 66% where the released block started at 56%. The
outline check of the flow stops above 68%, and the floorplan check holds
66% within two points.

The densities follow from the free area outside the register file zone.
The global placer counts an allowance for pin density, about 700 um2, with
the cells, and the zone and the strips under halos are fixed area to it.
The released block's placer saw 65.2% of its free sites taken outside the
zone under a density of 0.70, so it kept a margin of about five points, and
its global route then used 24.3% of the routing resources with no overflow
(M2 50.3%, M3 34.7%, M4 33.1%, M5 6.5%, M6 12.7%, M7 0.1%). With the zone
sized at 0.70 the derivative's placer sees 75.4% taken outside it, so the
placement density is 0.80, which keeps the same margin. The released zone
was sized at 0.50, and its cells were packed at the placer's 0.70 in the
lower two thirds of it, with the top third empty. The derivative's zone is
sized at 0.70, 786 um2 for 564 um2 of cells with their pin allowance
(71.7%), which packs the cluster about as densely as before and gives the
empty third back to the band. The layers above M4 carried under 13% of
their capacity in the released route, so the derivative's extra wire
demand, about 10% more a unit of area, has room there, and the congestion
map at global route is the test of both settings.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The grid macros stand flush with the south-west and south-east core
corners as before, and the four 128x64 macros stand flush with the north
edge in their facing pairs, with channels of about 6 um beside the grid
macros. Between the grid macros the north row now spans 119.6 um for four
macros of 16.72 um. With stream buffer gaps of 20 um as released, the
middle gap would be 12.7 um, narrower than a tapped row of 14 um with its
halos, so the middle gap closes to the two halos (2 um) and each stream
buffer gap widens to 25.35 um. The strips above the grid macros, which
carry the stream pins and their buffers, shrink from 22.5 um to 16.5 um of
height. Each stream has 67 pins, which need about 6.4 um of edge at two M4
tracks a pin.

North edge
~~~~~~~~~~

In the released floorplan the clocks and resets entered over the middle of
the north edge, above a middle gap with rows, and the AXI4-Lite pins
spread 30 um to either side of it. In the derivative the middle of the
north edge lies over the closed middle gap, with ``u_input1`` and
``u_corr0`` on either side, so the following moved.

- The clock and reset pins stand over the 2 um middle gap, the nearest
  point of the north edge to the middle of the band. The macros reach up
  to the core edge, so the router takes their wires along the 2.16 um
  margin between the core and the die edge on M4 and down the nearest
  channel, and the tree builder places the clock roots in the band (the
  ``clk_core`` root about 86 um of wire from its pin at global route, 95 um
  in run r15). The two trees still match within about 2 ps.
- The AXI4-Lite pins stand over the input stream buffer gap, from the
  halo of ``u_input0`` to that of ``u_input1`` (42.6 to 65.9 um). Its
  port registers and the configuration unit, which sat in and beside that
  gap in the released placement, find rows right under the pins there,
  beside the input stream buffer, rather than 25 um behind a macro.

The port registers still take leaves of their own from the clock script,
which holds them within 30 ps of their clock's mean.

Scan enable to the SRAM wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the ECO gave the wrappers' chip enables and gates a branch
of ``scan_en`` of their own, ahead of the scan enable tree. A fresh flow
would bury those six loads inside the tree, which reaches its farthest SE
pin about 2.35 ns after the port, against 400 ps of input delay at 1 GHz.
The derivative's flow has a stage of its own after global placement
(``flow/papr_compact/scan_enable.tcl``) that takes out the buffers that the
timing-driven placer put behind the port, moves the wrappers' logic behind
a branch buffer (BUFx6f) beside the port, and builds the scan enable tree
itself. Its root (BUFx12f) stands beside the port and drives a column
buffer (BUFx12f) for each of the 12 columns of a 12 by 8 grid of bins over
the core. Each bin is cut by x into strips of at most 48 SE pins, and each
strip gets a leaf buffer (BUFx6f) at the centre of its pins. Left to the
resizer, the tree was built as chains of repeaters with about 100 loads a
net, which met the 320 ps slew limit at global route and missed it by up
to 145 ps at sign-off (run r16). A leaf of about 100 pins read up to
318 ps at global route, and one of 48 pins about 155 ps (run r17). The
constraints hold the SE pins, not the port, by case analysis, so the
repair that follows leaves the tree as built and repairs the branch for
slew and setup like any other path.

Power grid and clocks
~~~~~~~~~~~~~~~~~~~~~

The power grid keeps every strap's layer, width, pitch and offset, laid
over the smaller core, and the supply sites at the assumed bumps, 50 um
apart for each rail, are derived again for the new die by
``scripts/power_sources.py``. The clock structure is that of release 1.1:
the register file subtree, the SRAM clocks behind their gates hung 50 ps
ahead of the flops' mean at SS, the port register leaves, and the two trees
matched within 20 ps. The clock stage hangs every SRAM clock within 8 ps of
its target, but the lead shrinks by the global route to 38 to 53 ps at SS
(51 to 68 ps in run r15), for a cause that was not traced. Hold repair
covers the rest of the macros' 50 ps hold.

The register file zone is denser than in the released block, and two
steps of the clock stage differ for it. The tree builder places its
buffers over other cells, and legalizing them in the zone moved them by up
to 23.6 um, which made the read registers 33 ps later at SS after the
branches had been balanced (run r18). The derivative legalizes the trees
before any branch is measured. Its register file entries then reached
their gates 16 to 39 ps ahead of the read registers at SS, and every bit
of a read path, which runs from an entry through the read multiplexer to a
read register, became a hold miss (886 hold buffers on functional paths in
run r17, against 327 in the released block). The derivative's clock stage
therefore balances each entry gate against the mean of the read registers,
the way the other gates are balanced against their clock's free
registers, with delay buffers ahead of the gate that are kept only where
they bring the branch closer.

Size
----

The plan estimated about 52,000 cells before scan, clock tree and repair,
for about 50,000 placed cells, with the register file at 32 entries. Trial
synthesis set REGFILE_DEPTH to 16, the smallest accepted depth, and the
frozen netlist still holds 63,372 standard cells. The table gives them by
unit. A flat netlist keeps register names only, so each unnamed gate is
counted in the unit of the nearest register or output port that it feeds
(``scripts/cell_table.py``). The counts by unit are therefore inferred,
and the total is exact.

.. list-table:: Standard cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized (RTL 7fcef94)
     - Placed, run r08
   * - Input and output stream buffers
     - 2,000
     - 2,957
     - 6,048
   * - Configuration
     - 2,500
     - 2,077
     - 2,459
   * - Pass sequencer
     - 2,000
     - 2,319
     - 2,229
   * - Register file (16 entries; planned at 32)
     - 18,000
     - 5,143
     - 5,363
   * - Butterfly lane 0
     - 4,000
     - 10,054
     - 9,874
   * - Butterfly lane 1
     - 4,000
     - 9,608
     - 9,599
   * - Twiddle table
     - 3,500
     - 1,482
     - 1,436
   * - Clipper
     - 12,000
     - 22,548
     - 22,287
   * - Projector
     - 3,500
     - 7,164
     - 6,955
   * - Reset synchronizers
     -
     - 20
     - 15
   * - Clock tree buffers
     -
     -
     - 1,014
   * - Scan enable tree and scan-out buffers
     -
     -
     - 408
   * - Hold buffers
     -
     -
     - 39 (3,714 more in the units above)
   * - Total
     - 52,000
     - 63,372
     - 67,726

The placed counts of each unit include the hold, repair and port buffers
that serve it, and only the hold buffers on the scan inputs have a row of
their own. Taps (2,254), fill and decaps are not counted.

The clipper, the two lanes and the projector are about twice their
estimates, and they set the size. A symbol of four iterations must finish
in 26,000 cycles (25,545 measured), so the clipper must take two samples
a cycle, each with a magnitude square, a table lookup and a scaling
multiply, and each lane must complete a complex multiply every cycle, all
pipelined for 1.0 GHz at SS within the pass latencies. The smaller register
file takes back part of that. The planned size is therefore corrected to
about 68,000 placed cells: the synthesized 63,400, about 1,000 clock-tree
buffers, 400 scan buffers and 3,700 hold buffers, with repair adding and
removing a few thousand buffers. Run r08 placed 67,726 cells with 3,753
hold buffers; run r07, before the scan chains were ordered by clock leaf,
placed 69,478 with 5,579. No cell was added or removed to meet either
figure. The release 1.1 RTL (commit a299c65) synthesizes to 64,425 cells,
and run r13 placed 66,519 with 1,189 hold buffers. The ECO of release
1.2 adds 16 cells to r13's layout (66,535 in run r14), and its patched RTL
synthesizes to 64,267 cells, for the equivalence checks only.
