Plan of the shaper
==================

The shaper is one flat level, ``shp``, with top module ``shp_top``. Every other cycle it pops the head flow of the
earliest due slot of a calendar wheel, picks one of the flow's two queues by deficit round robin, marks the packet
with the coupled AQM, debits the flow's two token buckets and puts the flow back on the wheel at the slot where it
next becomes eligible. Per-flow state lives in nine SRAM macros, the wheel's links and tails in two more. This page
is the specification of the inside. What is seen at the ports is in Interface of the shaper.

Units
-----

=================  ==========================================================================================
unit               function
=================  ==========================================================================================
``shp_wheel``      occupancy vector, head registers of every slot, next-slot registers, one-cycle rotated
                   find-first, T and W, tails and links in ``u_slot`` and ``u_link``, insertion
``shp_fsp``        flow-state pipeline: the decision (D), update lanes R and E, memory clear after reset,
                   forwarding, credits, cycle count and phase; the only user of the nine per-flow memories
``shp_bucket``     refill, eligibility, debit and eligible delay of one token bucket (two instances)
``shp_drr``        deficit round robin between the two queues of the popped flow
``shp_aqm``        queue delay estimate, marking probabilities and the marking decision
``shp_prng``       32-bit LFSR for marking
``shp_pi``         background engine: visit pointer, PI update of p' and refresh of both buckets
``shp_gnt``        outstanding-grant table of 16 entries and the grant FIFO with the output register
``shp_hl``         head-length input register and the return FIFO of 16 entries
``shp_enq``        descriptor input register
``shp_ring``       ring node in ``rclk``: pass-through, frame capture, response, request side of the crossing
``shp_cfg_cdc``    four-phase request and acknowledge between ``rclk`` and ``clk``, clk side of the crossing
``shp_regs``       global registers and counters
wrappers           ``shp_sram_sp1024x64``, ``shp_sram_sp1024x32``, ``shp_sram_tp1024x32``,
                   ``shp_sram_tp256x32``, ``shp_icg``, ``shp_sync``, ``shp_rst_sync``
=================  ==========================================================================================

Size
----

The requirements estimate about 30,000 cells and accept 128 to 512 wheel slots. The wheel's head registers (10 bits
a slot), single-flow flags, per-slot clock gates and find-first scale with NS: at 256 slots the design synthesized
to 44,806 cells, of which the wheel took about 14,800. At 128 slots the current RTL synthesizes to 37,760 cells
(31,784 logic cells without buffers and ties, 5,147 flip-flops, 153 clock gates), 37,749 by sign-off's count. That
is the nearest to the estimate that the accepted range allows, so NS is 128 and the planned size is 38,000 cells.
No function was cut to reach the estimate. The routed layout of route-10 holds 48,117 cells besides fill: 31,640
logic cells, 13,464 buffers and ties from repair and the SRAM input buffers, 1,786 clock-tree cells, 394 hold
buffers, 565 spares and 268 antenna diodes.

Cycles and periods
------------------

The core's cycle count ``cyc`` is 0 in the first cycle after the synchronized core reset releases (Interface of
the shaper, section Reset). Only ``cyc[17:0]`` is kept, and a sticky flag ``run`` rises at the edge that ends cycle
1,023. Cycles 0 to 1,023 clear the seven per-flow two-port memories (address ``cyc`` in cycle ``cyc``, all zero).
Scheduling runs from cycle 1,024. Decision period p holds cycles 2p and 2p+1. Even cycles are phase 0.
Period p is a service period when p mod 8 is 7.

Edge x is the rising edge at the end of cycle x. A value registered at edge x is seen in cycle x+1. A macro read
whose address and enable are registered at edge x-1 happens at edge x, and its data is captured into a register
beside the macro at edge x+1. A macro write whose pins are registered at edge x-1 happens at edge x.

Memories
--------

