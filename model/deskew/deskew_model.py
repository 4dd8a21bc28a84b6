# ----------------------------------------------------------------------------
# deskew_model.py : cycle model of lane buffers and deskew search
# ----------------------------------------------------------------------------

import collections
import math
import random

SYNC = 0xB5E
CORE_MHZ = 1474.56
LANE_MHZ = 781.25
DEPTH = 32
POPPED_KEPT = 6
FULL_WORDS = 24
FULL_AGE = 2


def is_sync(word):
    return (word >> 20) & 0xFFF == SYNC


def seq_of(word):
    return (word >> 16) & 0xF


def later(a, b):
    # a is later than b
    return 1 <= (a - b) % 16 <= 7


def crc8(value, nbits=256):
    crc = 0xFF
    for i in range(nbits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> i) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_vector(h0, h1):
    parts = [h1[3] & ~0xFF, h1[2], h1[1], h1[0], h0[3], h0[2], h0[1], h0[0]]
    value = 0
    for part in parts:
        value = (value << 32) | (part & 0xFFFFFFFF)
    return value


def make_header(seq, c_init, offset, slot, cb_index, length, carrier,
                layers=1, qm_code=0, perm=0, weight=100):
    h0 = [(SYNC << 20) | (seq << 16) | (c_init & 0xFFFF),
          (SYNC << 20) | (seq << 16) | ((c_init >> 16) & 0x7FFF),
          (SYNC << 20) | (seq << 16) | (offset & 0xFFFF),
          (SYNC << 20) | (seq << 16) | ((offset >> 16) & 0x1F)]
    h1 = [(slot << 24) | (cb_index << 16) | ((length - 1) << 8) | (carrier << 5),
          ((layers - 1) << 30) | (qm_code << 28) | (perm << 20) | (weight << 12),
          0,
          0]
    h1[3] = crc8(header_vector(h0, h1))
    return h0, h1


def header_bad(h0, h1):
    if not all(is_sync(w) for w in h0):
        return True
    if len(set(seq_of(w) for w in h0)) != 1:
        return True
    if crc8(header_vector(h0, h1)) != (h1[3] & 0xFF):
        return True
    if h0[1] & 0x8000 or h0[3] & 0xFFE0:
        return True
    if h1[0] & 0x1F or h1[1] & 0xFFF or h1[2] or h1[3] & 0xFFFFFF00:
        return True
    layers = ((h1[1] >> 30) & 3) + 1
    perm = (h1[1] >> 20) & 0xFF
    entries = [(perm >> (2 * j)) & 3 for j in range(4)]
    if sorted(entries[:layers]) != list(range(layers)):
        return True
    if any(entries[layers:]):
        return True
    return False


def idle_columns(length):
    # k(n) of section 3.3
    r = CORE_MHZ / (LANE_MHZ * 1.0001)
    return max(0, math.ceil((length + 10) / r) - length - 2)


# ----------------------------------------------------------------------------
# Link traffic
# ----------------------------------------------------------------------------

class Traffic:
    """Codeblocks with their columns; lane streams are built from them."""

    def __init__(self, lengths, seq0=0, rng=None, slots=None, cb_indexes=None,
                 idle=None):
        self.rng = rng or random.Random(1)
        self.lengths = list(lengths)
        self.count = len(self.lengths)
        self.seqs = [(seq0 + j) % 16 for j in range(self.count)]
        self.columns = []
        self.idle = []
        for j, length in enumerate(self.lengths):
            slot = slots[j] if slots and slots[j] is not None else self.rng.choice(
                [s for s in range(256) if s != 0xB5])
            cbi = cb_indexes[j] if cb_indexes and cb_indexes[j] is not None else self.rng.randrange(0, 0xE0)
            h0, h1 = make_header(self.seqs[j], self.rng.getrandbits(31),
                                 self.rng.getrandbits(21), slot, cbi, length,
                                 self.rng.randrange(8),
                                 weight=self.rng.randrange(256))
            cols = [h0, h1]
            for _ in range(length):
                col = []
                for _ in range(4):
                    w = self.rng.getrandbits(32)
                    while is_sync(w):
                        w = self.rng.getrandbits(32)
                    col.append(w)
                cols.append(col)
            self.columns.append(cols)
            k = idle_columns(length) if idle is None else idle[j]
            self.idle.append(k)

    def set_word(self, cb, col, lane, word):
        self.columns[cb][col][lane] = word

    def lane_stream(self, lane, skew, extra_idle=None):
        """List of slots: None for idle or (word, (cb, col))."""
        extra_idle = extra_idle or {}
        stream = [None] * skew
        for cb, cols in enumerate(self.columns):
            for col, words in enumerate(cols):
                stream.extend([None] * extra_idle.get((cb, col), 0))
                stream.append((words[lane], (cb, col)))
            stream.extend([None] * self.idle[cb])
        return stream


