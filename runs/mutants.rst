Surviving mutants
=================

Sign-off's mutant run on the RTL (route-5's run, and again after the sustained workload) killed 26 of the 30
mutants that it drew. The four survivors were worked through against the RTL and the specification.

======  ================================  =================  ===============================================
mutant  change                            fate               reason
======  ================================  =================  ===============================================
0       ``post_queue`` in ``shp_fsp``     survives           The inverted output also feeds the register's own
        inverted                          (equivalent)       hold path, so it toggles every cycle while it
                                                             holds. It is loaded at the end of an odd cycle and
                                                             read only in odd cycles, an odd number of edges
                                                             later, so the reader always sees the stored queue.
11      clock of slot 110's head clock    survives           The head register loads half a cycle early. It
        gate inverted                     (equivalent in     loads only while slot 110 is empty, and the find
                                          functional mode)   reads only the heads of occupied slots.
21      ``B_CLK`` of ``u_occ_l``          survives           The write happens half a cycle early with the same
        inverted                          (equivalent in     pins. Only a port A read of the same word at that
                                          functional mode)   edge could tell, and lane E's forwarding always
                                                             replaces that read data.
25      lane E's append flag              killed in the ECO  In the base revision the lost flag is recovered by
                                          revision           the link read of the old tail, which forwarding
                                                             supplies in time. In the ECO revision an offset-0
                                                             insertion appends to slot T while the search pops
                                                             its last known flow, and the list is lost.
======  ================================  =================  ===============================================

Mutant 25 is caught by a new phase of the ``heavy`` test: four flows cycle through slot T at gap 0 with
2,048-cycle slots while four single-packet flows fill the grant FIFO, so that 15 (base) and 20 (ECO) reinsertions
meet T's last flow. Sign-off on a copy with the ECO patches applied drew the same mutants and killed 25 first on
``overload`` (27 of 30). On a hand-mutated copy of the ECO RTL the new phase alone fails the bench, as do the ECO
traces of ``heavy`` and ``races``.

Mutants 11 and 21 could differ only in capture cycles, where the grant contents are not stated. In the workload's
capture window their outputs are identical, line for line, to those of the unmutated design.

Not done: control mutant 108 (``u_cfg_cdc.refused`` stuck at 0) still survives in the control draw, and in the ECO
draw mutant 92 (``single_q[10]`` stuck at 0) survives although the base revision's ``reset_ring`` kills it. Neither
has a new test yet.