Port A of every two-port macro reads and port B writes under a bit mask. No read ever relies on the macro's
behaviour when the other port writes the same word at the same edge: forwarding supplies the new value. Numbers are unsigned unless marked signed
(two's complement).

==============  =========================  ==========================================================
instance        macro                      word
==============  =========================  ==========================================================
``u_cfg_shp``   RM_IHPSG13_1P_1024x64      shaper configuration of a flow
``u_cfg_aqm``   RM_IHPSG13_1P_1024x32      AQM configuration of a flow
``u_bkt_s``     RM_IHPSG13_2P_1024x32      sustained bucket: tokens 17:0 (signed bytes), last refill 31:18
``u_bkt_p``     RM_IHPSG13_2P_1024x32      peak bucket, same fields
``u_occ_c``     RM_IHPSG13_2P_1024x32      classic queue: bytes 21:0, packets 31:22
``u_occ_l``     RM_IHPSG13_2P_1024x32      low-latency queue, same fields
``u_hlen``      RM_IHPSG13_2P_1024x32      classic head 15:0, low-latency head 31:16; a head is length 13:0,
                                           known 14, ECN-capable 15
``u_aqm_st``    RM_IHPSG13_2P_1024x32      base probability p' 15:0 (units of 2^-16), previous classic delay 31:16
``u_dfc``       RM_IHPSG13_2P_1024x32      classic deficit 14:0 (signed), low-latency deficit 29:15 (signed),
                                           DRR turn 30 (1 for low latency), 31 zero
``u_link``      RM_IHPSG13_2P_1024x32      next flow on the same slot 9:0, 31:10 zero
``u_slot``      RM_IHPSG13_2P_256x32       tail flow of the slot 9:0, 31:10 zero (512x32 when NS is 512)
==============  =========================  ==========================================================

Shaper configuration word (``u_cfg_shp``, space 1 of the ring). A rate is an 11-bit floating number {e[3:0], m[6:0]}
with the value (128 + m) x 2^e / 2^14 bytes per time unit. A reciprocal has the same form with the value
(128 + m) x 2^e / 2^17 time units per byte.

=======  ===========  =====================================================================
bits     field        meaning
=======  ===========  =====================================================================
10:0     rate_s       sustained rate, bytes per time unit (16 cycles)
21:11    inv_s        reciprocal of rate_s, time units per byte
32:22    rate_p       peak rate
43:33    inv_p        reciprocal of rate_p
51:44    depth_s      sustained depth, units of 256 bytes
55:52    depth_p      peak depth, (depth_p + 1) x 2,048 bytes
59:56    quantum_c    classic quantum, (quantum_c + 1) x 256 bytes
63:60    quantum_l    low-latency quantum, (quantum_l + 1) x 256 bytes
=======  ===========  =====================================================================

The rate field reaches 510 bytes per time unit (27 Gb/s), and a reciprocal covers 0.00098 to 63.75 time units per
byte, so every rate from 0.0157 to 510 bytes per time unit (0.83 Mb/s to 27 Gb/s) can be configured with a matching
reciprocal. The rate field itself reaches down to 0.0078 bytes per time unit. Software
writes each reciprocal to match its rate.

AQM configuration word (``u_cfg_aqm``, space 2):

=======  ============  ====================================================================
bits     field         meaning
=======  ============  ====================================================================
3:0      alpha_shift   integral gain 2^-alpha_shift per delay unit
7:4      beta_shift    proportional gain 2^-beta_shift per delay unit
15:8     target        classic target delay, units of 64 delay units
17:16    k_shift       coupling factor k = 2^k_shift
25:18    ramp_min      low-latency ramp start, delay units
29:26    ramp_shift    low-latency ramp slope, 2^ramp_shift per delay unit
31:30    reserved      0
=======  ============  ====================================================================

A delay unit is 256 cycles (2.4 us).

Token buckets
-------------

Bucket time ``now`` is ``cyc[17:4]``, in time units of 16 cycles, and wraps every 262,144 cycles. A refill at time
``now`` of a bucket with tokens ``t``, last refill ``l``, rate {e, m} and depth ``D`` bytes is::

    elapsed = (now - l) mod 2^14
    added   = ((128 + m) * elapsed * 2^e) >> 14
    t'      = min(t + added, D)
    l'      = (added == 0) ? l : now

``added`` is at most 2^23, so t + added fits 25 bits before the clamp. Keeping ``l`` when nothing was added lets a
slow flow gather fractions of a byte across several refills. A refill still drops the fraction of a byte that it
truncates, so a decision loses less than one byte of credit per grant (under 1.6% at 64 bytes). The background
engine (below) therefore refreshes a bucket only when its ``elapsed`` is at least 4,096 time units, which protects
the wrap without adding losses. It visits every flow at least once in 32,768 cycles (2,048 time units), so no
bucket goes untouched for more than 6,144 time units, well within the wrap of ``now``.

A flow is eligible when both refilled buckets hold tokens of 0 or more. A grant of ``len`` bytes debits both:
``t'' = t' - len``. The eligible delay after a decision, in wheel slots, with the slot shift k of ``CONTROL`` and
the reciprocal {e, m} of each bucket, is::

    deficit  = max(0, -t'')                                   (per bucket)
    x        = deficit * (128 + m) * 2^e                      (per bucket)
    slots    = ceil(x / 2^(13 + k))                           (per bucket)
    delay    = max(slots_s, slots_p)

A grant is made only with both buckets at 0 or more, so tokens never fall below -16,383 and the deficit fits 14
bits. ``delay`` is clamped by the wheel in any case.

Deficit round robin
-------------------

A decision on flow f sees, for each queue q: ``backlog[q]`` (packets > 0), ``ready[q]`` (backlog, head known and no
grant of (f, q) awaiting its return), the deficits ``dc[q]`` and the turn ``t``. At least one queue has a backlog.
The decision first runs every round of quanta that the turn needs, all at once::

    while not (backlog[t] and dc[t] > 0):
        if backlog[1 - t]: t = 1 - t
        dc[t] = dc[t] + quantum[t]

so rounds cost no decision. For example, a lone classic queue with quantum 256 that owes 16,127 bytes after a long
packet is above 0 again after 63 rounds, within the same decision. With both queues in debt the turn alternates
between them round by round, and the queue that first gets above 0 keeps the turn. The RTL runs the loop in closed
form: a queue that owes x units of 256 bytes with quantum m + 1 units is above 0 after x / (m + 1) + 1 rounds.

The decision then offers queue ``t``. It grants when ``ready[t]`` holds and the flow is eligible, and the grant sets
``dc[t] = dc[t] - len``, or ``dc[t] = 0`` when it takes the queue's last packet. A queue without backlog therefore
always has a deficit of 0, and only the turn's queue can be above 0. A decision writes ``u_dfc`` when it grants or
when it ran a round. A turn whose head length is awaited is not served out of turn (R4): the flow is put back with
nothing granted and the turn is kept. Deficits stay within -16,382 and 4,096, so the 15-bit fields never overflow.

Marking
-------

The delay estimate of a queue holding ``bytes`` with the sustained reciprocal {e, m} is
``d = min(65535, (bytes * (128 + m) * 2^e) >> 21)`` delay units, computed on the bytes before the dequeue.
With p' from ``u_aqm_st``::

    p_classic = (p' * p') >> 16
    ramp      = 0 if d_l <= ramp_min else min(65536, (d_l - ramp_min) << ramp_shift)
    p_low     = min(65536, (p' << k_shift) + ramp)

The packet is marked when ``r < p`` of its queue, where ``r`` is bits 15:0 of the LFSR in the decision's cycle c4.
The LFSR is 32 bits, Galois form with the taps 0x80200003 (x^32 + x^22 + x^2 + x + 1), shifting right once every
cycle from the value 1 in cycle 0: ``s' = (s >> 1) ^ (s[0] ? 0x80200003 : 0)``.

Background engine
-----------------

The engine visits flows 0, 1, ..., 1,023, 0, ... in turn, one visit in every service period that the ring does not
take, so its cadence does not depend on load. After a core reset it starts at flow 0, in the first such service
period from cycle 1,024, and it makes no visit during the clear. A visit of flow f reads ``u_cfg_shp``, ``u_cfg_aqm``, ``u_occ_c``, ``u_aqm_st``, ``u_bkt_s`` and ``u_bkt_p``, and
writes back::

    d   = delay estimate of the classic queue (section Marking)
    p'  = clamp(p' + ((d - 64 * target) >>> alpha_shift) + ((d - d_prev) >>> beta_shift), 0, 65535)
    d_prev = d
    each bucket refilled to ``now`` of the visit's selection cycle 2p, if its elapsed time is 4,096 or more

Shifts of signed values are arithmetic (they round toward minus infinity).

A visit is never postponed, and its PI update is always written. A visit that reads at edge e meets a decision on
the same flow that reads at edge e-1, e+1 or e+3. Such a decision reads the buckets before the visit could write
them, so the visit writes only ``u_aqm_st`` and the decision writes both buckets, refilled to its own ``now`` and
debited if it grants, also when it grants nothing. The bucket refresh of R7 therefore still happens at every visit.
The visit's delay estimate uses the classic bytes as stored at edge e, which for a decision that read at e-1 are the
bytes before its grant, and the decisions that read at e+1 and e+3 mark with p' from before the visit.

Decision pipeline
-----------------

Cycles count from the search, which is always in an even cycle s.

=====  ===========  ===========================================================================================
cycle  where        work
=====  ===========  ===========================================================================================
c0     wheel        find-first over the occupancy vector merged with this cycle's insertion; pop flow f; f
                    registered at edge s
c1     fsp          address f to every per-flow memory and to both configuration memories (read at edge s+1);
                    f compared with lane E's operation of this period
c2     fsp          read data captured beside each macro at edge s+2; the grant table is searched for (f, 0)
                    and (f, 1) and the result registered at edge s+2
c3     fsp          forwarding from lanes R and E; refill of both buckets with ``now`` of cycle s; DRR turn;
                    eligibility
c4     fsp          grant or not; debit; occupancy and deficit updates; marking; write data registered at
                    edge s+4
c5     fsp          memory write at edge s+5; eligible delay and target offset; grant into the FIFO and the
                    table at edge s+5; insertion request registered at edge s+5
c6     wheel        insertion, merged into the search of cycle s+6
=====  ===========  ===========================================================================================

A decision that grants writes ``u_bkt_s``, ``u_bkt_p``, the granted queue's ``u_occ_*`` (bytes less ``len``,
packets less one) and ``u_dfc``. A decision that meets a visit writes both buckets also without a grant (section
Background engine). The grant enters the FIFO at edge s+5. It shows on ``gnt_valid`` and ``gnt_data`` in cycle s+6
if no earlier grant is left in the FIFO after edge s+5, and otherwise in the cycle after the grant ahead of it is
taken. The FIFO's 4 places include the output register. It never writes ``u_hlen`` or ``u_aqm_st``. The grant carries flow, queue, the head
length, the mark and the head's ECN-capable bit.

The decision puts the flow back on the wheel unless the grant emptied both queues. The target offset from T is::

    offset = min(gap + delay, NS - 1)

where ``gap`` is (W - T) mod NS and ``delay`` uses k, both as in cycle c5. An eligible flow has a delay of 0 and an
ineligible one a delay of at least 1. After a grant, offset 0 puts the flow at the head of slot T (at its tail in the
revision after the functional change). A flow that is popped eligible but with nothing to grant, because the head
length of its turn is awaited, goes to the tail of slot T when its offset is 0. It costs one decision, waits behind
the flows already due, and is popped again as soon as they have been served, so its return has usually arrived by
then. With slot T otherwise empty it is popped again six cycles after each pop until its return arrives.

Credits. The search in cycle s runs only when both hold: free grant-table entries in cycle s are at least 1 + n,
and free grant FIFO places (of 4) in cycle s are at least 1 + n, where n is the number of searches in cycles s-2
and s-4 that popped a flow. A search that does not run changes nothing, T included.

Update lanes
------------

Lane R takes head-length returns. A return on ``hl_data`` sampled at edge x is ignored unless ``run`` is high in
cycle x. It enters the return FIFO (16 entries) at edge x+1, and is dropped and counted if the FIFO holds 16 entries
in cycle x+1, whether or not lane R takes one at that edge. In period p, if the FIFO holds an entry in cycle 2p, lane
R takes its oldest: it searches the grant table for (flow, queue), and at edge 2p+1 frees the matching entry and,
unless the return is empty, writes that queue's head (length, known 1, ECN-capable) into ``u_hlen`` under a mask.
A return with no matching entry is dropped and counted in ``RETURN_DROPS``. A decision searched in cycle s sees
lane R's work of periods up to s/2, by forwarding for the write at edge s+1.

Lane E takes one operation per period, chosen in cycle 2p:

1. a descriptor taken at edge 2p (``enq_ready`` was high in cycle 2p);
2. else a postponed enqueue, which waits for the next period that is not a service period;
3. else a ring access, when one is pending in cycle 2p, except in a service period whose previous service period
   served the ring;
4. else, in a service period, a visit of the background engine;
5. else nothing.

A ring access is pending in cycle 2p when its request was captured at edge 2p-1 or earlier and it has not been done.
``enq_ready`` is high in cycle 2p exactly when ``run`` is high, period p is not a service period, and no postponed
enqueue waits for period p. An operation of lane E in period p reads at edge 2p+2, computes in cycle
2p+4 and writes at edge 2p+6. Its flow is compared in cycle 2p+1 with the flow popped by the search of cycle 2p;
when they match, an enqueue is postponed to the next period p' that is not a service period (p+1, or p+2 when p+1
is a service period) and then reads at edge 2p'+2. A visit is not postponed (section Background engine), and
``enq_ready`` stays low while an enqueue waits, so at most one operation ever waits. An enqueue of a flow with both queues empty asks the
wheel to append the flow to slot T. The append is done in cycle 2p'+5, where p' is the period in which the operation
read, and is seen by the search of the next cycle.