# ----------------------------------------------------------------------------
# Lane state, both sides of one elastic buffer
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, index, stream, period, phase, xd, xr, start):
        self.index = index
        self.period = period
        self.xd = xd
        self.xr = xr
        # valid words with their lane write times
        self.pending = []
        for k, slot in enumerate(stream):
            if slot is not None:
                self.pending.append((start + phase + k * period, slot[0], slot[1]))
        self.next_write = 0
        # buffer, absolute indexes
        self.words = []
        self.meta = []
        self.vis = []
        self.write_time = []
        self.prev_ok = []
        self.hdrpos = set()
        self.epoch_break = True
        self.keep_floor = 0
        self.keep_hist = [0]
        self.wr_seen = 0
        # deskew state
        self.base = 0
        self.keep = 0
        self.head = 0
        self.cand = None
        self.age = 0
        self.probing = False
        self.room_prev = False
        self.lost = False
        self.popped = collections.deque(maxlen=POPPED_KEPT)
        self.full_prev = None
        self.shown = False
        self.mark = None
        # write-side losses not yet seen by the core: (vis, kind)
        self.loss_events = []
        self.drop_windows = []
        self.peak_fill = 0

    def capable(self, p):
        word = self.words[p]
        if not is_sync(word):
            return False
        if self.index == 0 and self.prev_ok[p]:
            q = p - 1
            if is_sync(self.words[q]) or q in self.hdrpos:
                return False
        return True


