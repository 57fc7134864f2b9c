Vasteras-PAPR interface
=======================

You connect the block to the symbol mapper on the west edge, to the IFFT and
cyclic-prefix block on the east edge, and to the configuration bus on the
north edge. Every port is registered at the boundary, with no logic between
the pin and its flop, except the ready inputs ``out_ready``, ``cfg_bready``
and ``cfg_rready``, which drive the load enables of their output registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 500 MHz, from the same source as ``clk_core``
       and phase-aligned with it
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg
     - configuration reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk_core
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - clk_core
     - input beat accepted at the edge where both are high
   * - ``in_sos``
     - in
     - 1
     - clk_core
     - start of symbol, set on the first beat
   * - ``in_data``
     - in
     - 64
     - clk_core
     - two tones, tone 2b in bits 31:0 and tone 2b+1 in bits 63:32, each
       with I in the lower half
   * - ``out_valid``, ``out_ready``, ``out_sos``, ``out_data``
     - out, in, out, out
     - 1, 1, 1, 64
     - clk_core
     - output stream, same layout
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 8
     - clk_cfg
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - clk_cfg
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - clk_cfg
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 8
     - clk_cfg
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - clk_cfg
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every unit clock gate,
       and from release 1.2 it holds the SRAM macros still
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains, chain 7 on clk_cfg and chains 0 to 6 on clk_core

Streams
-------

Both streams follow the valid/ready rule: a beat moves at a rising edge of
``clk_core`` where valid and ready are both high, and the sender holds the
beat unchanged until then. A symbol is 128 beats with the start-of-symbol
flag on the first.

The input stream accepts a beat only where there is room for it, so
``in_ready`` is low while both input grids are full. A beat is never lost
once accepted. ``in_ready`` does not depend on ``in_valid``. When the
arriving grid has one word left and the other grid is full, ``in_ready`` is
high in every other cycle, since a beat accepted at one edge is known only
at the next, and after that grid's last beat it stays low until a grid is
released. Otherwise ``in_ready`` is high, and it is high at edge 4 after
``rst_core_n`` rises. A grid counts as full from the second edge after its
128th beat is accepted.

.. list-table:: Input beats
   :header-rows: 1

   * - Beat
     - Outcome
   * - ``in_sos`` set, no symbol open
     - starts a symbol, and takes a copy of the applied configuration set
   * - ``in_sos`` clear, symbol open
     - stored, and the 128th beat closes the symbol, which is then full
   * - ``in_sos`` clear, no symbol open
     - dropped. This covers beats after reset before the first
       start-of-symbol, and any beat after the 128th
   * - ``in_sos`` set, symbol open
     - the partial symbol is dropped and counted in STATUS, and this beat
       starts a new symbol in the same input grid

Full symbols are processed in arrival order. ``out_valid`` is high only
while a finished symbol is streaming, and the output of each symbol is 128
beats with ``out_sos`` on the first. The output beat holds while
``out_ready`` is low, and ``out_ready`` may drop for any number of cycles,
including one. Once the first beat of a symbol is offered, ``out_valid``
stays high until its 128th beat is accepted.

Registers
---------

The registers sit on AXI4-Lite on ``clk_cfg``. Address bits 1:0 are
ignored. Every response is OKAY. A read of an unmapped address returns
zero, and a write to one is ignored. Writes honour ``cfg_wstrb`` byte by
byte.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Reset
     - Access
     - Contents
   * - 0x00
     - CTRL
     - 0
     - 0
     - write
     - apply. Writing 1 copies the whole staging set into the applied set.
       Reads return zero
   * - 0x04
     - STATUS
     - 0, 31:16
     - 0
     - read
     - bit 0 busy, bits 31:16 dropped-symbol count
   * - 0x08
     - THRESHOLD
     - 15:0
     - 0xFFFF
     - read, write
     - clip level A, unsigned, weight of Q1.15
   * - 0x0C
     - STEP
     - 15:0
     - 0x4000
     - read, write
     - step size mu, unsigned, weight of Q1.15
   * - 0x10
     - SPILL_CAP
     - 15:0
     - 0x0000
     - read, write
     - largest correction component on a data tone, unsigned, weight of Q1.15
   * - 0x14
     - ITERATIONS
     - 2:0
     - 0
     - read, write
     - iterations a symbol, 0 to 4. A written byte above 4 is stored as 4
   * - 0x20 to 0x3C
     - MASK0 to MASK7
     - 31:0
     - 0
     - read, write
     - reserved-tone mask. Bit i of MASKn is tone 32n + i, and a set bit
       makes the tone reserved

Reads of THRESHOLD to MASK7 return the staging set. STATUS.busy is high
while any full symbol waits, is processed or streams out, and the
dropped-symbol count saturates at 0xFFFF. Both are in the core domain and
clear with a core reset. A read captured at ``clk_cfg`` edge C sees a grid
that counts as full, or a dropped symbol, at ``clk_core`` edge C - 2 ns or
earlier, and the fall of busy after a last output beat accepted at edge
C - 3 ns or earlier.

Write and read handshakes
-------------------------

The slave accepts one write and one read at a time. It captures the write
address and the write data independently, in either order. The write takes
effect at the second ``clk_cfg`` edge after the later of the two
handshakes, and ``cfg_bvalid`` rises with it. The slave holds
``cfg_awready`` and ``cfg_wready`` low from each handshake until the
response has been accepted. A read captures the register at the first edge
after its address handshake into ``cfg_rdata``, with ``cfg_rvalid``, and
``cfg_arready`` stays low until the read data has been accepted. A ready
output may rise before its valid input. While the slave waits, each ready
is high in every other cycle, because the handshake is seen only one cycle
later through the boundary register. A master must hold each valid until
its handshake, as AXI requires, and back-to-back writes take at least five
``clk_cfg`` cycles each. Each ready rises again at the first ``clk_cfg``
edge after the response handshake.