An enqueue of ``len`` bytes to queue q adds ``len`` to the bytes and one to the packets of ``u_occ_q``, unless that
would pass 1,023 packets or 4,194,303 bytes, in which case it is dropped and counted in ``ENQ_DROPS``. When the
queue held no packet, it also writes the queue's head (length, known 1, ECN-capable) into ``u_hlen``.

Forwarding. Every read-modify-write of a flow's state by D or lane E sees every earlier one, in the order of their
read edges. D forwards from lane E operations that read at edges s-2 and s, and from lane R's write at edge s+1.
Lane E forwards from lane E operations that read at edges e-4 and e-2 and from a decision that read at edge e-3.
An enqueue forwards its ``u_occ_c`` result into a later visit's delay estimate. A visit writes only fields that
enqueues never read, so nothing flows the other way.
The postponement above and the rule for a visit that meets a decision cover the cases in which forwarding would
come too late.

Memory access table
-------------------

Every access to every port, by edge parity, with s the search cycle (even) and p the period. At most one access
reaches any port at any edge. The RTL asserts this, and the testbench fails on the assertion.

===============  ==============================  ==============================  ==============================
memory           odd edges (2p+1)                even edges (2p+2)               notes
===============  ==============================  ==============================  ==============================
``u_cfg_shp``    D read                          lane E: ring read or write,     single port
                                                 visit read
