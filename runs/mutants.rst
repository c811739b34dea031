Surviving mutants
=================

Sign-off's mutant run on the RTL (route-5's run, and again after the sustained workload) killed 26 of the 30
mutants that it drew. The four survivors were worked through against the RTL and the specification.

======  ================================  =================  ===============================================
mutant  change                            fate               reason
======  ================================  =================  ===============================================
0       ``post_queue`` in ``shp_fsp``     survives (proved   The inverted output also feeds the register's own
        inverted                          equivalent)        hold path, so it toggles every cycle while it
                                                             holds. It is loaded at the end of an odd cycle and
                                                             read only in odd cycles, an odd number of edges
                                                             later, so the reader always sees the stored queue.
11      clock of slot 110's head clock    survives (proved   The head register loads half a cycle early. It
        gate inverted                     equivalent in      loads only while slot 110 is empty, and the find
                                          functional mode)   reads only the heads of occupied slots.
21      ``B_CLK`` of ``u_occ_l``          survives (proved   The write happens half a cycle early with the same
        inverted                          under an open      pins. Only a port A read of the same word at that
                                          assumption on      edge could tell. Lane E's forwarding replaces such
                                          the wheel)         read data, and a decision reads a flow at the edge
                                                             of its own earlier write only if the wheel pops it
                                                             again four cycles after its last pop, which the
                                                             reinsertion at c6 rules out.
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

Mutant 0 is proved equivalent by ``make prove-mutant0`` (``tests/formal/mutant0``, run in CI). The proof
rebuilds the mutant from the RTL as the sign-off netlist applies it, builds a miter of ``shp_fsp`` and its mutant
with every input free, cuts the nine macros (their pins are compared and their read data is shared) and every
register but ``post_queue``, ``post_valid`` and ``cyc`` (current value shared, next value compared), and proves
by k-induction (sby, yices, depth 2, about 5 s) that outputs, macro pins and next register values never differ
and that, while ``post_valid`` is set, the mutant's stored bit equals the original XOR ``cyc[0]``. The same
target plants two real differences on top of the mutant (the hold path keeping the stored bit, and ``post_len[0]``
inverted at its reader) and requires a counterexample for each, which both give at the first step. The proof
models the clock gates as ideal enables and does not cover scan shift, and the match between the rebuilt mutant
and sign-off's mutated netlist rests on reading that netlist.

Mutant 11 is proved equivalent in functional mode by ``make prove-mutant11`` (``tests/formal/mutant11``, run in
CI). A first proof, with both clock edges and the gate's latch modelled (sby ``multiclock on``), shows that the
gate cell on the inverted clock with a register on its output equals the original register with a bypass that
shows the new flow while the enable is high. The second, on two copies of ``shp_wheel`` (``NS`` = 128, both
values of ``REINSERT_TAIL``) with the macros and every register cut, proves in one step by k-induction that
outputs, macro pins and next register values agree. Three planted differences must give counterexamples: the
gate also opening for an insertion into the occupied slot, ``test_en`` left free (scan capture, where the copies
do differ) and the cell on the true clock. The other clock gates are ideal enables in this model.

Mutant 21's proof is closed on the side of ``shp_fsp`` and open on the side of ``shp_wheel``. ``make
prove-mutant21`` (``tests/formal/mutant21``, run in CI) models the inverted write clock as a write done at the
falling edge before its rising edge, with a read of the same word at that edge returning the new word under the
mask, and builds a miter of ``shp_fsp`` and its mutant with the other eight macros cut. Under the environment of
``shp_top`` it closes by k-induction at depth 2 (3 s) and by PDR (10 s), with 24 invariants on lane E's phases,
the decision's history and the words that are equal in both copies. A first attempt had stalled because it kept
two copies of the control and of the PI multiplier, and because lane E's phase invariants were missing. Three
planted differences (the early write reaching a read of another word, a repeated pop four cycles later, and
lane E ignoring its forwarding) give counterexamples.

Two of the assumptions on the pop (only after a search, and the pin copies equal to the pop) are proved on
``shp_wheel`` for both revisions. The third, that the wheel never pops a flow in cycle q + 4 after popping it in
cycle q, is not proved. With the macros cut it is false, since the free read data of ``u_link`` can name the
flow just popped. With the two macros modelled as plain memories, and with lane E appending only idle flows as a
further assumption, a bounded run found no counterexample in 14 cycles from reset, and induction needs a
uniqueness invariant over the 128 head registers, both entries and both memories' lists, which was not written.
The script therefore prints ``MUTANT21 CONDITIONAL PROOF PASS`` with that assumption, and mutant 21 stays a
survivor. The same target also watches the guarantee over the top-level bench: a monitor bound into
``shp_wheel`` saw 45,402 pops in the 24 runs of both revisions with no flow popped again four cycles later and no
lane E append of a flow popped in the last four cycles, and it fails on 22 runs when it looks six cycles back,
where reinsertions into slot T are popped again.

