#!/usr/bin/env python3
"""Cycle-exact reference model of shp_top at its ports, both revisions."""

import argparse
import collections
import copy
import sys

NS = 128
NFLOWS = 1024
CLK_PS = 9430
RCLK_PS = 20000
ID_VALUE = 0x53485031
CONTROL_RESET = 6
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def sext(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def float11(value, scale=16384.0):
    """Nearest {e, m} word for a rate (scale 2^14) or a reciprocal (scale 2^17), clamped to the format's range."""
    scaled = value * scale
    if scaled <= 128:
        return 0
    e = 0
    while e < 15 and scaled >= 256 << e:
        e += 1
    m = int(round(scaled / (1 << e))) - 128
    if m > 127:
        if e < 15:
            e, m = e + 1, 0
        else:
            m = 127
    return e << 7 | saturate(m, 0, 127)


def float11_value(word, scale=16384.0):
    return (128 + (word & 127)) * (1 << (word >> 7 & 15)) / scale


def shaper_word(rate_s, rate_p, depth_s, depth_p, quantum_c, quantum_l):
    """Shaper configuration from rates in bytes per time unit, depths and quanta in bytes."""
    rs = float11(rate_s)
    rp = float11(rate_p)
    inv_s = float11(1.0 / float11_value(rs), 131072.0)
    inv_p = float11(1.0 / float11_value(rp), 131072.0)
    ds = saturate(depth_s // 256, 0, 255)
    dp = saturate(depth_p // 2048 - 1, 0, 15)
    qc = saturate(quantum_c // 256 - 1, 0, 15)
    ql = saturate(quantum_l // 256 - 1, 0, 15)
    return (rs | inv_s << 11 | rp << 22 | inv_p << 33 | ds << 44 | dp << 52 | qc << 56 | ql << 60)


def aqm_word(alpha_shift=4, beta_shift=2, target=1, k_shift=1, ramp_min=4, ramp_shift=10):
    return (alpha_shift & 15 | (beta_shift & 15) << 4 | (target & 255) << 8 | (k_shift & 3) << 16
            | (ramp_min & 255) << 18 | (ramp_shift & 15) << 26)


def lfsr_step(state):
    return (state >> 1) ^ (0x80200003 if state & 1 else 0)


def refill(word, rate, depth, now, threshold=0):
    tokens = sext(word, 18)
    last = word >> 18 & 0x3FFF
    elapsed = (now - last) & 0x3FFF
    if elapsed < threshold:
        return tokens, last
    added = ((128 + (rate & 127)) * elapsed << (rate >> 7 & 15)) >> 14
    tokens = min(tokens + added, depth)
    if added:
        last = now
    return tokens, last


def pack_bucket(tokens, last):
    if not -(1 << 17) <= tokens < 1 << 17:
        raise ModelError('bucket tokens %d out of the 18-bit field' % tokens)
    return tokens & 0x3FFFF | last << 18


def delay_units(nbytes, recip):
    return min(65535, (nbytes * (128 + (recip & 127)) << (recip >> 7 & 15)) >> 21)


def slots_for(deficit, recip, k):
    x = deficit * (128 + (recip & 127)) << (recip >> 7 & 15)
    return (x + (1 << (13 + k)) - 1) >> (13 + k)


def head_field(length, ecn):
    return length & 0x3FFF | 1 << 14 | (1 if ecn else 0) << 15


class Op:
    __slots__ = ('kind', 'flow', 'queue', 'length', 'ecn', 'select', 'read', 'occ')

    def __init__(self, kind, flow, select, queue=0, length=0, ecn=0):
        self.kind = kind
        self.flow = flow
        self.queue = queue
        self.length = length
        self.ecn = ecn
        self.select = select
        self.read = None
        self.occ = None


class Decision:
    __slots__ = ('flow', 'search', 'grant', 'queue', 'length', 'ecn_capable', 'prob', 'mark',
                 'result', 'deficit_s', 'deficit_p', 'inv_s', 'inv_p', 'reinsert', 'met')


class Core:
    """Everything on clk: pipeline, wheel, lanes, grant and return paths, registers, clk side of the ring."""

    def __init__(self, eco=False, log=None):
        self.eco = eco
        self.log = log
        self.cfg_shp = [None] * NFLOWS
        self.cfg_aqm = [None] * NFLOWS
        self.cfg_pins = None
        self.rdata = 0
        self.rerr = 0
        self.held = None
        self.events = None
        self.async_reset()

    def record(self, *item):
        if self.events is not None:
            self.events.append(item)

    def async_reset(self):
        self.record('reset', None)
        self.cyc = 0
        self.lfsr = 1
        self.bkt_s = [0] * NFLOWS
        self.bkt_p = [0] * NFLOWS
        self.occ = [[0] * NFLOWS, [0] * NFLOWS]
        self.hlen = [0] * NFLOWS
        self.aqm_st = [0] * NFLOWS
        self.dfc = [0] * NFLOWS
        self.slots = [[] for _ in range(NS)]
        self.t = 0
        self.w = 0
        self.table = []
        self.gfifo = []
        self.gnt_data = 0
        self.hl_reg = None
        self.retfifo = collections.deque()
        self.r_stage = None
        self.enq_ready = 0
        self.control = CONTROL_RESET
        self.return_drops = 0
        self.enq_drops = 0
        self.grants = 0
        self.grant_taken_q = 0
        self.popped = {}
        self.decisions = {}
        self.insertion = None
        self.appends = {}
        self.visits = {}
        self.drops_due = {}
        self.e_sel = None
        self.e_read = None
        self.postponed = None
        self.served_ring = False
        self.pointer = 0
        self.req_meta = 0
        self.req_sync = 0
        self.rstate = 'idle'
        self.ack = 0
        self.ring_answer_edge = None
        self.ring_value = 0

    def note(self, x, text):
        if self.log is not None:
            self.log(x, text)

    # configuration macros: an access registered at one edge happens at the next, reset or not
    def macro_edge(self, x):
        op = self.cfg_pins
        self.cfg_pins = None
        if op is None:
            return
        held = self.held
        if held['space'] == 1:
            memory, mask = self.cfg_shp, (1 << 64) - 1
        else:
            memory, mask = self.cfg_aqm, MASK32
        if held['read']:
            value = memory[held['addr']]
            self.ring_value = 0 if value is None else value
            self.note(x, 'ring read space %d flow %d -> %x' % (held['space'], held['addr'], self.ring_value))
        else:
            memory[held['addr']] = held['data'] & mask
            self.note(x, 'ring write space %d flow %d <- %x' % (held['space'], held['addr'], held['data'] & mask))

    def idle_edge(self):
        x = self.cyc
        self.macro_edge(x)

    def register_read(self, index):
        if index == 0:
            return ID_VALUE
        if index == 1:
            return self.control & 15
        if index == 2:
            return self.return_drops
        if index == 3:
            return self.enq_drops
        return self.grants

    def answer(self, x, error, value):
        self.ack = 1
        self.rerr = error
        self.rdata = value
        self.rstate = 'ack'
        self.note(x, 'ring answer error %d data %x' % (error, value))

    def ring_side(self, x, node):
        state = self.rstate
        if state == 'idle':
            if self.req_sync:
                buf = node.buf
                space = buf[1]
                addr = buf[2] << 8 | buf[3]
                bad = (space > 2 or (space == 0 and addr > 4) or (space != 0 and addr >= NFLOWS))
                self.held = {'read': buf[0] >> 7, 'space': space, 'addr': addr,
                             'data': int.from_bytes(bytes(buf[4:12]), 'big'), 'bad': bad}
                self.rstate = 'held'
                self.note(x, 'ring request %s space %d addr %d' %
                          ('read' if buf[0] >> 7 else 'write', space, addr))
        elif state == 'held':
            held = self.held
            if x < 1024 or held['bad']:
                self.answer(x, 1, 0)
            elif held['space'] == 0:
                value = self.register_read(held['addr'])
                if not held['read'] and held['addr'] == 1:
                    self.control = held['data'] & 15
                self.answer(x, 0, value if held['read'] else 0)
        elif state == 'chosen':
            if x == self.ring_answer_edge:
                self.answer(x, 0, self.ring_value if self.held['read'] else 0)
        elif state == 'ack':
            if not self.req_sync:
                self.ack = 0
                self.rstate = 'idle'

    def edge(self, enq_valid, enq_data, gnt_ready, hl_valid, hl_data, node, pin_low=False, visible=True):
        x = self.cyc
        odd = x & 1
        sched = x >= 1024
        k = saturate(self.control & 15, 4, 11)
        gap = (self.w - self.t) % NS
        enq_take = enq_valid and self.enq_ready and not pin_low
        gnt_take = gnt_ready and bool(self.gfifo) and not pin_low
        output_before = self.gnt_data
        fifo_before = len(self.gfifo)
        fifo_free = 4 - len(self.gfifo)
        table_free = 16 - len(self.table)
        returns_held = len(self.retfifo)
        ring_waiting = self.rstate == 'held'

        self.macro_edge(x)
        self.ring_side(x, node)

        # lane R, second half
        if odd and self.r_stage is not None:
            self.lane_r(x)

        # grant output
        if self.grant_taken_q:
            self.grants = (self.grants + 1) & MASK32
        self.grant_taken_q = 1 if gnt_take else 0
        if gnt_take:
            word = self.gfifo.pop(0)
            self.note(x, 'grant taken %s' % grant_text(word))

        if odd:
            rec = self.decisions.pop(x - 5, None)
            if rec is not None:
                self.emit(x, rec, gap, k)

            # Lane E compare and address, ahead of the decision below. A visit that meets the decision
            # reads before that decision writes, so it keeps the classic count from before the dequeue.
            op = self.e_sel
            self.e_sel = None
            popped = self.popped.get(x - 1)
            if op is not None:
                if op.kind == 'enq' and op.flow == popped:
                    self.postponed = op
                    self.record('postpone', x, op.kind, op.flow)
                    self.note(x, 'lane E %s flow %d postponed' % (op.kind, op.flow))
                else:
                    if op.kind == 'visit' and op.flow == popped:
                        op.occ = self.occ[0][op.flow]
                        self.decisions[x - 1].met = True
                    self.e_read = op
                    if op.kind == 'ring':
                        self.cfg_pins = op
                        self.ring_answer_edge = x + 3

            if popped is not None:
                self.decide(x - 1, popped)

            # append from lane E
            flow = self.appends.pop(x, None)
            if flow is not None:
                self.slots[self.t].append(flow)
                self.record('append', x, flow, self.t)
                self.note(x, 'append flow %d slot %d' % (flow, self.t))

            # wall clock
            if sched and (x & ((1 << k) - 1)) == (1 << k) - 1 and gap != NS - 1:
                self.w = (self.w + 1) % NS

            nxt = x + 1
            self.enq_ready = 1 if nxt >= 1024 and (nxt >> 1) % 8 != 7 and self.postponed is None else 0
        else:
            # background visit write
            visit = self.visits.pop(x, None)
            if visit is not None:
                flow, aqm, bkt_s, bkt_p, met = visit
                self.aqm_st[flow] = aqm
                if met:
                    self.record('met', x, flow)
                    self.note(x, 'visit flow %d met a decision, buckets left to it' % flow)
                else:
                    self.bkt_s[flow] = bkt_s
                    self.bkt_p[flow] = bkt_p

            # lane E read
            op = self.e_read
            self.e_read = None
            if op is not None:
                op.read = x
                if op.kind == 'enq':
                    self.lane_e_enqueue(x, op)
                elif op.kind == 'visit':
                    self.lane_e_visit(x, op)

            drops = self.drops_due.pop(x, 0)
            if drops:
                self.enq_drops = (self.enq_drops + drops) & MASK32

            # marking in c4
            rec = self.decisions.get(x - 4)
            if rec is not None and rec.grant:
                rec.mark = 1 if (self.lfsr & 0xFFFF) < rec.prob else 0

            # wheel: insertion, then search
            ins = self.insertion
            if ins is not None and ins[0] == x:
                self.insertion = None
                self.insert(x, ins[1], ins[2], ins[3])
            self.popped.pop(x - 6, None)
            pops = (self.popped.get(x - 2) is not None) + (self.popped.get(x - 4) is not None)
            if sched:
                if table_free >= 1 + pops and fifo_free >= 1 + pops:
                    self.search(x, gap)
                else:
                    self.note(x, 'search held: table free %d fifo free %d in flight %d'
                              % (table_free, fifo_free, pops))

            # lane E choice
            if sched:
                period = x >> 1
                service = period % 8 == 7
                if enq_take:
                    op = Op('enq', enq_data & 1023, x, enq_data >> 10 & 1, enq_data >> 11 & 0x3FFF,
                            enq_data >> 25 & 3)
                    self.record('enqueue', x, op.flow, op.queue)
                    self.note(x, 'enqueue taken flow %d queue %d length %d ecn %d'
                              % (op.flow, op.queue, op.length, op.ecn))
                elif self.postponed is not None and not service:
                    op = self.postponed
                    self.postponed = None
                elif ring_waiting and self.rstate == 'held' and not (service and self.served_ring):
                    op = Op('ring', None, x)
                    self.rstate = 'chosen'
                    self.record('ring', x)
                elif service:
                    op = Op('visit', self.pointer, x)
                    self.pointer = (self.pointer + 1) % NFLOWS
                else:
                    op = None
                if service:
                    self.served_ring = op is not None and op.kind == 'ring'
                self.e_sel = op
                if op is not None:
                    self.note(x, 'lane E period %d: %s%s' % (period, op.kind, '' if op.flow is None else
                                                               ' flow %d' % op.flow))

            # lane R, first half
            if sched and returns_held:
                self.r_stage = self.retfifo.popleft()

            self.enq_ready = 0

        # return input register and FIFO
        if self.hl_reg is not None:
            if returns_held >= 16:
                self.return_drops = (self.return_drops + 1) & MASK32
                self.note(x, 'return dropped, FIFO full')
            else:
                self.retfifo.append(self.hl_reg)
        self.hl_reg = hl_data if hl_valid and sched else None

        if self.gfifo:
            self.gnt_data = self.gfifo[0]
        if pin_low:
            # enq_ready and gnt_valid are held low by the pin while the internal reset is still high
            self.enq_ready = 0
            if visible and (fifo_before > 1 or self.gnt_data != output_before):
                raise ModelError('grant output register would load at edge %d while rst_n is low' % x)
        self.req_sync = self.req_meta
        self.req_meta = node.req
        self.lfsr = lfsr_step(self.lfsr)
        self.cyc = x + 1

    def lane_r(self, x):
        word = self.r_stage
        self.r_stage = None
        flow = word & 1023
        queue = word >> 10 & 1
        key = (flow, queue)
        self.record('return', x, flow, queue, key in self.table, word >> 27 & 1)
        if key in self.table:
            self.table.remove(key)
            if word >> 27 & 1:
                self.note(x, 'return flow %d queue %d empty' % key)
            else:
                head = head_field(word >> 11 & 0x3FFF, word >> 25 & 3)
                shift = 16 * queue
                self.hlen[flow] = self.hlen[flow] & ~(0xFFFF << shift) | head << shift
                self.note(x, 'return flow %d queue %d head %d' % (flow, queue, word >> 11 & 0x3FFF))
        else:
            self.return_drops = (self.return_drops + 1) & MASK32
            self.note(x, 'return flow %d queue %d unmatched, dropped' % key)

    def lane_e_enqueue(self, x, op):
        flow = op.flow
        if self.cfg_shp[flow] is None or self.bkt_s[flow] is None:
            raise ModelError('descriptor for flow %d without configuration or with undefined state' % flow)
        queue = op.queue
        word = self.occ[queue][flow]
        nbytes = word & 0x3FFFFF
        packets = word >> 22
        if packets + 1 > 1023 or nbytes + op.length > 4194303:
            self.record('drop', x, flow, queue)
            self.drops_due[x + 4] = self.drops_due.get(x + 4, 0) + 1
            self.note(x, 'enqueue flow %d queue %d dropped at bound' % (flow, queue))
            return
        empty = (self.occ[0][flow] >> 22) == 0 and (self.occ[1][flow] >> 22) == 0
        self.occ[queue][flow] = (nbytes + op.length) | (packets + 1) << 22
        if packets == 0:
            shift = 16 * queue
            self.hlen[flow] = self.hlen[flow] & ~(0xFFFF << shift) | head_field(op.length, op.ecn) << shift
        if empty:
            self.appends[x + 3] = flow
        self.note(x, 'enqueue flow %d queue %d: %d packets %d bytes%s' %
                  (flow, queue, packets + 1, nbytes + op.length, ', append' if empty else ''))

    def lane_e_visit(self, x, op):
        flow = op.flow
        cfg = self.cfg_shp[flow]
        aqm = self.cfg_aqm[flow]
        if cfg is None or aqm is None or self.bkt_s[flow] is None:
            self.visits[x + 4] = [flow, None, None, None, False]
            self.note(x, 'visit flow %d unconfigured, state undefined' % flow)
            return
        inv_s = cfg >> 11 & 0x7FF
        occ = self.occ[0][flow] if op.occ is None else op.occ
        d = delay_units(occ & 0x3FFFFF, inv_s)
        state = self.aqm_st[flow]
        prob = state & 0xFFFF
        d_prev = state >> 16
        target = aqm >> 8 & 255
        prob = saturate(prob + ((d - 64 * target) >> (aqm & 15)) + ((d - d_prev) >> (aqm >> 4 & 15)), 0, 65535)
        now = op.select >> 4 & 0x3FFF
        ts, ls = refill(self.bkt_s[flow], cfg & 0x7FF, (cfg >> 44 & 255) * 256, now, 4096)
        tp, lp = refill(self.bkt_p[flow], cfg >> 22 & 0x7FF, ((cfg >> 52 & 15) + 1) * 2048, now, 4096)
        self.visits[x + 4] = [flow, prob | d << 16, pack_bucket(ts, ls), pack_bucket(tp, lp), op.occ is not None]
        self.record('visit', x, flow, prob)
        self.note(x, 'visit flow %d: delay %d p %d tokens %d %d' % (flow, d, prob, ts, tp))

    def insert(self, x, flow, offset, tail):
        slot = (self.t + offset) % NS
        if offset == 0 and not self.eco and not tail:
            self.slots[slot].insert(0, flow)
            where = 'head'
        else:
            self.slots[slot].append(flow)
            where = 'tail'
        self.record('insert', x, flow, offset, slot, where)
        self.note(x, 'insert flow %d offset %d slot %d %s (length %d)' %
                  (flow, offset, slot, where, len(self.slots[slot])))

    def search(self, x, gap):
        t = self.t
        for j in range(gap + 1):
            slot = (t + j) % NS
            if self.slots[slot]:
                flow = self.slots[slot].pop(0)
                self.t = slot
                self.popped[x] = flow
                self.record('pop', x, flow, slot, t, self.w)
                rec = Decision()
                rec.flow = flow
                rec.search = x
                rec.met = False
                self.decisions[x] = rec
                for edge in (x + 2, x + 4):
                    visit = self.visits.get(edge)
                    if visit is not None and visit[0] == flow:
                        visit[4] = True
                        rec.met = True
                self.note(x, 'search T %d W %d: pop flow %d slot %d' % (t, self.w, flow, slot))
                return
        self.t = self.w
        self.note(x, 'search T %d W %d: nothing due' % (t, self.w))

    def decide(self, s, flow):
        cfg = self.cfg_shp[flow]
        aqm = self.cfg_aqm[flow]
        if cfg is None or aqm is None or self.bkt_s[flow] is None or self.aqm_st[flow] is None:
            raise ModelError('flow %d decided without configuration or with undefined state' % flow)
        rec = self.decisions[s]
        now = s >> 4 & 0x3FFF
        inv_s = cfg >> 11 & 0x7FF
        inv_p = cfg >> 33 & 0x7FF
        ts, ls = refill(self.bkt_s[flow], cfg & 0x7FF, (cfg >> 44 & 255) * 256, now)
        tp, lp = refill(self.bkt_p[flow], cfg >> 22 & 0x7FF, ((cfg >> 52 & 15) + 1) * 2048, now)
        eligible = ts >= 0 and tp >= 0
        occ = [self.occ[0][flow], self.occ[1][flow]]
        backlog = [occ[0] >> 22 != 0, occ[1] >> 22 != 0]
        if not backlog[0] and not backlog[1]:
            raise ModelError('flow %d popped with both queues empty' % flow)
        heads = [self.hlen[flow] & 0xFFFF, self.hlen[flow] >> 16]
        awaited = [(flow, 0) in self.table, (flow, 1) in self.table]
        ready = [backlog[q] and bool(heads[q] >> 14 & 1) and not awaited[q] for q in (0, 1)]
        quantum = [((cfg >> 56 & 15) + 1) * 256, ((cfg >> 60 & 15) + 1) * 256]
        word = self.dfc[flow]
        dc = [sext(word, 15), sext(word >> 15, 15)]
        turn = word >> 30 & 1
        if dc[1 - turn] > 0 or any(dc[q] != 0 and not backlog[q] for q in (0, 1)):
            raise ModelError('flow %d deficits %d %d with turn %d and backlog %d%d'
                             % (flow, dc[0], dc[1], turn, backlog[0], backlog[1]))

        # whole rounds of quanta, all in this decision
        while not (backlog[turn] and dc[turn] > 0):
            if backlog[1 - turn]:
                turn = 1 - turn
            dc[turn] = dc[turn] + quantum[turn]
        grant = ready[turn] and eligible
        rec.grant = grant
        rec.queue = turn
        rec.inv_s = inv_s
        rec.inv_p = inv_p
        rec.reinsert = True
        if grant:
            length = heads[turn] & 0x3FFF
            rec.length = length
            rec.ecn_capable = heads[turn] >> 15 & 1
            prob = self.aqm_st[flow] & 0xFFFF
            if turn == 0:
                rec.prob = (prob * prob) >> 16
            else:
                d_low = delay_units(occ[1] & 0x3FFFFF, inv_s)
                ramp_min = aqm >> 18 & 255
                ramp = 0 if d_low <= ramp_min else min(65536, (d_low - ramp_min) << (aqm >> 26 & 15))
                rec.prob = min(65536, (prob << (aqm >> 16 & 3)) + ramp)
            ts -= length
            tp -= length
            packets = (occ[turn] >> 22) - 1
            nbytes = (occ[turn] & 0x3FFFFF) - length
            if nbytes < 0:
                raise ModelError('flow %d queue %d byte count below zero' % (flow, turn))
            self.occ[turn][flow] = nbytes | packets << 22
            dc[turn] = dc[turn] - length if packets else 0
            if packets == 0 and (self.occ[1 - turn][flow] >> 22) == 0:
                rec.reinsert = False
            rec.result = 'grant'
        elif not eligible:
            rec.result = 'ineligible'
        else:
            rec.result = 'awaited'

        # A decision that met a visit writes its refill even without a grant, since the visit leaves the
        # buckets alone.
        if grant or rec.met:
            self.bkt_s[flow] = pack_bucket(ts, ls)
            self.bkt_p[flow] = pack_bucket(tp, lp)
        if not -16382 <= dc[0] <= 4096 or not -16382 <= dc[1] <= 4096:
            raise ModelError('flow %d deficits %d %d out of range' % (flow, dc[0], dc[1]))
        dfc = dc[0] & 0x7FFF | (dc[1] & 0x7FFF) << 15 | turn << 30
        if dfc != word:
            self.dfc[flow] = dfc
        self.record('decide', s, flow, rec.result, turn, ts, tp)
        rec.deficit_s = max(0, -ts)
        rec.deficit_p = max(0, -tp)
        self.note(s + 1, 'decide flow %d: tokens %d %d turn %d dc %d %d backlog %d%d ready %d%d -> %s%s' %
                  (flow, ts, tp, turn, dc[0], dc[1], backlog[0], backlog[1], ready[0], ready[1], rec.result,
                   ' queue %d length %d' % (turn, rec.length) if grant else ''))

    def emit(self, x, rec, gap, k):
        if rec.grant:
            word = (rec.flow | rec.queue << 10 | rec.length << 11 | rec.mark << 25 | rec.ecn_capable << 26)
            self.table.append((rec.flow, rec.queue))
            self.gfifo.append(word)
            self.record('grant', x - 5, word)
            self.note(x, 'grant queued %s' % grant_text(word))
        if not rec.reinsert:
            self.note(x, 'flow %d leaves the wheel' % rec.flow)
            return
        delay = max(slots_for(rec.deficit_s, rec.inv_s, k), slots_for(rec.deficit_p, rec.inv_p, k))
        offset = min(gap + delay, NS - 1)
        self.insertion = (x + 1, rec.flow, offset, not rec.grant)


def grant_text(word):
    return 'flow %d queue %d length %d mark %d ect %d' % (
        word & 1023, word >> 10 & 1, word >> 11 & 0x3FFF, word >> 25 & 1, word >> 26 & 1)


class RingNode:
    """Ring node on rclk: pass-through, frame capture, request, response."""

    def __init__(self, log=None):
        self.log = log
        self.buf = [0] * 12
        self.async_reset()

    def async_reset(self):
        self.out_valid = 0
        self.out_data = 0
        self.prev_valid = 0
        self.mode = None
        self.count = 0
        self.state = 'idle'
        self.index = 0
        self.req = 0
        self.ack_meta = 0
        self.ack_q = 0
        self.error = 0
        self.armed = 0

    def note(self, j, text):
        if self.log is not None:
            self.log(j, text)

    def response_byte(self, i):
        if i == 0:
            return self.buf[0] & 0x80 | 0x40 | self.error << 5
        return self.buf[i]

    def edge(self, j, in_valid, in_data, ack, rdata, error):
        state = self.state
        ack_q = self.ack_q
        out_valid = 0
        out_data = 0

        # input is ignored after a reset until one idle cycle is seen
        if not self.armed:
            if not in_valid:
                self.armed = 1
            in_valid = 0
            in_data = 0

        if in_valid and not self.prev_valid:
            self.count = 0
            if in_data & 0x40:
                mode = 'pass'
            elif in_data & 0x0F:
                mode = 'pass'
                in_data -= 1
            elif state == 'idle' and not ack_q:
                mode = 'keep'
            else:
                mode = 'drop'
            if state == 'send':
                mode = 'drop'
            self.mode = mode
            self.note(j, 'frame start header %02x: %s' % (in_data, mode))
        elif in_valid:
            self.count += 1

        if state == 'send':
            out_valid = 1
            out_data = self.response_byte(self.index)
            self.index += 1
            if self.index == 12:
                self.state = 'idle'
        elif in_valid and self.mode == 'pass':
            out_valid = 1
            out_data = in_data

        if state == 'receive':
            if in_valid and self.count < 12:
                self.buf[self.count] = in_data
                if self.count == 11:
                    self.state = 'stored'
            else:
                self.state = 'idle'
                self.note(j, 'short frame discarded')
        elif state == 'idle' and in_valid and self.mode == 'keep':
            self.buf[0] = in_data
            self.state = 'receive'
        elif state == 'stored':
            if in_valid:
                self.state = 'idle'
                self.note(j, 'long frame discarded')
            else:
                self.req = 1
                self.state = 'request'
                self.note(j, 'request raised')
        elif state == 'request' and ack_q:
            self.req = 0
            self.note(j, 'acknowledge seen, request dropped')
            self.error = error
            if self.buf[0] >> 7 or error:
                self.buf[4:12] = list(rdata.to_bytes(8, 'big'))
            self.state = 'send' if not in_valid else 'wait'
            self.index = 0
        elif state == 'wait' and not in_valid:
            self.state = 'send'
            self.index = 0

        if not in_valid:
            self.mode = None
        self.out_valid = out_valid
        self.out_data = out_data
        self.prev_valid = in_valid
        self.ack_q = self.ack_meta
        self.ack_meta = ack


def frame(read, space, addr, data=0, hop=0, response=False, error=False):
    header = (0x80 if read else 0) | (0x40 if response else 0) | (0x20 if error else 0) | (hop & 15)
    return [header, space & 255, addr >> 8 & 255, addr & 255] + list((data & (1 << 64) - 1).to_bytes(8, 'big'))


class Classifier:
    def __init__(self):
        self.queue = collections.deque()
        self.data = 0
        self.offered = None

    def reset(self):
        self.queue.clear()
        self.offered = None

    def drive(self, line):
        self.offered = None
        if self.queue and self.queue[0]['line'] <= line:
            desc = self.queue[0]
            self.data = desc['word']
            self.offered = desc
            return 1, self.data
        return 0, self.data


class BufferManager:
    def __init__(self, rng):
        self.rng = rng
        self.fifos = collections.defaultdict(collections.deque)
        self.returns = {}
        self.ready = lambda line: 1
        self.latency = lambda word: 4
        self.data = 0
        self.taken = []
        self.held = {}

    def reset(self):
        self.fifos.clear()

    def drive(self, line):
        word = self.returns.pop(line, None)
        if word is None:
            return 0, self.data
        self.data = word
        return 1, word

    def schedule(self, line, word, limit):
        while line in self.returns:
            line += 1
        if limit is not None and line > limit:
            raise ModelError('buffer manager cannot return within 32 cycles')
        self.returns[line] = word

    def take(self, line, word):
        flow = word & 1023
        queue = word >> 10 & 1
        fifo = self.fifos[(flow, queue)]
        if not fifo:
            raise ModelError('grant %s for a queue the buffer manager holds empty' % grant_text(word))
        length, ecn = fifo.popleft()
        if length != word >> 11 & 0x3FFF or (1 if ecn else 0) != word >> 26 & 1:
            raise ModelError('grant %s does not name the head packet (%d bytes, ecn %d)'
                             % (grant_text(word), length, ecn))
        self.taken.append((line, word))
        if fifo:
            nlength, necn = fifo[0]
            reply = flow | queue << 10 | nlength << 11 | necn << 25
        else:
            reply = flow | queue << 10 | 1 << 27 | self.rng.getrandbits(14) << 11
        reply |= self.rng.getrandbits(4) << 28
        delay = self.latency(word)
        if delay is None:
            self.held[(flow, queue)] = (line, reply)
        else:
            self.schedule(line + delay, reply, line + 32)


class RingMaster:
    def __init__(self):
        self.frames = collections.deque()
        self.sending = None
        self.index = 0
        self.waiting = False
        self.wait_lines = 0
        self.collected = []
        self.gap = 0
        self.responses = []
        self.timeout = 400
        self.current = None
        self.lost = False
        self.injecting = []

    def reset(self):
        if self.current is not None:
            self.lost = True

    def busy(self):
        return bool(self.frames) or self.sending is not None or self.waiting or bool(self.injecting)

    def drive(self, line):
        if self.injecting:
            return 1, self.injecting.pop(0)
        if self.sending is None and self.frames and self.frames[0].get('nowait') and \
                self.frames[0]['line'] <= line:
            # sent without waiting for anything, to test frames that the node must drop
            entry = self.frames.popleft()
            self.injecting = list(entry['bytes'][1:])
            self.responses.append((entry, 'injected'))
            return 1, entry['bytes'][0]
        if self.sending is not None:
            byte = self.sending[self.index]
            self.index += 1
            if self.index == 12:
                self.sending = None
                self.waiting = True
                self.wait_lines = 0
            return 1, byte
        if self.waiting or self.gap > 0:
            if self.gap > 0 and not self.waiting:
                self.gap -= 1
            return 0, 0
        if self.frames and self.frames[0]['line'] <= line:
            self.current = self.frames.popleft()
            self.sending = self.current['bytes']
            self.collected = []
            self.index = 1
            return 1, self.sending[0]
        return 0, 0

    def observe(self, out_valid, out_data):
        if not self.waiting and self.sending is None:
            return
        if self.lost and self.sending is None:
            self.responses.append((self.current, None))
            self.current = None
            self.waiting = False
            self.lost = False
            self.gap = 1
            return
        if self.sending is not None and (not out_valid or self.lost):
            return
        self.wait_lines += 1
        if out_valid:
            self.collected.append(out_data)
            if len(self.collected) == 12:
                self.responses.append((self.current, self.collected))
                self.current = None
                self.waiting = False
                self.gap = 1
        elif self.wait_lines > self.timeout:
            self.responses.append((self.current, None))
            self.current = None
            self.waiting = False
            self.gap = 1


class Bench:
    """Both clocks on one picosecond timeline, the resets and the agents around the model."""

    def __init__(self, eco=False, seed=1, debug=None):
        import random
        self.rng = random.Random(seed)
        self.debug = debug
        self.core = Core(eco, self.core_note if debug else None)
        self.node = RingNode(self.ring_note if debug else None)
        self.classifier = Classifier()
        self.bm = BufferManager(self.rng)
        self.master = RingMaster()
        self.k = 0
        self.j = 0
        self.clk_phase = 0
        self.rclk_phase = 0
        self.rst_n = 0
        self.rst_n_before = 0
        self.rrst_n = 0
        self.rst_meta = 0
        self.rst_sync = 0
        self.rrst_meta = 0
        self.rrst_sync = 0
        self.rst_plan = {}
        self.rrst_plan = {}
        self.cyc0_line = None
        self.clk_lines = []
        self.rclk_lines = []
        self.record = True
        self.inputs = (0, 0, 0, 0, 0, 0)
        self.rinputs = (0, 0)
        self.hooks = []
        self.on_take = []

    def core_note(self, x, text):
        line = self.k
        if self.debug:
            self.debug('L%-7d c%-7d %s' % (line, x, text))

    def ring_note(self, j, text):
        if self.debug:
            self.debug('R%-7d          %s' % (j, text))

    # time

    def step(self):
        tc = self.k * CLK_PS + (CLK_PS // 2 if self.clk_phase else 0)
        tr = self.j * RCLK_PS + (RCLK_PS // 2 if self.rclk_phase else 0)
        if tc <= tr:
            if self.clk_phase == 0:
                self.clk_fall()
                self.clk_phase = 1
            else:
                self.clk_rise()
                self.clk_phase = 0
                self.k += 1
        else:
            if self.rclk_phase == 0:
                self.rclk_fall()
                self.rclk_phase = 1
            else:
                self.rclk_rise()
                self.rclk_phase = 0
                self.j += 1

    def run(self, lines):
        end = self.k + lines
        while self.k < end:
            self.step()

    def run_until(self, condition, limit=200000, what='condition'):
        end = self.k + limit
        while not condition():
            if self.k >= end:
                raise ModelError('timeout waiting for %s at line %d' % (what, self.k))
            line = self.k
            while self.k == line:
                self.step()

    # clk domain

    def clk_fall(self):
        k = self.k
        rst = self.rst_plan.pop(k, self.rst_n)
        if not rst and self.rst_n:
            self.note_line('rst_n falls')
        elif not rst and self.rst_n_before:
            # the classifier and buffer manager are reset with the core, one cycle after the pin falls,
            # so that the pin falls in a cycle in which they offer transfers
            self.classifier.reset()
            self.bm.reset()
        self.rst_n_before = self.rst_n
        self.rst_n = rst
        for hook in self.hooks:
            hook(self, k)
        enq_valid, enq_data = self.classifier.drive(k)
        desc = self.classifier.offered
        if desc is not None and not desc.get('stored'):
            # the packet is in the buffer manager before its descriptor is offered
            desc['stored'] = True
            if desc['keep']:
                self.bm.fifos[(enq_data & 1023, enq_data >> 10 & 1)].append((enq_data >> 11 & 0x3FFF,
                                                                             enq_data >> 25 & 3))
        gnt_ready = self.bm.ready(k)
        hl_valid, hl_data = self.bm.drive(k)
        self.inputs = (enq_valid, enq_data, gnt_ready, hl_valid, hl_data)

    def clk_rise(self):
        enq_valid, enq_data, gnt_ready, hl_valid, hl_data = self.inputs
        core = self.core
        active = self.rst_sync
        pin_low = not self.rst_n
        enq_take = enq_valid and core.enq_ready and active and not pin_low
        gnt_take = gnt_ready and bool(core.gfifo) and active and not pin_low
        gnt_word = core.gfifo[0] if gnt_take else None
        if active:
            core.edge(enq_valid, enq_data, gnt_ready, hl_valid, hl_data, self.node, pin_low, self.rst_meta)
        else:
            core.idle_edge()

        # two-stage synchronizer of rst_n, for assertion and release
        released = self.rst_meta
        self.rst_meta = self.rst_n
        if active and not released:
            core.async_reset()
            self.cyc0_line = None
            self.note_line('internal core reset asserted')
        elif released and not active:
            self.cyc0_line = self.k
            self.note_line('core cycle 0')
        self.rst_sync = released

        if self.record:
            self.clk_lines.append('%x %x %012x %x %x %08x %x %x %08x' % (
                self.rst_n, enq_valid, enq_data, gnt_ready, hl_valid, hl_data,
                0 if pin_low else core.enq_ready, 1 if core.gfifo and not pin_low else 0, core.gnt_data))
        if enq_take:
            desc = self.classifier.queue.popleft()
            desc['taken'] = self.k
        if gnt_take:
            self.bm.take(self.k, gnt_word)
            for hook in self.on_take:
                hook(self.k, gnt_word)

    def note_line(self, text):
        if self.debug:
            self.debug('L%-7d          %s' % (self.k, text))

    # rclk domain

    def rclk_fall(self):
        j = self.j
        rst = self.rrst_plan.pop(j, self.rrst_n)
        if not rst and self.rrst_n:
            self.master.reset()
            if self.debug:
                self.debug('R%-7d          rrst_n falls' % j)
        self.rrst_n = rst
        master = self.master
        if master.sending is not None or master.injecting or (rst and self.rrst_sync) or \
                (master.frames and master.frames[0].get('nowait') and master.frames[0]['line'] <= j):
            self.rinputs = self.master.drive(j)
        else:
            self.rinputs = (0, 0)

    def rclk_rise(self):
        in_valid, in_data = self.rinputs
        node = self.node
        active = self.rrst_sync
        if active:
            node.edge(self.j, in_valid, in_data, self.core.ack, self.core.rdata, self.core.rerr)
        released = self.rrst_meta
        self.rrst_meta = self.rrst_n
        if active and not released:
            node.async_reset()
            if self.debug:
                self.debug('R%-7d          internal ring reset asserted' % self.j)
        self.rrst_sync = released
        if self.record:
            self.rclk_lines.append('%x %x %02x %x %02x' % (self.rrst_n, in_valid, in_data,
                                                          node.out_valid, node.out_data))
        self.master.observe(node.out_valid, node.out_data)

    # helpers for test scripts

    def edge_of_next_line(self):
        """Core edge at which the inputs of the next line are sampled."""
        return self.k - 1 - self.cyc0_line

    def line_of_edge(self, x):
        return x + 1 + self.cyc0_line

    def cycle(self):
        return None if self.cyc0_line is None else self.k - 1 - self.cyc0_line

    def fork(self):
        saved = (self.clk_lines, self.rclk_lines, self.debug, self.on_take, self.core.log, self.node.log)
        self.clk_lines = self.rclk_lines = None
        self.on_take = []
        self.core.log = self.node.log = self.debug = None
        try:
            twin = copy.deepcopy(self)
        finally:
            (self.clk_lines, self.rclk_lines, self.debug, self.on_take, self.core.log, self.node.log) = saved
        twin.record = False
        twin.debug = None
        twin.core.log = None
        twin.node.log = None
        return twin


def main():
    parser = argparse.ArgumentParser(description='Run one test of the reference model, optionally with its '
                                     'per-cycle internal events.')
    parser.add_argument('test')
    parser.add_argument('--revision', choices=('base', 'eco'), default='base')
    parser.add_argument('--debug', action='store_true', help='print search, pop, grant, insertion and lane events')
    parser.add_argument('--from-line', type=int, default=0)
    parser.add_argument('--to-line', type=int, default=None)
    args = parser.parse_args()
    sys.path.insert(0, __file__.rsplit('/', 1)[0])
    import gen_cases

    def show(text):
        line = int(text[1:9]) if text[0] in 'L' else None
        if line is None or (line >= args.from_line and (args.to_line is None or line < args.to_line)):
            print(text)

    result = gen_cases.run_test(args.test, args.revision == 'eco', show if args.debug else None)
    for key, value in result.summary.items():
        print('# %s %s' % (key, value))


if __name__ == '__main__':
    main()