``u_cfg_aqm``    D read                          lane E: ring read or write,     single port
                                                 visit read
``u_bkt_s/p``    A: D read; B: D write           A: E read; B: E write (visit)
``u_occ_c/l``    A: D read; B: D write           A: E read; B: E write
``u_hlen``       A: D read; B: lane R write      A: none; B: E write (enqueue)
``u_aqm_st``     A: D read                       A: E read; B: E write (visit)
``u_dfc``        A: D read; B: D write           none
``u_link``       A and B: wheel, one each        A and B: wheel, one each
``u_slot``       A and B: wheel, one each        A and B: wheel, one each
===============  ==============================  ==============================  ==============================

During the clear (cycles 0 to 1,023) port B of each per-flow two-port macro writes zero at address ``cyc``. The
wheel's own schedule of ``u_link`` and ``u_slot`` is given in the comments of ``shp_wheel``.

Wheel
-----

The wheel holds NS slots. Each slot holds a list of flows. T is the slot being served and W the wall-clock slot,
both starting at 0 in cycle 1,024, and ``gap`` is (W - T) mod NS. A slot at offset j from T (0 <= j <= gap) is due.

In an even cycle s, in this order:

1. the insertion of the decision searched in cycle s-6 is applied: offset 0 joins the head of slot T after a grant
   and its tail after a decision that granted nothing, and any other offset joins the tail of slot T + offset;
