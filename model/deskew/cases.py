# ----------------------------------------------------------------------------
# cases.py : input cases for the deskew model
# ----------------------------------------------------------------------------

import math
import random

from deskew_model import Model, Traffic, SYNC, seq_of

BITS_31_20 = list(range(20, 32))


def draw_clocks(rng, extreme=False):
    if extreme:
        ppm = [rng.choice([-100, 100]) for _ in range(4)]
    else:
        ppm = [rng.uniform(-100, 100) for _ in range(4)]
    phases = [rng.random() for _ in range(4)]
    xd = [rng.uniform(0, 1.44) for _ in range(4)]
    xr = [rng.uniform(0, 0.9) for _ in range(4)]
    return dict(ppm=ppm, phases=phases, xd=xd, xr=xr, slot_phase=rng.randrange(4))


def lane_write_time(model, lane, cb, col=0):
    for te, word, meta in model.lanes[lane].pending:
        if meta == (cb, col):
            return te
    return None


def earliest_write(model, cb, col=0):
    return min(lane_write_time(model, l, cb, col) for l in range(4))


def sync_word(count, low=0x1234):
    return (SYNC << 20) | ((count & 0xF) << 16) | (low & 0xFFFF)


def build(p):
    """Build traffic and model from a parameter dict, return (model, exempt, check_from)."""
    rng = random.Random(p['seed'])
    kind = p['kind']
    clocks = draw_clocks(rng, p.get('extreme', False))
    if 'clocks' in p:
        clocks = dict(p['clocks'])
    pause = p.get('pause')
    if pause is None:
        pause = rng.randint(0, 10)
    events = []
    exempt = set()
    mods = []
    skews = p.get('skews')

    if kind in ('fault1', 'fault1_check'):
        n = p['n']
        warm = [12, 20, 9, 15]
        if kind == 'fault1':
            lengths = warm + [40, n, n, n] + [n, n, 40, 20, 8, 30]
            seq0 = 9                               # codeblock 4 carries seq 13
            bad_cb = 5
            mods.append((bad_cb, 0, p['lane'], lambda w, b=p['bit']: w ^ (1 << b)))
            exempt.add(bad_cb)
        else:
            lengths = warm + [n, n, n] + [n, n, 40, 20, 8, 30]
            seq0 = 9
            bad_cb = 4                             # check fails
            mods.append((bad_cb, 1, 3, lambda w: w ^ 0x01))
            mods.append((bad_cb + 1, 0, p['lane'],
                         lambda w, d=p['delta']: (w & ~0xF0000) | (((seq_of(w) + d) % 16) << 16)))
            exempt.update({bad_cb, bad_cb + 1})
        traffic = Traffic(lengths, seq0=seq0, rng=rng)
    elif kind == 'fault2':
        n = p['n']
        lengths = [12, 20, 9] + [n] * 10 + [20, 30]
        seq0 = rng.randrange(16)
        slots = [None] * len(lengths)
        cbis = [None] * len(lengths)
        for j in range(3, 14):
            slots[j] = 0xB5
            cbis[j] = 0xE0 + (seq0 + j + 1) % 16
        traffic = Traffic(lengths, seq0=seq0, rng=rng, slots=slots, cb_indexes=cbis)
        bad_cb = p['bad_cb']
        if p.get('seqbad'):
            mods.append((bad_cb, 0, p['lane'],
                         lambda w: (w & ~0xF0000) | (((seq_of(w) + 3) % 16) << 16)))
        else:
            mods.append((bad_cb, 0, p['lane'], lambda w, b=p['bit']: w ^ (1 << b)))
        exempt.add(bad_cb)
    else:
        lengths = p['lengths']
        slots = p.get('slots')
        cbis = p.get('cbis')
        traffic = Traffic(lengths, seq0=p.get('seq0', 0), rng=rng, slots=slots,
                          cb_indexes=cbis, idle=p.get('idle'))
        for (lane, cb, col, count) in p.get('false', ()):
            mods.append((cb, col, lane, lambda w, c=count: sync_word(c, w)))
        for (lane, cb, how, arg) in p.get('badh0', ()):
            if how == 'nosync':
                mods.append((cb, 0, lane, lambda w, b=arg: w ^ (1 << b)))
            else:
                mods.append((cb, 0, lane, lambda w, d=arg: (w & ~0xF0000) | (((seq_of(w) + d) % 16) << 16)))
            exempt.add(cb)
        for cb in p.get('badcrc', ()):
            mods.append((cb, 1, 3, lambda w: w ^ 0x01))
            exempt.add(cb)
        for (cb, col, lane, word) in p.get('words', ()):
            mods.append((cb, col, lane, lambda w, x=word: x))
        exempt.update(p.get('exempt', ()))

    for cb, col, lane, fn in mods:
        traffic.set_word(cb, col, lane, fn(traffic.columns[cb][col][lane]))

    model = Model(traffic, skews, read_pause=pause, extra_idle=p.get('extra_idle'),
                  trace=p.get('trace', False), keep_jump=p.get('keep_jump', False),
                  flush_cycles=p.get('flush_cycles', 2), **clocks)

    # events relative to write times
    check_from = 0.0
    if kind == 'fault1':
        t0 = lane_write_time(model, 0, 4, 0)
        tr = int(math.floor(t0 + p['restart']))
        events.append(('rp', tr))
        check_from = tr
    elif kind == 'fault1_check':
        check_from = earliest_write(model, 4, 0)
    elif kind == 'fault2':
        check_from = earliest_write(model, 3, 0)
    else:
        check_from = p.get('check_from', 0.0)
        starts = []
        for ev in p.get('events', ()):
            # times are given relative to the earliest write of a column
            if ev[0] == 'rp':
                _, cb, col, offset = ev[:4]
                t = int(math.floor(earliest_write(model, cb, col) + offset))
                events.append(('rp', t) + tuple(ev[4:]))
                starts.append(t)
            elif ev[0] == 'lreset':
                _, lane, cb, col, offset, dur = ev
                t = earliest_write(model, cb, col) + offset
                events.append(('lreset', lane, t, dur))
                starts.append(t)
            elif ev[0] == 'stall_once':
                _, cb, col, offset = ev
                events.append(('stall_once', int(earliest_write(model, cb, col) + offset)))
            elif ev[0] == 'stall':
                _, cb, col, offset, length = ev
                t = int(earliest_write(model, cb, col) + offset)
                events.append(('stall', t, t + length))
        if 'check_cb' in p:
            check_from = earliest_write(model, p['check_cb'], 0)
        elif starts:
            check_from = min(starts)
    model2 = Model(traffic, skews, read_pause=pause, extra_idle=p.get('extra_idle'),
                   events=events, trace=p.get('trace', False),
                   keep_jump=p.get('keep_jump', False),
                   flush_cycles=p.get('flush_cycles', 2), fixes=p.get('fixes', ()),
                  **clocks)
    return model2, exempt, check_from


def run(p):
    model, exempt, check_from = build(p)
    model.run()
    res = model.result(exempt=exempt, check_from=check_from)
    out = dict(p)
    out.pop('lengths', None)
    out.update(fail=res['fail'], lost=res['lost'], overflow=res['overflow'],
               pulses=res['pulses'], corrupt=len(res['corrupt']), dup=res['dup'],
               max_fill=res['max_fill'], required=len(res['required']))
    # real H0 words of intact codeblocks dropped by the full rule and by the
    # same-count case of the out of order rule
    ex = set(exempt) | model.touched
    for rule in ('full', 'same count'):
        out['h0_' + rule.replace(' ', '_')] = sum(
            1 for (t, lane, r, meta) in model.drops
            if r == rule and meta[1] == 0 and meta[0] not in ex and t >= check_from)
    out['full_drops'] = sum(1 for d in model.drops if d[2] == 'full')
    if p.get('trace'):
        out['log'] = model.log
    return out
