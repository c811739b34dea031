Interface of the shaper
=======================

The shaper ``shp_top`` sits between the classifier, which sends it one descriptor for every packet, and the
buffer manager, which holds the packets and sends one when the shaper grants it. It serves 1,024 aggregate flows
of one service group. Every flow has a low-latency queue (queue 1) and a classic queue (queue 0). The shaper keeps
only lengths and counts. The buffer manager keeps the packets in arrival order, one FIFO per flow and queue.

Everything that the testbench needs is given here, once. The internal pipeline that produces this behaviour is
described in the plan (Plan of the shaper). Where this page and the plan disagree, this page holds for the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 106 MHz (9.43 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rclk``
     - in
     - 1
     -
     - configuration ring clock, 50 MHz, asynchronous to ``clk``
   * - ``rrst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``enq_valid``
     - in
     - 1
     - clk
     - descriptor offered
   * - ``enq_data``
     - in
     - 48
     - clk
     - descriptor
   * - ``enq_ready``
     - out
     - 1
     - clk
     - descriptor taken when high together with ``enq_valid``
   * - ``gnt_valid``
     - out
     - 1
     - clk
     - grant offered
   * - ``gnt_data``
     - out
     - 32
     - clk
     - grant
   * - ``gnt_ready``
     - in
     - 1
     - clk
     - buffer manager takes the grant
   * - ``hl_valid``
     - in
     - 1
     - clk
     - head-length return (no ready)
   * - ``hl_data``
     - in
     - 32
     - clk
     - head-length return
   * - ``ring_in_valid``
     - in
     - 1
     - rclk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - rclk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - rclk
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - rclk
     - ring byte, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``rclk``)
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, 0 while ``scan_en`` is low

Every output is driven straight from a flip-flop. A transfer on a valid/ready pair takes place at a rising edge of
its clock at which both are high. All clocked inputs are sampled at the rising edge.

Formats
-------

Descriptor (``enq_data``):

========  ========  ===================================================
bits      field     meaning
========  ========  ===================================================
9:0       flow      flow number, 0 to 1,023
10        queue     1 for the low-latency queue, 0 for the classic queue
24:11     length    packet length in bytes, 1 to 16,383
26:25     ecn       ECN field of the packet; the packet is ECN-capable when it is not 0
47:27     reserved  ignored
========  ========  ===================================================

Grant (``gnt_data``):

========  ===========  ===================================================
bits      field        meaning
========  ===========  ===================================================
9:0       flow         flow number
10        queue        queue of the granted packet
24:11     length       length of the granted packet
25        congestion   1 when the AQM marks the packet: a CE mark for an ECN-capable packet, a drop otherwise
26        ecn_capable  the head packet was ECN-capable
31:27     reserved     0
========  ===========  ===================================================

Head-length return (``hl_data``):

========  ========  ===================================================
bits      field     meaning
========  ========  ===================================================
9:0       flow      flow number of the grant being answered
10        queue     queue of the grant being answered
24:11     length    length of the new head packet of that queue
26:25     ecn       ECN field of the new head packet
27        empty     1 when the queue holds no further packet; length and ecn are then ignored
31:28     reserved  ignored
========  ========  ===================================================

Enqueue
-------