2. if the search runs (Credits), it finds the smallest due offset j whose slot is not empty. If there is one, the
   head flow of slot T + j is popped and T becomes T + j. If there is none, T becomes W.

In an odd cycle an append from lane E joins the tail of slot T.

From cycle 1,024 on, W advances by one at every edge x for which ``cyc[k-1:0]`` is all ones in cycle x, with k as in cycle x, unless
(W - T) mod NS, with T as after edge x, is already NS - 1, in which case W holds. T moves only at even edges. The buckets keep their own time, so a held W
delays flows without changing their tokens.

A flow is back on the wheel six cycles after its pop, two cycles inside the limit of eight, and no multicycle
exception lies on the loop.

The popped slot can only be T, the next occupied slot after T, a slot that was empty and receives this cycle's
insertion, or none. The wheel therefore keeps the next occupied slot in a register, and the search in c0 compares
offsets: the insertion's offset, the next slot's offset and the gap. The rotated find-first over the occupancy
vector runs in the odd cycle after T moves onto the next slot, as a two-level search on a thermometer mask from T
with no barrel shifter (NS / 16 groups of 16 slots, so 8 groups at NS = 128), followed by the head multiplexer, and
reloads the next-slot registers. Every slot has
an occupancy bit, a single-flow flag and a head register behind its own clock gate. For slot T and the next slot the
wheel also keeps the second flow and the tail in registers, and issues a link read for a flow as soon as it becomes
the last one known, so that consecutive pops from one slot come every two cycles.

``u_slot`` holds the tails of slots other than T. An insertion in even cycle s writes ``u_slot`` at edge s+2. When it
appends to a slot whose tail is not in registers, it reads that tail at edge s+1 and writes the link at edge s+3. An
append from lane E in odd cycle x writes the link at edge x+1. Link writes that a read has missed are forwarded from
the held insertions and the write pins, and the insertion of the period before bypasses a tail read of the same
slot (R3).

Clocks and resets
-----------------

``clk`` drives everything but the ring node and the ring half of the crossing, which run on ``rclk``. The only
crossing is the configuration request and acknowledge, each through ``shp_sync``. The held address, data and read
data have no reset and load only when a request starts or completes, so they are stable whenever the other side
samples them. Only the request and acknowledge flip-flops are reset.

