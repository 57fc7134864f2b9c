r09: first release 1.1 candidate, stopped in detailed route
==========================================================

Run r09 is ``make signoff`` at commit 06cb2c1 with eight threads, in a
clone of the project. It brought the first set of release 1.1 changes
together: seven copies of the grid-select register, clock gates on the six
SRAMs, falling-edge capture of the configuration copies, the input pin
registers moved on the tree, and the branch balance that takes a delay
buffer back. The machine was shut down during detailed routing, so the run
has no routed database and no sign-off. It is kept for what it showed at
the tree and at global route, which decided the two commits after it.

Scan chain heads
----------------

The falling-edge copies were placed in chains like any other flop, and
several chains started on one. ``scan_in`` then had half a cycle less its
400 ps input delay to that flop's SI pin, which functional timing checks
whatever SE holds. Stitching took setup at SS from +18.5 ps to -69.1 ps
(TNS -241.5 ps), and global route read -74.2 ps. Commit 3212624 puts one
rising-edge flop, which is not a synchronizer stage, at the head of each
chain and the falling-edge flops behind it. On r09's placed database that
stitching gave +16.6 ps with TNS 0, and the shift simulation passed on all
eight chains.

Half-cycle paths
----------------

The copies feed the units through the grid multiplexer, and at placement
two of those paths were short of the half cycle by little::

   +3.1 ps   u_in_stream copy 1 -> u_sequencer reserved-tone mask
   +16.1 ps  u_in_stream copy 0 -> u_projector spill lower bound

Commit a299c65 registers the spill bounds and both mask halves on the
rising edge behind the multiplexer, as the threshold already was.

Clock tree and hold
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - r08
     - r09
   * - clk_core spread at SS (ps)
     - 64.9
     - 50.5
   * - Difference of the two trees' means at SS (ps)
     - 18.2
     - 8.7 (9.9 at FF)
   * - SRAM clock lead at SS / FF (ps)
     - 52 to 61 / 29 to 35
     - 53 to 60 / 31 to 38
   * - Hold buffers
     - 3,753 (routed)
     - 1,156
   * - Cells
     - 67,726 (routed)
     - 65,726

Hold buffers at global route by class: scan 201, SRAM inputs 8, input
ports 400, configuration copies 0, status reads 82, functional 465. The
configuration class fell from 2,430 to none. The input class stayed above
its target of 350, and of the 50.5 ps spread the register file's leaves
take the latest end (+27.4 ps over the mean) and the input pin registers
the earliest (``u_in_stream.beat_data[24]``, -23.4 ps). Commit a299c65
therefore moves the pin registers' lead from 18 ps to 14 ps.

Global route had no overflow (23.9% of the routing resources used), and
the worst clock slew was 45.3 ps.

Next setup classes
------------------

Read at placement with the scan heads fixed:

* register file read data into the clipper's sample lanes, +42.4 ps (18
  endpoints under 50 ps);
* twiddle port 1 into lane 1, +48.2 ps;
* clip table exponent into the twiddle stage, +55.1 ps.

The grid-select copies left the top 50 paths.

Unit bench
----------

The input stream's unit bench failed 15 copy checks at 06cb2c1. The bench
changed the applied set at falling ``clk_core`` edges, which the block
never sees, since the set changes only at ``clk_cfg`` edges. Commit 94223e8
moves those changes to ``clk_cfg`` edges, and every interface bench passes
three seeds.

Not run
-------

Detailed route, the ECO, extraction and sign-off did not run, so r09 gives
no routed slack, power or ECO time.