The shaper takes at most one descriptor in every two cycles. ``enq_ready`` is high only in even cycles of the
core's cycle count (see Reset), and low in every decision period p with p mod 8 = 7, in which the configuration ring
and the background engine are served. It is also low in the period in which a descriptor postponed by a decision on
its flow is done (see Requests that meet, and the plan's section Update lanes). The classifier may hold
``enq_valid`` high for as long as it likes.

The classifier must store a packet in the buffer manager before it offers the packet's descriptor, so that the
buffer manager never answers a grant with the empty flag while a later packet of that queue is on its way.

A queue holds at most 1,023 packets and 4,194,303 bytes. The classifier must drop a packet that would exceed either
bound before storing it or sending its descriptor. A descriptor that exceeds a bound anyway is taken, dropped by
the shaper and counted in the register ``ENQ_DROPS``. Its packet, if the buffer manager stored it, is then out of
step with the shaper's counts for that queue, and the queue must be emptied and both sides reset. The counter is
there to find such a classifier fault.

Grants and head-length returns
------------------------------

A grant names one packet: the head packet of the named queue in the buffer manager. The buffer manager must send
exactly one head-length return for every grant that it takes, naming the same flow and queue, within 32 cycles of
taking it. The return gives the length and ECN field of the packet that is now at the head of that queue, or the
empty flag. Returns may come in any order and as often as every cycle. The shaper holds at most 16 grants awaiting
their return, and it grants a queue again only after the return for its previous grant has been taken.

``gnt_valid`` stays high until the grant is taken. ``gnt_data`` changes only when a grant is taken or a new one
is loaded, and it keeps the last value while ``gnt_valid`` is low. A grant is never withdrawn except by a core
reset.

A return that matches no grant awaiting its return (after a core reset, for example) is dropped and counted in
``RETURN_DROPS``. A return with the empty flag writes nothing, so it never hides a head length that an enqueue wrote
in the meantime. A return without it writes the head length of its queue.

The shaper grants the head packet of a queue only while its length is known, that is while no return for that
queue is awaited. The next packet of a queue is granted no sooner than its return has been taken.

Throughput
----------

The scheduler makes one decision in every two cycles, 53 million a second at 106 MHz. A decision grants one packet
when the flow that it pops is eligible under both token buckets and the queue whose deficit round-robin turn it is
has a known head length. In a sustained workload in which every due wheel slot holds flows and every popped flow
has a grant to give, the block sends 500 grants in every 1,000 cycles, as long as ``gnt_ready`` is high and the
buffer manager answers within 20 cycles. A grant holds a table entry from its decision until its return is
processed, about 10 cycles plus the buffer manager's latency, and 16 entries cover that at full rate up to 20
cycles. Slower answers stay correct up to the limit of 32 cycles but lower the rate. One queue is granted at most
once per return round trip, about 30 cycles plus the buffer manager's latency.

Sustained workload
~~~~~~~~~~~~~~~~~~

The ``workload`` test measures this rate on a workload that is fixed before it runs. Every one of the 1,024 flows
is configured with a sustained rate of 200 to 500 bytes per time unit, the deepest buckets (65,280 and 32,768
bytes) and quanta of 1,536 to 2,304 bytes. Packets are 40 to 1,500 bytes long, so no bucket runs dry and a queue
whose turn it is always has a quantum to spend. ``CONTROL`` keeps its reset value, which gives slots of 64 cycles.

From cycle 1,024 the classifier offers 10 packets to each queue of every flow while ``gnt_ready`` is low, so every
flow joins the wheel and the grant FIFO fills after four grants. ``gnt_ready`` rises in cycle 48,000 and stays
high, and the buffer manager answers every grant in 4 to 20 cycles. The window is the 10,000 cycles from
cycle 53,000. By then every flow has been granted at least twice and waits where its own reinsertion put it. No
descriptor is offered after the fill, so each queue that still holds a packet at the end of the window was
backlogged throughout. The figure ``decisions_per_kcycle`` counts the grants taken in the window per 1,000
cycles.

Shaping
-------

Each flow has a sustained bucket and a peak bucket. Both are refilled at their configured rates, up to their
depths, and both are debited by the length of every granted packet. A flow may be granted when neither bucket is
negative. After a grant the flow waits on the calendar wheel until the later of the two buckets is expected to be
back at zero. The arithmetic is given in the plan (section Token buckets).

Between its two queues a flow uses deficit round robin with the quanta of its configuration, so that over many
packets the bytes of the two queues follow the ratio of their quanta, within one packet. A queue that empties
starts again with a deficit of 0, and a decision runs as many rounds of quanta as the turn needs, so no decision is
lost to a deficit. An eligible flow that is popped while the head length of its turn is awaited is put back at the
tail of its eligible slot, which is the slot being served once the wheel has caught up, and is tried again when
the flows ahead of it have been served.

Marking is at dequeue. The classic queue is marked with the probability p'^2 and the low-latency queue with
min(1, k p' + ramp(delay)), where p' is the flow's base probability kept by a proportional-integral controller on
the classic queue's delay, and delays are estimated as queued bytes times the reciprocal of the sustained rate. The
plan gives the exact arithmetic and the random number generator.

Configuration ring
------------------

The ring carries frames of 12 bytes, one byte per ``rclk`` cycle with ``ring_in_valid`` high for 12 consecutive
cycles. Frames on the ring are separated by at least one idle cycle. The ring master sends one frame at a time and
sends the next only after the previous one has returned to it.

===========  =========================================================================
byte         contents
===========  =========================================================================
0            header: bit 7 read (1) or write (0), bit 6 response, bit 5 error, bit 4 0,
             bits 3:0 hop count
1            space: 0 global registers, 1 shaper configuration, 2 AQM configuration
2, 3         address, most significant byte first: the flow (spaces 1 and 2) or the register index (space 0)
4 to 11      data, 64 bits, most significant byte first; spaces 0 and 2 use bytes 8 to 11
===========  =========================================================================

Each shaper is a node of the ring. A frame with the response bit set passes a node unchanged. A frame without it
whose hop count is not zero passes with its hop count less one. Passing takes one ``rclk`` cycle: a byte on
``ring_in_data`` at one rising edge leaves on ``ring_out_data`` in the following cycle.

A frame without the response bit and with hop count 0 is for this node. The node keeps it, does the access, and
then sends the frame back on ``ring_out`` as a response: the response bit set, the error bit as the access went,
hop count 0, bytes 1 to 3 as received, and bytes 4 to 11 holding the data read (reads) or the data received
(writes). In a read of space 0 or 2, bytes 4 to 7 are 0. The response starts once the node has its answer and has sampled ``ring_in_valid`` low, as the plan's section
Ring node and crossing gives to the edge. A frame for this node that arrives while
it holds a frame or sends a response is dropped, and so is any frame that arrives while it sends a response. A frame
for this node that is not exactly 12 bytes long is dropped.

An access is answered with the error bit, and zero data, when its space is not 0, 1 or 2, when a flow address is
1,024 or more, when a register index is not in the register table, or when the core is clearing its memories. While
the core is held in reset, the access waits and is answered with an error after the release. A write
answered with an error may still have been done if a core reset cut it. Writing it again is always safe.

A configuration access waits for a free update period of the core. The longest access, from the last byte of the
frame to the first byte of the response, is 80 ``clk`` cycles plus 8 ``rclk`` cycles.

Registers
---------

Global registers, 32 bits, in space 0:

=====  ================  ======  ===========  ===============================================
index  name              access  reset        contents
=====  ================  ======  ===========  ===============================================
0      ``ID``            RO      0x53485031   block identifier
1      ``CONTROL``       RW      0x00000006   bits 3:0 slot shift k: a wheel slot lasts 2^k cycles,
                                              k from 4 to 11 (values above 11 act as 11, below 4 as 4;
                                              the field reads back as written); bits 31:4 read 0
2      ``RETURN_DROPS``  RO      0            returns dropped, unmatched or with the return buffer full
3      ``ENQ_DROPS``     RO      0            descriptors dropped at a queue bound
4      ``GRANTS``        RO      0            grants taken by the buffer manager, modulo 2^32
=====  ================  ======  ===========  ===============================================

Writes to read-only registers are ignored and answered without error. Counters wrap. ``ENQ_DROPS`` counts at the
sixth edge after the descriptor is taken (later when it was postponed), ``RETURN_DROPS`` at the edge at which the return is found unmatched or
finds the buffer full, and ``GRANTS`` at the edge after the transfer. A read returns the value before its own edge.

Per-flow configuration, space 1 (shaper, 64 bits) and space 2 (AQM, 32 bits), one word per flow. Neither is reset.
The fields are given in the plan (section Memories). The background engine visits every flow, configured or not, and
a visit of a flow whose configuration was never written leaves undefined bucket and AQM state behind it. Software
therefore brings the block up in this order: release both resets, wait for cycle 1,024, write the configuration of
every flow in use, then apply a core reset, which clears the flow state and keeps the configuration. A flow whose
configuration is changed later keeps its state, and the new values apply from its next refill.

Reset
-----

Both resets pass a two-stage synchronizer in their own clock, for assertion and release alike, except that
``enq_ready`` and ``gnt_valid`` fall at once when ``rst_n`` falls. The core reset
is taken as released at the second rising edge of ``clk`` at which ``rst_n`` is high. The cycle that begins at that
edge is cycle 0 of the core's cycle count, and the count goes on from there. Even cycles begin decision periods.

A core reset clears every ``clk`` register. While ``rst_n`` is low, ``enq_ready`` and ``gnt_valid`` are low from
the moment it falls, so no transfer takes place in the cycle in which it asserts. Any descriptor, grant or return
in flight is lost, and the classifier and buffer manager must be reset with the core. After the release the core
clears its flow-state memories in cycles 0 to 1,023. ``enq_ready`` first rises in cycle 1,024, the wheel starts
at slot 0 in that cycle, and returns that arrive before it are ignored and not counted. Ring frames keep passing
during a core reset, and an access to the core is answered with an error until cycle 1,024. The per-flow
configuration keeps its contents.

A ring reset drops the frame that the node holds or sends and clears the ring registers. The core keeps running.
After the release the node takes no frame until it has sampled ``ring_in_valid`` low. Counting the rising ``rclk``
edges at which ``rrst_n`` is sampled high, ``ring_in_valid`` must be low at the third, and the first byte of a frame
can come at the fourth.
An access to the core that a ring reset cuts is either done in full or not at all, and is never done at another
address.

Minimum lengths: ``rst_n`` must stay low for at least 64 ``clk`` cycles, which covers the synchronizer and the
longest head-length latency of 32 cycles, so that every return for a grant issued before the reset arrives while the
core is held, and at least 4 ``rclk`` cycles. ``rrst_n`` must stay low for at least 64 ``rclk`` cycles, which covers the longest core
access and both synchronizers, so that an access cut by the ring reset has finished and its handshake has returned
to idle before the node can start another.

Test mode
---------

``scan_en`` and ``scan_mode`` are low in functional mode. Shift holds both high. With ``scan_mode`` high and
``scan_en`` low (the capture cycles of a scan test) every clock gate is open and both reset synchronizers are
bypassed, so registers that load only on an enable in functional mode load at every edge. The decisions then work
on values that no functional sequence produces, and the flows and lengths that the grants carry are not stated.
With flows waiting on the wheel, grants name other flows within a few dozen cycles.

The port registers, the grant FIFO, the cycle count and the ring node have no clock gate, so their rules still hold
in capture cycles while ``rst_n`` and ``rrst_n`` stay high:

.. list-table::
   :header-rows: 1

   * - outputs
     - in capture cycles
   * - ``enq_ready``
     - low in odd cycles and in service periods of the cycle count, which runs on
   * - ``gnt_valid``, ``gnt_data``
     - a grant stays on ``gnt_data`` with ``gnt_valid`` high until it is taken, ``gnt_data`` keeps its value while
       ``gnt_valid`` is low, and bits 31:27 are 0
   * - ``ring_out_valid``, ``ring_out_data``
     - as in functional mode for frames that pass the node, and 0 while the ring is idle
   * - ``scan_out``
     - 0 while ``scan_en`` is low

A core reset applied with ``scan_mode`` low restores functional operation, and the per-flow configuration keeps its
contents.

The ``workload`` test checks this state after its measured window. It drives ``scan_mode`` high for 600 cycles
while flows still wait on the wheel and the ring is idle. It requires that the grants depart from the functional
trace in that time and that the rules above hold, and judges the outputs against the trace again once the
following core reset has acted.

Requests that meet
------------------

Several requests can meet on one flow, slot, memory word or resource. The outcome is fixed in each case.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - Enqueue for a flow that a decision has popped and not yet written back
     - A descriptor taken in a cycle before the decision's search is seen by the decision. A descriptor taken in
       the search's own cycle waits for the next period that is not a service period and then sees the decision's
       result, and ``enq_ready`` is low in that period. A descriptor taken later also sees the decision's result.
   * - Enqueue that fills an empty queue of a flow on the wheel
     - The enqueue writes the queue's head length. The flow stays where it is on the wheel.
   * - Enqueue to a flow with both queues empty
     - The flow joins the tail of slot T, the slot being served, in the fifth cycle after the one in which the
       descriptor is taken (later when it was postponed), and the search in the cycle after that can pop it.
   * - Head-length return and a decision on the same flow
     - A return that the core processes in the decision's search period or earlier is seen by it. A later one is
       not, and the queue counts as awaited for that decision. The plan (section Update lanes) gives the period in
       which a return is processed.
   * - Empty return for a queue that an enqueue has refilled
     - The return writes nothing, so the head length of the new packet stands.
   * - Two or three insertions into one wheel slot in consecutive periods
     - They join the slot's list in the order of their insertion cycles.
   * - Reinsertion into slot T, the slot being served
     - After a grant the flow joins the head of slot T and can be popped in the very next search. (In the revision
       after the functional change, it joins the tail.) After a decision that granted nothing it joins the tail.
   * - Ring write and a decision on the same flow
     - The decision uses the configuration word as it stands at its read, one cycle after its search.
   * - Background controller visit and a decision on the same flow
     - A visit is never postponed, and its PI update is always written. When the decision reads in the cycle
       before the visit's read, or is searched in the cycle of that read or two cycles after it, the visit leaves
       both buckets to the decision, which writes them refilled (and debited if it grants) also when it grants
       nothing. The plan (section Background engine) gives the values that each side sees.
   * - Core reset in any cycle of a ring access
     - The access is done in full or not at all. It is answered with an error unless its acknowledge had reached
       the ring side before the reset. The acknowledge rises only at the edge that loads the read data and error
       flag, so an answer that is not an error carries the stored word.
   * - Descriptor postponed while the background engine is served
     - Only a descriptor is ever postponed, and ``enq_ready`` is low until it is done, so no two operations wait
       for the same period.
   * - Ring reset in any cycle of a ring access
     - The access is done in full or not at all, and no response is sent.