Each reset passes through ``shp_rst_sync``, a two-stage synchronizer for both edges: the internal reset asserts at
the second rising edge at which the pin is sampled low and releases at the second at which it is sampled high.
``scan_mode`` bypasses it. Every internal flip-flop therefore enters and leaves reset just after a clock edge, as a
timed signal, so a reset that asserts close to a clock edge never moves a macro pin inside its setup or hold window,
and the configuration memories keep their contents. Flip-flops that drive SRAM pins have no reset at all, because
a path through a flip-flop's clear arc is not timed at sign-off. The wheel's pop (``pop_valid``, ``pop_flow``) is
reset for the pipeline and reaches the macros' read enables and addresses through copies without a reset
(``pin_pop_valid``, ``pin_pop_flow``), loaded at the same edges. ``make check-sram-drivers`` fails where a flip-flop
with an asynchronous reset reaches a macro input. Only the
two handshake outputs ``enq_ready`` and ``gnt_valid`` are also cleared at once by the raw ``rst_n``, so that no
transfer takes place in the cycle in which the reset asserts. Their data inputs are low while the internal reset
is asserted, so their asynchronous release is safe.

Clock gates are ``shp_icg`` instances, with the test enable tied to ``scan_en | scan_mode``.

Ring node and crossing
----------------------

The node registers ``ring_out_valid`` and ``ring_out_data`` directly from ``ring_in_valid`` and ``ring_in_data``
sampled at the same edge, so a passing byte takes one ``rclk`` cycle. A frame starts with a valid byte after an
idle cycle, and the node counts its bytes 0 to 11. Byte 0 decides at once, from the byte on the input, whether the
frame passes (response bit set, or hop count not zero, with the hop count then less one) or is for this node.

After a ring reset the node ignores its input until it has sampled its input idle after the internal release. A frame for this node is stored in
a 12-byte buffer that has no reset, and is discarded unless it is exactly 12 bytes long. At the edge after its last byte is stored,
the node raises ``req``. The clk side synchronizes ``req`` through ``shp_sync`` and, at the first edge at which the
synchronized request is high while it is idle, copies operation, space, address and data into ``clk`` registers.
From there:

* while ``run`` is low, or for a bad space, address or register index, it answers with an error at the next edge;
* a register access (space 0) is done and answered at the next edge;
* a configuration access (spaces 1 and 2) waits for lane E, which reads or writes at edge 2p+2 of its period. It is
  answered at edge 2p+3, and the read data reaches the crossing's data register at edge 2p+4.

The answer loads the read data (0 with an error, and 0 in bits 63:32 for spaces 0 and 2) and the error flag into
registers with no reset, and ``ack`` rises at the edge that loads the read data: the answer's edge for a register
access or an error, edge 2p+4 for a configuration access. A core reset at any edge therefore leaves either no
``ack`` or an ``ack`` with its data and flag already loaded. ``ack`` falls at the first edge at which the
synchronized request is low. On the ring side ``ack`` is synchronized through
``shp_sync``. At the first edge at which it is seen high, the node copies read data and error flag into the
buffer and drops ``req``. It then sends the response, byte i at edge r+1+i, where edge r is the first edge at or
after that copy at which ``ring_in_valid`` was sampled low and no passing byte is being sent. The node takes a new
frame for itself only while it holds none, sends none, and sees the synchronized ``ack`` low. Any other frame for
it is dropped. A passing frame passes while the node holds a frame. Any frame that arrives while the node sends a
response is dropped. A passing frame keeps bit 4 of its header as received, and a response carries it as 0.

A core reset clears ``ack`` and the clk side of the handshake. A request that is still high after the release is
answered with an error during the clear. While the core is held in reset no answer comes, so the ring waits. A ring reset clears ``req``, the byte count and the output registers.

Floorplan
---------

The core was sized at RTL freeze from the synthesized netlist, with every flip-flop counted as its scan twin:
570,979 um2 of standard cells and 2,613,734 um2 of macros at 52% of the core less the keep-out. With the keep-out at
a fifth of the width and a third of the height, that is (570,979 + 2,613,734) / 0.52 / (1 - 1/15) = 6,563,000 um2,
which at 1.2:1 gives a core of 2,806.56 x 2,339.82 um (whole sites and rows) inside a margin of 20.16 um by
22.68 um, and a die of 2,846.88 x 2,385.18 um (6,790,321 um2). The floorplan now holds these as fixed figures, so a
later change to the netlist cannot move the outline, and it reports the netlist's starting utilization against
them. The
keep-out covers x from 2,265.60 um and y from 1,583.82 um up to the die's corner on every layer, so no pin or wire
passes between it and the outline.

