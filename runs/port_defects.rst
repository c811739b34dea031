Five defects at the ports
=========================

Five legal inputs made the block do something other than its interface says. Four came from rules of the plan
itself, so the plan, the interface, the reference model and the RTL changed together (commit e305f9d), and the layout
was built again from the new RTL.

Cases and mends
---------------

1. **A queue in DRR debt.** One flow with quanta of 256 bytes sent a 16,383-byte packet, emptied, and came back
   200 cycles later with a 64-byte packet. The old turn rule added one quantum per decision and offered the queue
   only above 0, and it never cleared the debt of a queue that emptied, so the flow was popped 62 times without a
   grant, once per slot, and its packet left 3,951 cycles after its descriptor. The decision now runs every round
   that the turn needs at once (``shp_drr`` in closed form), and the grant that empties a queue clears its deficit.
2. **A lost enqueue.** A descriptor postponed by a decision on its flow waited for the period after a service
   period. In that service period the engine's visit of another popped flow was postponed too, into the same single
   register, and the descriptor was never done. Visits are no longer postponed, so only an enqueue ever waits.
3. **A lone flow held to one packet a slot.** A flow popped while its turn's head length was awaited went back at
   least one slot later, although the return came about 20 cycles after. It now goes back at its eligible slot with
   no minimum, and at offset 0 it joins the tail of slot T (``ins_d_tail``).
4. **PI updates cancelled at every visit.** A visit met a decision on its flow and was cancelled whole, and for a
   flow popped at every slot boundary with the wrong phase every visit met one, so p' stayed at 0. A visit that meets
   a decision now always writes its PI update and leaves the buckets to the decision, which writes them even when it
   grants nothing.
5. **An acknowledge without its data.** ``shp_cfg_cdc`` raised ``ack`` one edge before the read data of a
   configuration access loaded, and a core reset on that edge left a short ``ack`` pulse with zero data and no error
   bit, which the ring side could catch. ``ack`` now rises at the edge that loads the read data.

Tests
-----

Each case became a test that fails on the RTL of fe5e791 and passes on e305f9d. At e305f9d the four trace cases
were separate runs of the top-level testbench. Sign-off takes at most 12 runs, so at 1f9d808 each became a phase at
the end of an existing run, starting with a core reset: ``drr_debt`` and ``head_wait`` in ``drr``,
``postponed_enqueue`` in ``races`` and ``pi_visit`` in ``idle_wrap``. From its reset each phase's expected outputs
equal the separate trace's. The old RTL leaves each run earlier, in the run's own traffic, because its ring answers
come one edge sooner, so the table gives the first departure counted from the phase's reset (in clk lines), with the
testbench's error limit raised. It is the same offset in both forms:

===================  ===========================================================  ==========  ==============
phase                first departure of the RTL of fe5e791                        offset      RTL of e305f9d
===================  ===========================================================  ==========  ==============
drr_debt             missing grant ``0402000c`` (the 64-byte packet)              +1,313      pass
head_wait            ``enq_ready`` 1, expected 0, then missing grants              +1,173      pass
postponed_enqueue    grant ``00032400`` where ``04064009`` (flow 9, 200 bytes)     +1,123      pass
pi_visit             ``enq_ready`` 1, expected 0                                   +1,109      pass
===================  ===========================================================  ==========  ==============

``pi_visit`` first departs through case 3, because the pop at every slot boundary that exposes case 4 is itself
caused by case 3. The old reference model on the same stimulus shows case 4 behind it: no visit meets its decision,
p' stays 0 and none of the 32 low-latency grants is marked, against p' = 548 and 9 of 166 marked on the new RTL. The
old model also fails every other phase's own check: the 64-byte packet waits 3,954 cycles behind 258 decisions in
debt, the 12 packets of ``head_wait`` take 21,449 cycles instead of 3,040, and flow 9 gets only its 100-byte packet.

The crossing is checked by a unit bench (``tests/unit/run_cdc_reset.sh``) of the ring node, the crossing and the
synchronizers, with the synchronized core reset reaching the crossing 1.0 ns after the clock edge. It sweeps 40
``rclk`` phases, three lane E waits and reset edges from three before to three after the answer, for a space 1 read, a
space 2 read and a space 1 write (2,880 trials). The old RTL gave 16 responses with header 0xC0 and zero data, all
with the reset on the answer edge, 4 of the 40 phases at each of two waits for each read. The new RTL gave none:
894 trials answered with the stored word and 1,986 with the error bit.

On the new RTL the base and ECO benches passed all runs, and the workload still gave 500 grants per 1,000 cycles.
The unit benches were brought to the new rules: the DRR reference is the plan's loop written literally (19,700
errors in 20,000 trials against the old ``shp_drr``), the wheel bench draws ``ins_d_tail`` (every seed fails with it
tied low), and the fsp smoke bench checks the three visit meetings (6 errors when the visit's PI write is dropped).

Not checked: a decision that meets a visit and grants nothing writes both buckets, but no unit or trace case was
seen to reach that exact combination and check the written word.
