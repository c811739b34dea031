Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it,
and only faults with a failing case were kept. A second reading of the plan later added the cases S1 to S5, and cases found later at the ports of
the finished block added S6 to S10. Each row below gives the failing case, its severity,
what the specification now does about it, and the test or run that covers it. Test names are the runs of the
top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot T holds A, B and C. The link of A is read only after A's pop, so B is not known in time for the next
       search. Either A is granted twice or the period is lost, and slots with two or more flows give 250 grants
       per 1,000 cycles instead of 500.
     - serious
     - Every slot has a head register. For slot T and the next occupied slot the wheel also keeps the second flow
       and the tail, and reads a flow's link as soon as it becomes second (plan, section Wheel).
     - ``races`` (three and more flows popped from one slot every two cycles), ``workload`` (500 per 1,000)
   * - R2
     - A low-latency enqueue reads the state of flow 7 while a decision on flow 7 is between its read and its
       write. The decision removes the flow from the wheel while it still holds a packet.
     - serious
     - Lane E forwards from the decision, or waits one period in the one case where forwarding would be late. A
       decision forwards from earlier lane E operations and from lane R (plan, section Update lanes).
     - ``races`` (enqueue and return at every offset c0 to c6), both revisions
   * - R3
     - Two decisions a period apart insert into the same slot. The second reads the old tail, and the first flow
       drops out of the list.
     - serious
     - The last two insertions bypass the tail read of a later insertion into the same slot.
     - ``races`` (two and three insertions into one slot in consecutive periods); wheel unit test
   * - R4
     - A flow with quanta 3,000 and 1,000 is granted out of turn while the head length of its turn is awaited, so
       its queues share 1:1.
     - serious
     - The queue of the DRR turn is offered, and a decision that cannot grant it keeps the turn, so the turn waits
       for its return (plan, section Deficit round robin).
     - ``drr`` (quanta 3,072 and 1,024, slow buffer manager)
   * - R5
     - With one update operation per period, returns and enqueues cap grants at 250 per 1,000 cycles, and the PI
       update never runs under load.
     - serious
     - Two update lanes per period: R for returns, E for enqueues, ring and background engine, with every memory
       port's use tabulated by edge (plan, section Memory access table).
     - ``workload``; RTL assertions that no macro port is asked twice in one cycle
   * - R6
     - Under enqueue overload the background engine and the ring never get an update period.
     - serious
     - Every eighth period is a service period with ``enq_ready`` low, shared by the ring and the background
       engine in turn.
     - ``overload`` (``enq_valid`` always high; a ring read completes)
   * - R7
     - The last-refill time of a bucket wraps, so a flow idle past the wrap refills by the remainder only.
     - serious
     - The background engine visits every flow at least once in 32,768 cycles and refreshes each bucket whose
       elapsed time has reached 4,096 time units, so no bucket goes untouched for more than 98,304 cycles, under
       half the 262,144-cycle wrap of bucket time.
     - ``idle_wrap``
   * - R8
     - A ring reset clears the held address and data while the core samples them, and a mixed word is written.
     - serious
     - Only request and acknowledge are reset. Held fields load only when a request starts or completes.
     - ``reset_ring``, ``reset_both`` (resets at several offsets of a ring write and read, configuration read back)
   * - R9
     - Row N memories with a transport stage each way return data after the marking that needs it.
     - moderate
     - Row N is addressed straight from band S, with one return stage beside the macro.
     - sign-off setup timing of the routed layout, in which the row N read paths pass at the slow corner
   * - R10
     - The head-length word needs 36 bits with pending flags.
     - moderate
     - The grant table holds what is awaited. Each head is length, known and ECN-capable, 16 bits.
     - plan, section Memories
   * - R11
     - SRAM inputs need about 0.85 ns of hold at the slow corner, so about 600 inputs would need hold buffers.
     - moderate
     - The macros' clock pins are reached about 0.6 ns before the registers beside them.
     - the clock tree stage's SRAM lead and SRAM input hold reports, and the hold-buffer count of
       ``make utilization``
   * - R12
     - A transfer in the cycle in which a reset asserts has no outcome, and scan shifting through a reset
       synchronizer resets the chain.
     - moderate
     - No transfer takes place in that cycle (interface, section Reset). The reset synchronizers are bypassed in
       ``scan_mode``.
     - ``reset_core``, ``reset_both``; scan shift simulation
   * - S1
     - An empty return for a queue crosses an enqueue that refills it. The return clears the new head, and the
       queue is never granted again.
     - serious
     - A return with the empty flag writes nothing (interface, section Grants and head-length returns).
     - ``review``
   * - S2
     - A core reset asserts close to a clock edge while a configuration memory is enabled. Its address moves inside
       the macro's setup and hold window and a stored word is damaged.
     - serious
     - Flip-flops that drive SRAM pins have no asynchronous reset, and their enables are cleared synchronously
       (plan, section Clocks and resets).
     - ``make check-sram-drivers``, which fails where a flip-flop with an asynchronous reset reaches an SRAM
       input, and ``make check-reset-fanout``
   * - S3
     - A flow parked after a grant returns to the wheel only after the buffer manager answers, past the limit of
       eight cycles, and then at slot T instead of its eligible slot.
     - serious
     - Flows are never parked. Every popped flow with a packet left is back on the wheel six cycles after its pop,
       at its eligible slot. A flow whose turn awaits its return joins the tail of that slot, which is slot T once
       the wheel has caught up, so it waits behind the flows already due but never a whole slot (plan, section
       Decision pipeline).
     - ``races``, ``drr``
   * - S4
     - A ring reset of the old minimum length ends before the core has finished an access, and the access is then
       done at the address of the next frame.
     - serious
     - The minimum ring reset is 64 ``rclk`` cycles, longer than the longest core access and both synchronizers,
       and the node starts no request while the acknowledge is high.
     - ``reset_ring``
   * - S5
     - Nothing bounds a queue, so its counters can wrap under an unresponsive sender and strand its packets.
     - moderate
     - A queue holds at most 1,023 packets and 4,194,303 bytes. The classifier must drop beyond that, and a
       descriptor past a bound is dropped and counted (interface, section Enqueue).
     - ``review``
   * - S6
     - A flow whose classic queue owes 16,127 bytes after a long packet empties and comes back with 64 bytes. One
       quantum of 256 bytes is added per decision, so the flow is popped 62 times without a grant, one slot each.
     - serious
     - A decision runs every round of quanta that the turn needs at once, and the grant that empties a queue
       clears its deficit (plan, section Deficit round robin).
     - ``drr`` (its ``drr_debt`` phase); ``fsp_arith_tb`` against the loop of the plan
   * - S7
     - A descriptor is postponed by a decision on its flow to the period after a service period, and the visit of
       that service period meets a decision too and is postponed into the same register. The descriptor is lost.
     - serious
     - Visits are never postponed, so only one enqueue can ever wait (plan, section Update lanes).
     - ``races`` (its ``postponed_enqueue`` phase)
   * - S8
     - A lone flow whose turn's head length is awaited goes back one slot later, so at k = 11 it gets one packet
       per 2,048 cycles although its return comes within 20.
     - serious
     - No minimum offset. A flow with nothing to grant joins the tail of its eligible slot, slot T once the wheel
       has caught up (plan, section Decision pipeline; S3).
     - ``drr`` (its ``head_wait`` phase); wheel unit test (head and tail joins of slot T)
   * - S9
     - A flow popped at every slot boundary meets every one of its visits, since visits of one flow are 16,384
       cycles apart. Each visit is cancelled, so p' stays 0 and nothing is marked.
     - serious
     - A visit that meets a decision still writes its PI update and leaves the buckets to the decision, which
       writes them also without a grant (plan, section Background engine).
     - ``idle_wrap`` (its ``pi_visit`` phase); ``races`` (its ``met_refill`` phase, decisions with nothing to
       grant at each spacing); ``fsp_smoke_tb`` (meetings at V-1, V+1 and V+3)
   * - S10
     - A core reset asserts on the edge at which the crossing answers a configuration read. ``ack`` rises one
       edge before the read data, so the ring side can catch a short pulse and send zero data with no error.
     - serious
     - ``ack`` rises at the edge that loads the read data (plan, section Ring node and crossing).
     - ``cdc_reset_tb`` (core reset with a delayed reset net swept over the answer edge and the ``rclk`` phase)

The removal of parking (S3) changes how the plan handles an awaited head length. Its consequences for R2 and R4
are in their rows.
