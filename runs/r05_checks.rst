r05: first logic and gate-level checks, and a detailed route stopped
====================================================================

Run r05 took the global-route database of r04 into the new route stage
and, while it routed, ran the sign-off command's logic and gate-level
checks on that database (its netlist is the final one but for fill and
routing). The detailed route was stopped by hand after 30 minutes, because
it held 21 GB and a second route of the same size was about to start on the
release checkout, which would not have fitted beside it in 47 GB.

Findings
--------

The gate simulation could not read the layout's netlist::

   ERROR: Cannot add cell `\branch_delay3112' because a signal with the same
   name was already created

The clock stage named its delay buffers and their output nets with the same
prefix, and the numbers that the tool appends met in 12 places. The nets now
carry a name of their own (``branch_delay_net``, ``sram_delay_net``,
``clk_cfg_match_net_*``).

The route stage's log showed ``Net scan_en has a large fanout of 5985
terminals``. Both modes hold scan_en by case analysis, so design repair had
left it on the pin, and no port had a buffer of its own. The repair stage
now buffers every switching port (122 inputs, 104 outputs) and frees
scan_en for design repair alone, which gives it a tree of 402 buffers (8
loads left on the pin).

Equivalence failed on all 5,921 registers, because the synthesized netlist
ties each SI pin to its own QN and placement stitches the chains. With the
chains declared as inserted at layout, the check holds scan_en low, as the
RTL comparison already did. Structure failed on the constant AXI responses
and the ignored address bits 1:0, which the interface description states;
both are now listed with that reason.

.. list-table:: Checks on the global-route database of r04 (names patched)
   :header-rows: 1

   * - Check
     - First try
     - After the fixes above
   * - gatesim
     - error, netlist unreadable
     - pass, 24 of 24 (168 s)
   * - equiv
     - 5,921 registers differ
     - pass, 6 of 6 (28 s)
   * - rtl
     - pass, 6 of 6 (171 s)
     - pass
   * - structure
     - 4 constant outputs, 4 unread inputs
     - pass, 7 of 7
   * - crossings
     - pass, 3 of 3
     - pass

The detailed route was stopped halfway through its first optimization pass
(17,051 markers after pass 0, 12,890 at that point). Its database was not
kept. The fixes above go into the release run, r06, from the start.