Every signal pin of a macro lies on its bottom edge, so the macros stand upright, in R0 with their pins facing
south or in MX with them facing north, 20 um apart (100 um in row M) and with a 20 um halo that holds no rows.

========  ======================================  ======  ============================================
row       macros, west to east                    faces   place
========  ======================================  ======  ============================================
S, west   ``u_bkt_s``, ``u_cfg_shp``              north   south edge, west of the channel
S, east   ``u_bkt_p``, ``u_cfg_aqm``              north   south edge, east of the channel
M         ``u_link``, ``u_hlen``, ``u_dfc``       south   y = 1,118 um, centred
N         ``u_occ_c``, ``u_occ_l``, ``u_aqm_st``  south   north edge, west of the keep-out
slot      ``u_slot``                              north   in band S under ``u_link``, pins toward the wheel
========  ======================================  ======  ============================================

The channel between the two halves of row S is 154 um wide (x = 1,530 to 1,685 um) and takes the south pins.

Row M stands between bands S and N. Metal5, the only signal layer over a macro, runs east-west, so every net between
the bands must pass between row M's macros or round the row's ends. With 20 um gaps the router found no capacity in
them, and 156 of the 159 crossing nets went round the ends, up to 3.4 mm out of their way. The two gaps are
therefore 100 um wide, and soft placement blockages keep global placement out of them, so that they stay open for
wires and for the repeaters that repair puts there.

Band S, between rows S and M, takes 60% of the height that the rows leave, because it holds the wheel, the buckets,
DRR and AQM. The enqueue pins sit on the west edge and the grant and head-length pins on the east edge, both
within band S, and ring, scan, clock and reset pins in the channel of row S, clocks and resets in its middle 30 um.
Signal pins are on Metal2 (south) and Metal3 (east and west). Signals route on Metal2 to Metal5 on tracks of
0.48 um and 0.42 um, the cells' own grid.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 and TopMetal2 straps 4 um wide at a 75.6 um pitch, and over
each macro Metal5 stripes 2 um wide every 20 um that cross the macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and join TopMetal1. The block's supply pins are the TopMetal2 straps. The core has no
Metal5 stripes, because they would block the rails' via stacks to TopMetal1.

The block draws about 0.1 W over 6.8 mm2, or 12 nA/um2. With every TopMetal2 strap fed, the worst drop lies along a
Metal1 rail halfway between TopMetal1 straps and in the via stack under them: about 10 uV along the rail, 3.5 uV in
TopMetal1 and 0.16 mV in a stack of four cut levels, against the 36 mV (3% of 1.2 V) that the specification allows.
The straps are therefore sized for current density and for the router, not for drop.

Clock trees
-----------

The ``clk`` tree is built from the floorplan. A root buffer beside the clock pin, in the channel of row S, drives
a trunk to seven sub-roots, each at the centre of the sinks that it serves, so that no branch below a sub-root
crosses a macro row:

==============  ===========================================================  ======================
sub-root        sinks                                                        place
==============  ===========================================================  ======================
south_west      registers of band S west of the median                       band S
south_east      registers of band S east of the median                       band S
wheel           every register of ``shp_wheel``                              band S, beside ``u_slot``
wheel_gates     the 128 slot clock gates of the head registers               band S, beside ``u_slot``
south_gates     the other clock gates of band S                              band S
north           registers of band N                                          band N
north_gates     the clock gates of band N                                    band N
==============  ===========================================================  ======================

Band N's two sub-roots are fed over row M from a repeater just south of it, on Metal5. Before the trunk is built,
the registers of every clock gate are grouped by position: two registers join one group when they lie within 100 um
of each other on the same side of row M. Every group but the largest gets a copy of the gate, with the same clock,
enable and test enable, and each gate then moves to the centre of its group. A gate that drives groups far apart
would drive a long wire to its first tree buffer, so its registers would arrive late by up to 0.35 ns (slot 108's
head registers, in two groups 250 um apart, did so on route-8). On route-9's placement this gives 38 copies. The
tree builder then makes a tree under every sub-root and every clock gate, with sinks in clusters of at most 8,
because Liberty's fanout limit of 8 holds on clock nets too, and buffers of 2, 4 and 8. Clock nets are routed on
Metal4 and Metal5, which have about a quarter of the resistance of Metal2 and Metal3, and the tree is built for
their RC. The builder hangs a register that no cluster took on the net that feeds the leaf buffers, one buffer
level early (0.166 ns for ``u_wheel.occ_q[20]`` on route-9), so each such register is moved to the nearest of those
leaves with room under the fanout limit, or behind a buffer of the leaves' kind beside it when none has room. A
register more than 400 um from its leaf buffer gets a buffer of its own under that leaf.