Control mutants 108 and 92
--------------------------

Two control mutants were left: 108 (``u_cfg_cdc.refused`` stuck at 0 where it gates ``reg_valid``) in both draws,
and 92 (``single_q[10]`` stuck at 0 where the find reads it) in the ECO draw only. Neither is equivalent, and both
now have a test.

Mutant 108 lets a refused access to space 0 reach the register file. Every refused register access in the bench was
a read or named an index outside the table, which the register file ignores anyway, so nothing showed it. The
specification (Interface of the shaper, section Configuration ring) refuses every access while the core clears its
memories, and the model does not do a write that it answers with an error unless a core reset cut it.
``reset_core`` now writes 11 to ``CONTROL`` during the clear (answered with the error bit in cycle 265) and reads
``CONTROL`` back as 6 at its end. With the mutant the write goes through, slots last 2,048 cycles instead of 64,
and the grants leave the trace about 70 cycles after cycle 1,024.

Mutant 92 loses the single-flow flag of slot 10. When the find names slot 10 while it holds one flow, the entry
is loaded with its tail unknown, and the wheel reads the slot's tail and the flow's link word. That link word is
stale, since it names the flow that followed the lone flow in an older list, and the entry takes it as a second
flow. This does no harm until another flow joins slot 10 before it is due: the joiner then becomes only the tail,
and the stale flow is popped between the two. In the base revision ``reset_ring``'s background traffic happened to
do this. The ECO revision's traces of the same test never did.

``races`` now ends with a phase that does it on purpose. With slots of 16 cycles, flows 60 and 61 gather in slot T
behind a full grant FIFO, so that flow 60's link word names 61. With the wall clock at slot 1, flow 62 (three
packets) and flow 60 (two packets) are offered. Flow 62 goes to slot 5 and flow 60 to slot 10, and at its next
decision flow 62 joins flow 60 in slot 10 after the find has named it. The generator finds the packet lengths by
bisection on copies of the model (60: 956 and 64 bytes, 62: 556, 500 and 64) and checks the planned insertions and
pops. With the mutant, slot 10 pops 60, 61 and 62 in turn, so 62's last grant is two cycles late (line 16,549),
and flow 61 stays on the wheel as a ghost that is popped from every later slot.

Both revisions' mutant runs were made with ``--only mutants`` before the change (commit 7681d1b, folders
``build/so_mut0`` and ``build/so_eco_mut0``) and after it (commit ebf0360, ``build/so_mut`` and
``build/so_eco_mut``), the ECO run on the sources that ``make eco-src`` builds.

===============  ==============================  ==============================
draw             before (7681d1b)                after (ebf0360)
===============  ==============================  ==============================
base, all        26 of 30                        26 of 30
base, control    19 of 20 (108 survives)         20 of 20
ECO, all         27 of 30                        27 of 30
ECO, control     18 of 20 (92 and 108 survive)   20 of 20
===============  ==============================  ==============================

The two mutants' rows in ``mutants/mutants.csv`` after the change::

    92,control,caught,test=races,"rtl/shp_wheel.sv:368: u_wheel.single_q[10] stuck at 0 in ..."
    108,control,caught,test=reset_core,"rtl/shp_cfg_cdc.sv:78: u_cfg_cdc.refused stuck at 0 in '~refused', ..."
    92,control,caught,"test=races,cases=eco","build/eco/src/rtl/shp_wheel.sv:368: u_wheel.single_q[10] ..."
    108,control,caught,"test=reset_core,cases=eco","build/eco/src/rtl/shp_cfg_cdc.sv:78: u_cfg_cdc.refused ..."

We also checked the tests on hand-mutated copies of the RTL in a scratch folder, built with the bench's own
Verilator options. With ``reg_valid`` made ``busy & space_regs`` in the base RTL, the new ``reset_core`` trace fails
(line 6,951) and the old one passes. With slot 10's flag forced to 0 at the find in the ECO RTL, the new ECO trace
of ``races`` fails (line 16,549) and the old one passes, and the other eleven ECO tests pass.

The bench still passes: ``signoff run signoff/shp.toml --only lock,design,bench`` gives lock 2 of 2, design 14 of
14 and bench 16 of 16, and the ECO configuration's design and bench pass too. Coverage is unchanged at 98.8% of
lines and 98.0% of branches. ``races`` grows from 15,079 to 16,639 cycles and ``reset_core`` by 64, which adds
about 0.03 s to each bench run of ``races`` and about a second to the trace generation. Gate-level simulation of
the new traces was not run, and no other seed's draw was tried.

