Synthesis size and the choice of NS
===================================

The first synthesis of the complete RTL used the planned 256 wheel slots. It ran with ``flow/synth.tcl`` at the
slow corner and 9.43 ns, on the RTL of commit 3f988a3 (NS = 256) and again on commit 82f698b (NS = 128).

=================================  ===========  ===========
figure                             NS = 256     NS = 128
=================================  ===========  ===========
all cells                          44,806       37,913
logic cells (no buffers, ties)     37,847       31,846
flip-flops                         6,681        5,135
clock gates                        281          153
standard-cell area (um2)           689,676      567,427
=================================  ===========  ===========

The wheel alone was about 14,800 cells at 256 slots, most of it the head register of every slot (10 bits each),
the single-flow flags, the per-slot clock gates and the find-first. Those scale with NS, so 128 slots take about
7,000 cells off and bring the logic cells to 31,846, the nearest to the planned 30,000 that the accepted range of
128 to 512 slots allows. We set NS to 128 in ``shp_top`` and in the reference model. The regenerated traces differ
only in the workload run, and all twelve runs pass on the RTL at 128 slots.

A wheel of 128 slots with the reset slot shift of 6 spans 8,192 cycles (77 us). Flows whose eligible delay is longer
are put at the last slot and popped early, which costs a decision each time. The slot shift in ``CONTROL`` reaches
up to 11 (2,048 cycles a slot, a horizon of 2.5 ms) for slow flows.