The wheel's search loop (T, the occupancy and single-flow flags, the next-slot and slot-T entries, the slot and link
read addresses) therefore hangs off one sub-root, and its launch and capture registers share a balanced tree. The
head registers sit behind their slot clock gates on a sub-root of their own.

The trees are then balanced in three steps, each at the slow corner on placement parasitics, with delay cells
(a buffer for steps under 0.3 ns, a delay gate above): first every clock gate whose registers arrive early
against the latest gate of its sub-root, then every sub-root against the latest sub-root, then every SRAM leaf
against the latest macro.

The 20 SRAM clock pins are taken off the register tree and driven by a tree built by hand: a buffer beside each
macro's clock pins, one buffer for each macro row and a root beside the clock pin. Delay cells then go in front of
whichever tree is early until the macros are clocked 0.65 ns (within 0.05 ns) before the mean register at the slow
corner, because their inputs need about 0.85 ns of hold at that corner and routing takes about 0.05 ns of the lead
back. ``rclk`` has its own small tree. After the trees the constraints are read again, so that port budgets count
from the tree's mean arrival, and setup and hold are repaired.

After the last repair on the routed and extracted layout (the close stage), a register whose setup slack at the
slow corner is under 0.05 ns, failing or not, gets a delay cell on its clock pin (the skew stage), if its hold
checks at every input (D, scan data and scan enable) and at both corners keep 0.05 ns, and the paths that it
launches keep 0.1 ns, with the delay added. The smallest delay gate that leaves 0.05 ns of setup is taken; the
cell goes beside the register, only the two clock nets that it splits are routed again, and the layout is
extracted once more. This is the useful skew of the wheel's search loop, which five layouts missed by 0.065 to
0.525 ns at one endpoint: that capture register has 0.19 ns of hold slack on its scan input and over 7 ns on the
SRAM address that it drives. Two enable registers of the same loop (``en_a``) passed by under 0.05 ns and take
the smallest gate.

The same stage takes every hold endpoint under 0.02 ns on that extraction, at either corner, because the close
stage's hold repair can report an endpoint mended that the extraction after it misses: a buffer that the repair
tries and takes out again leaves the net with a placement estimate of its wire in place of the extracted one
(route-9's ``u_fsp.pin_dfc_data[22]``, 0.134 pF against 0.067 pF). The endpoint gets the smallest delay cell that
brings it to 0.05 ns and keeps its setup margin, in front of its pin, or in front of the SRAM input buffer where
the endpoint is a macro pin.

Scan and spare cells
--------------------

Every flip-flop is a scan flip-flop. Nine chains are stitched by location after global placement, eight on ``clk``
of 631 to 637 flip-flops on route-10 and one on ``rclk`` of 154. A chain never crosses a clock, and a
synchronizer's two stages stay together in a chain, first stage first, so no chain ends on a first stage. Each
``scan_out`` is the last flip-flop's output gated by ``scan_en``, so it stays low in functional mode. Shift runs at
25 MHz with ``scan_mode`` high, which opens every clock gate and bypasses the reset synchronizers.

For the functional change, 73 groups of spare cells (a scan flip-flop on the ``clk`` tree and chains, NAND2, NOR2,
MUX2 and an inverter of size 1, each group with its own tie cells) are placed over the wheel after global
placement, in the middle 80% of the wheel's cells. Six strong groups (a scan flip-flop, two MUX2, a NAND2, a NOR2
and an inverter of size 2, and a BUF4) sit at the centres of the registers that a change to the wheel's insertion
reaches: ``ins_d_offset``, ``ins_e_valid``, ``ins_e_flow``, ``u_wheel.link_rd_addr_q``, ``u_wheel.lu1_q`` and
``u_wheel.ent_t_q``. With their ties that is 565 cells.

The functional change is taken on the routed database. The base already joins the tail of slot T for an insertion
at offset 0 that follows a decision with nothing to grant (``ins_d_tail``, section Wheel), and the revision after
the change, ``REINSERT_TAIL`` set, takes that path for every insertion at offset 0. On the routed netlist the change
is therefore ``ins_d_tail`` held at 1. ``flow/eco_tail_plan.tcl`` moves every functional reader of
``ins_d_tail_reg`` to the tie-high of the nearest spare group. The register keeps its clock, its data input and its
place in its scan chain, so the clock tree and the chains are untouched and the plan adds no cell. The touched
nets are then repaired and routed again as in the close stage. The spare gates stay free for a later change. They all lie
over the wheel, so a change in another unit would need a placement ECO.
