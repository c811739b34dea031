Antennas of route-5 by the stricter deck
========================================

The kit's antenna deck counts a gate as protected when a diode is on its net at any level, so it passes a gate
whose diode only a higher metal joins, while the lower metals charge the gate during fabrication. Sign-off runs the
kit's deck and cannot see such gates. We ran a stricter reading of the same deck once on the GDS of route-5 (flow
9781b88): the deck is made at run time from the kit's copy, with the diode term taken out of the ratio of every
layer, and run by KLayout in batch mode with one thread (``tests/antenna/run_antenna.sh``, ``make antenna``). It took
17 minutes.

Report lines (antenna.lyrdb, one item for each metal at and above the worst one)::

    'Ant.b_Metal3' (643.15, 1943.51) m3_ratio 193.6 sum_m1_m3 200.4
    'Ant.b_Metal4' (65.25, 397.54)   m3_ratio 142.7 m4_ratio 36.3 sum_m1_m4 202.1
    'Ant.b_Metal4' (361.39, 362.34)  m3_ratio 189.6 m4_ratio 11.6 sum_m1_m4 203.1

==========================================  =======
figure                                      route-5
==========================================  =======
report items                                26
gate shapes marked (two for each gate)      6
gates marked                                3
worst cumulative ratio                      203.1
gates over 220                              0
==========================================  =======

Three gates exceed the rule's 200 by at most 3.1, all below the 220 that may stand, so the flow's diode repair
before global routing needs no change and no pending row is kept. The check now runs in ``make signoff`` on the
final GDS and fails above 220, or when the report is missing, has no items section or holds an item that it cannot
read (seen to fail on an empty report and, with the bar set to 201, on this one). On route-6 (commit 1c0483b) the same run marked no gate
(``antenna_gate_shapes_marked 0``). The ECO revision's GDS has not been run through it.