Route-10 and eco-10
-------------------

The RTL change of fac8c08 left the draw as it was. Sign-off's run on route-10's base killed 26 of 30 with the
same survivors (0, 11, 21 and 25) and proved mutant 28 (``u_wheel.lu2_q`` never reset) equivalent, as every earlier
run did. In eco-10's run mutant 25 was caught and 28 was left as a survivor without that proof, so the ECO
revision also reads 26 of 30. The release build's ECO run gave the same outcome, so it does not depend on the
machine's load. Sign-off's proof of 28 on the ECO RTL stopped at its CPU limit (the ABC proof's log is empty), where the same
proof on the base RTL finished, so the mutant was left as a survivor.

Mutant 28 is proved equivalent on both revisions by ``make prove-mutant28`` (``tests/formal/mutant28``, run in
CI). In sign-off's mutated netlists only the flop of ``lu2_q.data`` loses its reset, and it still loads
``lu1_q.data`` at every edge. Every reader of that data also needs ``lu2_q.en``, which keeps its reset, and the next
edge reloads the data from ``lu1_q``, which is reset too. The proof is a miter of ``shp_wheel`` and its mutant
(``REINSERT_TAIL`` 0 and 1) with the two macros and every register but ``lu2_q`` cut, and it closes by
k-induction in about 5 s per revision. Two planted differences (``lu2_q.en`` reset to 1, and all of ``lu2_q`` held
through reset) give counterexamples at the first step. Scan mode, where ``rst_n`` reaches the core reset directly,
is not covered, and the reading of the mutant as all of ``lu2_q`` without reset is not proved.

Route-11: mutant 31 and the meeting decision
--------------------------------------------

The mended RTL of 6bfe14b moves the ECO draw: mutant 31 (``u_fsp.e3_fwd_elapsed_s[1]`` inverted, Yosys's
``$dff``, pin Q) survives there in place of 28, and the base draw still reads 0, 11, 21 and 28. The register holds
the elapsed time that a visit uses when it refreshes a bucket word forwarded from a decision on the same flow.
A trace phase built to kill it could not, and the reason is that in functional mode the mutant changes no output.
A visit forwards only from the decision searched four cycles before its read, in the same 16-cycle time unit, so
the forwarded elapsed time is 0 when that decision added tokens and below 128 when it added none. The bucket
keeps its word whenever bits 13:12 of the elapsed time are zero, so bit 1 never reaches its output.

``make prove-mutant31`` (``tests/formal/mutant31``, run in CI) proves this by k-induction on a miter of
``shp_fsp`` and its mutant, with the macros cut, in about 3 s, and proves the one assumption it needs from the
wheel (a pop only in the cycle after a search, outside reset) on ``shp_wheel`` for both values of
``REINSERT_TAIL``. Two planted differences give counterexamples: bit 12 inverted instead of bit 1, and a visit
that takes the time unit before its own. The proof holds only while ``test_en`` is low. With every clock gate open
in scan mode, a reset can clear e3 while the forward flag is still set, and the mutant then reaches the capture
of stage C's deficit registers (``run_mutant31.sh -s`` gives that counterexample). No bench runs capture cycles
with ``test_en`` high, so mutant 31 stays a survivor, proved equivalent in functional mode only.

The same work found two holes in the traces, which the ``races`` test now closes for both revisions. With bucket
forwarding into visits switched off (``e3_fwd_bkt_hit`` stuck at 0), or with the bucket write of a decision that
meets a visit removed (``d_wr_bkt`` on grants alone), or with any one of ``pick_met``, ``e2_meets_pop`` and
``e4_meets_pop`` dropped from the meeting, all 12 old traces passed. Two phases were added, each from a fresh core.
In ``visit_forward``, flow 48 is granted by the search four cycles before its first visit, so the visit refreshes
from the decision's result, and a visit that took the stored words would undo the debit and grant the next packet
at once. In ``met_refill``, flows 44, 45 and 46 are popped in debt, with nothing to grant, by decisions that meet
their first visits at each of the three spacings, and only the decision writes the refill. At 127/128 bytes per time
unit the refill falls just under a byte, so without that write a later 300-byte packet leaves a slot (16 cycles)
early. On hand-mutated copies of both revisions built with the bench's Verilator options, the new ``races`` traces
fail at flow 45's early grant (clk line 25,361) and the old ones pass. ``races`` grows from 18,105 to 25,470 cycles,
about 0.2 s per bench run. CI on 305d663 passed with the new traces (bench 16 of 16, coverage 3 of 3, mutants 2 of 2).