Configuration sets
------------------

Writes land in the staging set. A write of CTRL with bit 0 set copies the
whole staging set into the applied set in the cycle in which it takes
effect, and staging writes after that belong to the next apply. The
start-of-symbol beat copies the applied set, and the symbol runs with that
copy, whatever is written or applied while it waits or is processed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register
     - A read whose address handshake is at the same edge as the later
       handshake of a write, or earlier, returns the old value. A read
       whose address handshake is at least one ``clk_cfg`` edge later
       returns the new value, because a write is forwarded to a read that
       is captured at the edge where the write takes effect.
   * - Apply against a start-of-symbol
     - A start-of-symbol beat accepted at ``clk_core`` edge T copies the
       applied set as it is just before edge T + 1 ns. An apply whose later
       handshake is at ``clk_cfg`` edge E changes the applied set at edge
       E + 4 ns. So the beat takes the new set if T >= E + 4 ns and the old
       one if T <= E + 3 ns.
   * - Start-of-symbol inside a symbol
     - the partial symbol is dropped and counted, and the new symbol starts
       in the same grid with a new copy of the applied set
   * - Both input grids full
     - ``in_ready`` is low until the sequencer releases the grid in
       process, and no beat is accepted or lost
   * - Input grid, correction and time-grid macros
     - each macro has one owner at a time (the input stream or the
       sequencer, the sequencer or the output stream), so no access can
       collide. In the projection the sequencer reads and writes its
       correction macro in alternate cycle pairs
   * - Staging write while a symbol runs
     - no effect on that symbol or on symbols already started

Resets
------

Each reset is active low at its pin and passes a two-flop synchronizer into
its own domain. Count as edge 1 the first edge of the domain's clock that
sees the pin at its new level. The ready and valid outputs of the domain
(``in_ready``, ``out_valid``, ``cfg_awready``, ``cfg_wready``,
``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid``) are cleared at edge 3 after
the pin falls, and the logic behind them is reset from edge 4. After the pin
rises, the logic leaves reset at edge 3 and the first transfer can be
accepted at edge 4. A port therefore never accepts a transfer at an edge
where the logic behind it is in reset. Hold each reset low for at least four
cycles of its clock. Both resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - drops every symbol in the block (arriving, waiting, in process and
       streaming out), clears STATUS, and holds ``in_ready`` and
       ``out_valid`` low until it ends. The configuration sets are kept,
       and the next symbol copies the applied set as usual. A beat sent in
       the first cycle after the reset ends is accepted as soon as
       ``in_ready`` rises.
   * - ``rst_cfg_n`` alone
     - restores the reset values in the staging and applied sets, drops a
       transaction in progress, and holds ``cfg_awready``, ``cfg_wready``,
       ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` low until it
       ends. A symbol that has started keeps its copy. The applied set holds
       the reset values from ``clk_cfg`` edge 4, so a start-of-symbol beat
       accepted at the ``clk_core`` edge that falls with that edge, or later,
       takes them, and one accepted a ``clk_core`` edge earlier keeps the
       old set.

Scan
----

In shift mode both clocks run at 200 MHz and ``scan_en`` is high. The block
has eight chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_cfg``. The ASAP7 scan flop has only an
inverted output, so a chain may invert, and the chain description in
``runs/`` gives the length and polarity of each. In functional mode hold
``scan_en`` low. Its input budget is 1.0 ns in shift and 0.4 ns in
functional mode, where from release 1.2 it reaches the SRAM wrappers.

SRAM macros in shift
~~~~~~~~~~~~~~~~~~~~

From release 1.2 the six SRAM macros are held still while ``scan_en`` is
high. No macro is accessed and no clock edge reaches a macro in any shift
cycle, so a scan load or unload of any length leaves every macro's contents
as they were, and each macro's read data holds the last word that it read.
The table gives what happens at each change of ``scan_en``, where a cycle is
named by the rising clock edge that ends it.

.. list-table::
   :header-rows: 1

   * - Event
     - Macros
   * - ``scan_en`` rises before an edge at which the loaded state would
       access a macro
     - The access is not made. A write is lost and a read leaves the read
       data as it was.
   * - ``scan_en`` high
     - No access and no clock edge at any macro.
   * - ``scan_en`` falls before a capture edge
     - The capture edge accesses each macro whose chip enable the loaded
       state raises, and a write then changes its word. The word read at
       that edge is at the macro's output after the edge, so a register
       captures it only at a second capture edge.
   * - ``scan_en`` rises again for the unload
     - As at the first rise. The contents after the unload are those left
       by the capture edges.

A test program can therefore write a macro in functional mode, load and
unload the chains, and read the same words back afterwards, and it can
read a macro's word into the chains with two capture edges. Release 1.1
clocked every macro in every shift cycle from shifting logic, so there a
macro's contents were undefined after a shift.

Hold ``scan_en`` steady for the whole shift period around each capture
edge. The new branch that gates the SRAMs meets the 0.4 ns budget at 1 GHz,
but the tree that drives the scan flops' SE pins takes up to 2.4 ns at SS
from the port, so capture edges must come at the shift rate (200 MHz), not at
speed.