class Model:
    def __init__(self, traffic, skews, ppm=(0, 0, 0, 0), phases=(0, 0, 0, 0),
                 xd=(0.7, 0.7, 0.7, 0.7), xr=(0.5, 0.5, 0.5, 0.5), start=5.0,
                 extra_idle=None, read_pause=0, slot_phase=0, events=(),
                 tmax=None, trace=False, keep_jump=False, flush_cycles=2,
                 fixes=()):
        self.traffic = traffic
        self.trace_on = trace
        self.log = []
        self.keep_jump = keep_jump
        # trial changes of the rules, all off for the rules as written
        self.fix_lone_parked = 'lone_parked' in fixes
        self.fix_age_arrival = 'age_arrival' in fixes
        self.fix_alone_drop = 'alone_drop' in fixes
        # other readings of the full rule, off for the reading chosen
        self.full_unqualified = 'full_unqualified' in fixes
        self.full_from_keep = 'full_from_keep' in fixes
        self.full_off = 'full_off' in fixes
        self.overtaken_by = None
        self.read_pause = read_pause
        self.slot_phase = slot_phase
        extra_idle = extra_idle or {}
        self.lanes = []
        for i in range(4):
            period = CORE_MHZ / (LANE_MHZ * (1 + ppm[i] * 1e-6))
            stream = traffic.lane_stream(i, skews[i], extra_idle.get(i))
            self.lanes.append(Lane(i, stream, period, phases[i] * period, xd[i],
                                   xr[i], start))
        last = max(l.pending[-1][0] for l in self.lanes)
        self.tmax = tmax if tmax is not None else int(last) + 200
        # events
        self.rp_low = set()
        self.core_reset = {i: set() for i in range(4)}
        self.stall = set()
        self.stall_once_from = None
        self.flush_cycles = flush_cycles
        self.restarts = []
        for ev in events:
            if ev[0] == 'rp':
                t0 = ev[1]
                length = ev[2] if len(ev) > 2 else flush_cycles
                for t in range(t0, t0 + length):
                    self.rp_low.add(t)
                self.restarts.append(t0)
            elif ev[0] == 'lreset':
                _, lane, t_low, dur = ev
                ln = self.lanes[lane]
                t_high = t_low + dur * ln.period
                cs = math.ceil(t_low) + 2
                ce = math.ceil(t_high) + 2
                for t in range(cs, ce + 1):
                    self.core_reset[lane].add(t)
                resume = ce + 1 + ln.xr + 2 * ln.period
                ln.drop_windows.append((t_low, resume, cs))
                self.restarts.append(int(t_low))
            elif ev[0] == 'stall':
                for t in range(ev[1], ev[2]):
                    self.stall.add(t)
            elif ev[0] == 'stall_once':
                # op port blocked from ev[1] until the first evt_overflow
                self.stall_once_from = ev[1]
        # group state
        self.mode = 'search'
        self.search_start = 0
        self.return_left = 0
        self.marks = False
        self.noted = None
        self.pending_overflow = False
        self.prev_mode = 'search'
        # aligned reader
        self.al = None
        self.fifo = []
        self.inflight = []
        self.last_op_last = -100
        # results
        self.pulses = 0
        self.overflow_words = 0
        self.realigns = 0
        self.combined = []
        self.corrupt = []
        self.touched = set()      # codeblocks hit by deliberate events
        self.popped = set()
        self.alignments = []
        self.max_fill = [0, 0, 0, 0]
        self.drops = []           # (t, lane, rule, meta of the dropped word)

    # ------------------------------------------------------------------------
    def trace(self, t, text):
        if self.trace_on:
            self.log.append('%5d %s' % (t, text))

    # ------------------------------------------------------------------------
    # write side of every lane for edges in [t, t+1)
    def write_side(self, t):
        for ln in self.lanes:
            while ln.next_write < len(ln.pending) and ln.pending[ln.next_write][0] < t + 1:
                te, word, meta = ln.pending[ln.next_write]
                ln.next_write += 1
                dropped_reset = False
                for (a, b, cs) in ln.drop_windows:
                    if a <= te < b:
                        dropped_reset = True
                        if te >= cs or te >= a:
                            self.touched.add(meta[0])
                        break
                vis = math.ceil(te + ln.xd) + 1
                if dropped_reset:
                    ln.loss_events.append((vis, 'reset'))
                    continue
                sample = math.floor(te - 2 * ln.period - ln.xr)
                rd_w = ln.keep_hist[sample] if sample >= 0 else 0
                rd_w = max(rd_w, ln.keep_floor)
                fill = len(ln.words) - rd_w
                if fill >= DEPTH:
                    self.overflow_words += 1
                    ln.loss_events.append((vis, 'full'))
                    self.trace(t, 'lane %d overflows, word %s dropped' % (ln.index, meta))
                    continue
                ln.peak_fill = max(ln.peak_fill, fill + 1)
                ln.words.append(word)
                ln.meta.append(meta)
                ln.vis.append(vis)
                ln.write_time.append(te)
                ln.prev_ok.append(not ln.epoch_break)
                ln.epoch_break = False

    # ------------------------------------------------------------------------
    def pop_all(self, t, record, touch=True):
        for ln in self.lanes:
            for p in range(ln.base, ln.wr_seen):
                if record and ln.capable(p):
                    ln.popped.append(seq_of(ln.words[p]))
                if touch:
                    self.touched.add(ln.meta[p][0])
                    self.popped.add((ln.index, ln.meta[p]))
            ln.base = ln.head = ln.keep = ln.wr_seen
            ln.cand = None
            ln.probing = False
            ln.age = 0
            ln.full_prev = None

    def end_search_state(self):
        self.marks = False
        self.noted = None
        for ln in self.lanes:
            ln.mark = None
            ln.shown = False

    def abort_read(self, t, why):
        if self.al is not None:
            self.trace(t, 'aligned reading ends: %s' % why)
        self.al = None
        self.fifo = []
        self.inflight = []

    def start_search(self, t, why, clear_lastpop):
        self.mode = 'search'
        self.search_start = t
        self.end_search_state()
        for ln in self.lanes:
            ln.cand = None
            ln.probing = False
            ln.head = ln.base
            ln.full_prev = None
            if clear_lastpop:
                ln.popped.clear()
        self.trace(t, 'search starts (%s), popped %s lost %s' % (
            why, [list(l.popped) for l in self.lanes], [l.lost for l in self.lanes]))

    # ------------------------------------------------------------------------
    def step(self, t):
        self.write_side(t)
        for ln in self.lanes:
            while ln.wr_seen < len(ln.words) and ln.vis[ln.wr_seen] <= t:
                ln.wr_seen += 1
        # write-side losses seen by the core
        new_overflow = False
        for ln in self.lanes:
            keep = []
            for (vis, kind) in ln.loss_events:
                if vis <= t:
                    ln.lost = True
                    if kind == 'full':
                        new_overflow = True
                else:
                    keep.append((vis, kind))
            ln.loss_events = keep

        in_reset = [t in self.core_reset[i] for i in range(4)]
        if any(in_reset):
            for i in range(4):
                if in_reset[i] and (t - 1) not in self.core_reset[i]:
                    ln = self.lanes[i]
                    for p in range(ln.base, len(ln.words)):
                        self.touched.add(ln.meta[p][0])
                    ln.base = ln.head = ln.keep = ln.wr_seen = len(ln.words)
                    ln.keep_floor = len(ln.words)
                    ln.epoch_break = True
                    ln.lost = True
            if self.prev_mode not in ('reset', 'flush', 'discard'):
                for ln in self.lanes:
                    ln.popped.clear()
            self.abort_read(t, 'lane reset')
            self.end_search_state()
            self.pop_all(t, record=True)
            for i in range(4):
                if in_reset[i]:
                    self.lanes[i].popped.clear()
            self.mode = 'reset'
        elif new_overflow or self.pending_overflow:
            if new_overflow and not self.pending_overflow:
                self.pulses += 1
                self.trace(t, 'evt_overflow')
            if self.prev_mode not in ('reset', 'flush', 'discard'):
                for ln in self.lanes:
                    ln.popped.clear()
            self.pending_overflow = True
            self.abort_read(t, 'overflow')
            self.end_search_state()
            self.pop_all(t, record=True, touch=False)
            self.mode = 'discard'
            # all four emptied in this cycle
            self.pending_overflow = False
        elif t in self.rp_low:
            if self.prev_mode not in ('reset', 'flush', 'discard'):
                for ln in self.lanes:
                    ln.popped.clear()
            self.abort_read(t, 'cfg_enable low')
            self.end_search_state()
            self.pop_all(t, record=True)
            self.mode = 'flush'
        else:
            if self.prev_mode in ('reset', 'flush', 'discard'):
                self.start_search(t, self.prev_mode, clear_lastpop=False)
            if self.mode == 'search':
                self.search_step(t)
            elif self.mode == 'return':
                self.return_left -= 1
                self.keep_chase(0)
                if self.return_left == 0:
                    self.mode = 'aligned'
                    self.al = dict(kind='H0', expected=None, pause=self.read_pause,
                                   verdict_t=None)
                    self.trace(t, 'aligned (after return)')
            elif self.mode == 'aligned':
                self.aligned_step(t)
        self.prev_mode = self.mode
        self.ops(t)
        for i, ln in enumerate(self.lanes):
            ln.keep_hist.append(ln.keep)
            fill = len(ln.words) - ln.keep
            if fill > self.max_fill[i]:
                self.max_fill[i] = fill

    def keep_chase(self, reads):
        for ln in self.lanes:
            if self.keep_jump:
                ln.keep = ln.base
            else:
                ln.keep = min(ln.base, ln.keep + 1 + reads)

    # ------------------------------------------------------------------------
    def probe_head_count(self, ln):
        if ln.cand is not None and ln.probing and ln.head > ln.base and ln.head < ln.wr_seen \
                and ln.capable(ln.head):
            return seq_of(ln.words[ln.head])
        return None

    def search_step(self, t):
        L = self.lanes
        holds = [l.cand for l in L]
        ph = [self.probe_head_count(l) for l in L]

        # all four hold one count
        if holds[0] is not None and all(h == holds[0] for h in holds):
            probing = any(l.probing for l in L)
            for l in L:
                l.probing = False
                l.head = l.base
                l.lost = False
            self.end_search_state()
            self.alignments.append((t, holds[0], [l.base for l in L]))
            self.trace(t, 'all four hold %d at %s%s' % (
                holds[0], [l.meta[l.base] for l in L], ', heads return' if probing else ''))
            if probing:
                self.mode = 'return'
                self.return_left = 2
                self.keep_chase(0)
            else:
                self.mode = 'aligned'
                self.al = dict(kind='H0', expected=None, pause=self.read_pause,
                               verdict_t=None)
                self.keep_chase(0)
            return

        if self.marks:
            for m in range(4):
                if holds[m] is not None and holds[m] == self.noted:
                    L[m].shown = True
                if ph[m] is not None and ph[m] == self.noted:
                    L[m].shown = True

        within = t - self.search_start <= 80

        # full flag, registered from the counts of the cycle before
        full = [False] * 4
        for i, l in enumerate(L):
            prev = l.full_prev
            if holds[i] is not None and prev is not None and not self.full_off:
                # held for two cycles or more: taken in cycle t, age is 1
                # here in cycle t + 2 (it counts up after the rules)
                held_two = l.age + 1 >= FULL_AGE
                if prev[1] >= FULL_WORDS and held_two and \
                        (self.full_unqualified or prev[0] == l.base):
                    full[i] = True
            start = l.keep if self.full_from_keep else l.base
            l.full_prev = (l.base, l.wr_seen - start) if holds[i] is not None else None

        def flushed(c):
            if not within:
                return False
            for m in range(4):
                if holds[m] is not None and later(holds[m], c) and \
                        (L[m].lost or c in L[m].popped):
                    return True
            return False

        def overtaken(i, c):
            # i is the lane that holds c
            for m in range(4):
                if m == i or holds[m] is None or holds[m] == c or not L[m].probing:
                    continue
                d = ph[m]
                if d is None or not later(d, c):
                    continue
                if d == holds[m]:
                    # the head's count must differ from the lane's own candidate
                    continue
                if d == (holds[m] + 1) % 16 or any(
                        k not in (i, m) and (holds[k] == d or ph[k] == d) for k in range(4)):
                    self.overtaken_by = (m, L[m].meta[L[m].head])
                    return True
            return False

        def count_overtaken(c):
            return any(holds[k] == c and overtaken(k, c) for k in range(4))

        def passed(m):
            head = L[m].head if L[m].probing else L[m].base
            return L[m].mark is not None and head >= L[m].mark

        def stale(c):
            if not self.marks or c != self.noted:
                return False
            return any(passed(m) and not L[m].shown for m in range(4))

        def out_of_order(i, c):
            d = ph[i]
            if not L[i].probing or d is None:
                return False
            others = [m for m in range(4) if m != i and holds[m] == d]
            if d == c:
                # same count: only while no other lane holds c
                return not others
            if later(c, d) and len(others) >= 1:
                return True
            return len(others) >= 2

        room_now = [(l.wr_seen - l.head - 1) < 24 for l in L]
        drop = [None] * 4
        for i in range(4):
            c = holds[i]
            if c is None:
                continue
            if flushed(c):
                drop[i] = 'flushed'
            elif out_of_order(i, c):
                drop[i] = 'out of order'
            elif overtaken(i, c):
                drop[i] = 'overtaken by lane %d at %s' % self.overtaken_by
            elif stale(c):
                drop[i] = 'stale'
            elif full[i]:
                drop[i] = 'full'
        for i in range(4):
            c = holds[i]
            if c is None or drop[i]:
                continue
            if any(holds[m] == c for m in range(4) if m != i):
                continue
            parked = self.fix_lone_parked and L[i].probing and ph[i] is not None
            if not parked and (L[i].probing or room_now[i] or L[i].room_prev):
                continue
            for d in set(h for h in holds if h is not None and h != c):
                if sum(1 for h in holds if h == d) >= 2 and not (flushed(d) or count_overtaken(d) or stale(d)):
                    drop[i] = 'lone'
                    break

        if self.fix_alone_drop:
            for i in range(4):
                if drop[i] and drop[i].startswith('overtaken by lane'):
                    m = int(drop[i].split()[3])
                    d = holds[m]
                    if not drop[m] and ph[m] is not None and \
                            not any(holds[k] == d for k in range(4) if k != m) and \
                            not later(d, holds[i]):
                        drop[m] = 'own head overtakes %d' % holds[i]
        for i in range(4):
            ln = L[i]
            if drop[i]:
                c = holds[i]
                rule = drop[i].split(' by ')[0]
                if rule == 'out of order' and ph[i] == c:
                    rule = 'same count'
                self.drops.append((t, i, rule, ln.meta[ln.base]))
                if self.marks and c == self.noted:
                    self.end_search_state()
                if ln.probing and ph[i] is not None:
                    self.trace(t, 'lane %d drops %d at %s (%s), takes %d at %s' % (
                        i, c, ln.meta[ln.base], drop[i], ph[i], ln.meta[ln.head]))
                    ln.base = ln.head
                    ln.cand = ph[i]
                    ln.age = max(0, t - ln.vis[ln.base]) if self.fix_age_arrival else 0
                    ln.probing = False
                elif ln.probing:
                    self.trace(t, 'lane %d drops %d at %s (%s), searches from head %s' % (
                        i, c, ln.meta[ln.base], drop[i],
                        ln.meta[ln.head] if ln.head < len(ln.meta) else '-'))
                    ln.base = ln.head if ln.head > ln.base else ln.base + 1
                    ln.cand = None
                    ln.probing = False
                else:
                    self.trace(t, 'lane %d drops %d at %s (%s)' % (i, c, ln.meta[ln.base], drop[i]))
                    ln.base += 1
                    ln.cand = None
                ln.head = ln.base
                ln.room_prev = room_now[i]
                continue
            if ln.cand is None:
                if ln.base < ln.wr_seen:
                    if ln.capable(ln.base):
                        ln.cand = seq_of(ln.words[ln.base])
                        ln.age = 0
                        ln.head = ln.base
                        ln.probing = False
                        self.trace(t, 'lane %d holds %d at %s' % (i, ln.cand, ln.meta[ln.base]))
                    else:
                        ln.base += 1
                        ln.head = ln.base
                ln.room_prev = room_now[i]
                continue
            ln.age += 1
            if not ln.probing and room_now[i]:
                ln.probing = True
            if ln.probing:
                if (ln.head == ln.base or not ln.capable(ln.head)) and ln.head + 1 < ln.wr_seen:
                    ln.head += 1
            ln.room_prev = room_now[i]

        # marks
        if not self.marks:
            for i in range(4):
                if L[i].cand is not None and not drop[i] and holds[i] is not None and L[i].age >= 34:
                    self.marks = True
                    self.noted = L[i].cand
                    for m in range(4):
                        L[m].mark = L[m].wr_seen
                        L[m].shown = (holds[m] == self.noted and not drop[m]) or ph[m] == self.noted
                    self.trace(t, 'marks set, noted %d, marks %s' % (
                        self.noted, [l.mark for l in L]))
                    break
        self.keep_chase(0)

    # ------------------------------------------------------------------------
    def realign(self, t, why):
        self.realigns += 1
        self.abort_read(t, why)
        self.mode = 'search'
        self.search_start = t + 1
        self.end_search_state()
        for ln in self.lanes:
            ln.cand = None
            ln.probing = False
            ln.head = ln.base
            ln.popped.clear()
            ln.full_prev = None

    def aligned_step(self, t):
        al = self.al
        L = self.lanes
        reads = 0
        if al['verdict_t'] == t:
            al['verdict_t'] = None
            if al['bad']:
                self.trace(t, 'hdr_parse: bad header %s' % (al['hmeta'],))
                self.realign(t, 'bad header')
                self.keep_chase(0)
                return
            al['good'] = True
            if al.get('done'):
                self.finish(t)
        if al['pause'] > 0:
            al['pause'] -= 1
        elif all(l.base < l.wr_seen for l in L):
            words = [l.words[l.base] for l in L]
            metas = [l.meta[l.base] for l in L]
            if al['kind'] == 'H0':
                seqs = set(seq_of(w) for w in words)
                if not all(is_sync(w) for w in words) or len(seqs) != 1:
                    self.trace(t, 'check fails at header position %s, H0 dropped' % (metas,))
                    L[0].hdrpos.add(L[0].base)
                    for l in L:
                        l.base += 1
                    self.keep_chase(1)
                    self.realign(t, 'check')
                    return
                seq = seqs.pop()
                if al['expected'] is not None and seq != al['expected']:
                    self.trace(t, 'count jump at %s' % (metas,))
                    self.keep_chase(0)
                    self.realign(t, 'jump')
                    return
                L[0].hdrpos.add(L[0].base)
                al['h0'] = words
                al['seq'] = seq
                al['metas'] = [metas]
                al['kind'] = 'H1'
                for l in L:
                    l.base += 1
                reads = 1
            elif al['kind'] == 'H1':
                al['h1'] = words
                al['metas'].append(metas)
                al['bad'] = header_bad(al['h0'], words)
                al['hmeta'] = al['metas'][0]
                al['verdict_t'] = t + 2
                al['good'] = False
                al['done'] = False
                al['n'] = ((words[0] >> 8) & 0xFF) + 1
                al['col'] = 0
                al['kind'] = 'D'
                for l in L:
                    l.base += 1
                reads = 1
            else:
                if len(self.fifo) + len(self.inflight) < 8:
                    al['metas'].append(metas)
                    self.inflight.append((t + 4, al['col'], al['col'] == al['n'] - 1))
                    al['col'] += 1
                    for l in L:
                        l.base += 1
                    reads = 1
                    if al['col'] == al['n']:
                        al['done'] = True
                        al['kind'] = 'H0'
                        al['expected'] = (al['seq'] + 1) % 16
                        if al['good']:
                            self.finish(t)
        self.keep_chase(reads)

    def finish(self, t):
        al = self.al
        metas = al['metas']
        cb = metas[0][0][0]
        ok = True
        for k, col in enumerate(metas):
            if any(m != (cb, k) for m in col):
                ok = False
        if len(metas) != self.traffic.lengths[cb] + 2 if cb < self.traffic.count else True:
            ok = False
        if ok:
            self.combined.append(cb)
            self.trace(t, 'codeblock %d (seq %d) combined' % (cb, self.traffic.seqs[cb]))
        else:
            self.corrupt.append((cb, metas[:3]))
            self.trace(t, 'codeblock %d combined from wrong words %s' % (cb, metas[:3]))
        al['metas'] = []
        al['good'] = False
        al['done'] = False

    def ops(self, t):
        arrived = [x for x in self.inflight if x[0] <= t]
        self.inflight = [x for x in self.inflight if x[0] > t]
        for a in arrived:
            self.fifo.append((a[1], a[2]))
        if not self.fifo or t in self.stall:
            return
        if self.stall_once_from is not None and t >= self.stall_once_from and self.pulses == 0:
            return
        index, last = self.fifo[0]
        if (t + self.slot_phase) % 4 != index % 4:
            return
        if index == 0 and t - self.last_op_last < 5:
            return
        self.fifo.pop(0)
        if last:
            self.last_op_last = t

    # ------------------------------------------------------------------------
    def run(self):
        for t in range(self.tmax):
            self.step(t)
        return self

    def result(self, exempt=(), check_from=0.0, margin=150):
        """Codeblocks that must be combined, and what went wrong."""
        required = []
        for cb in range(self.traffic.count):
            if cb in exempt or cb in self.touched:
                continue
            first = min(self.first_write(l, cb) for l in self.lanes)
            last = max(self.last_vis(l, cb) for l in self.lanes)
            if first is None or first < check_from or last is None or last > self.tmax - margin:
                continue
            required.append(cb)
        combined = set(self.combined)
        lost = [cb for cb in required if cb not in combined]
        dup = [cb for cb in combined if self.combined.count(cb) > 1]
        return dict(required=required, lost=lost, dup=dup, corrupt=self.corrupt,
                    overflow=self.overflow_words, pulses=self.pulses,
                    max_fill=max(l.peak_fill for l in self.lanes),
                    fail=bool(lost or dup or self.corrupt or self.overflow_words))

    @staticmethod
    def first_write(ln, cb):
        for te, word, meta in ln.pending:
            if meta[0] == cb:
                return te
        return None

    @staticmethod
    def last_vis(ln, cb):
        last = None
        for te, word, meta in ln.pending:
            if meta[0] == cb:
                last = math.ceil(te + ln.xd) + 1
        return last
