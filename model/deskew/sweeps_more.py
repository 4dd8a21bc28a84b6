# ----------------------------------------------------------------------------
# sweeps_more.py : review table cases and open sweeps
# ----------------------------------------------------------------------------

import random

WARM = [12, 20, 9, 15]


def rand_skews(rng, top=16):
    skews = [rng.randint(0, top) for _ in range(4)]
    skews[rng.randrange(4)] = 0
    return skews


def sweep_fault1_check_fine():
    runs = []
    seed = 30000
    rng = random.Random(7)
    for lane in range(4):
        for delta in (8, 9):
            for n in range(6, 25):
                for skews in ([0, 16, 16, 16], [16, 0, 0, 0], [0, 0, 16, 16], None, None):
                    seed += 1
                    sk = skews or rand_skews(rng)
                    runs.append(dict(kind='fault1_check', seed=seed, n=n, lane=lane,
                                     delta=delta, skews=sk, extreme=seed % 2 == 0))
    return runs


def sweep_fault1_check_jump():
    runs = sweep_fault1_check_fine()
    for r in runs:
        r['keep_jump'] = True
    return runs


def sweep_depth():
    """Longest conflict hold with a read pause of 10 cycles."""
    runs = []
    seed = 40000
    rng = random.Random(8)
    for early in range(4):
        for n in (8, 10, 14, 20, 30, 40):
            for dist in range(1, 16):
                for rep in range(3):
                    seed += 1
                    skews = [16] * 4
                    skews[early] = 0
                    late = rng.choice([l for l in range(4) if l != early])
                    j = 5
                    seq0 = rng.randrange(16)
                    c = (seq0 + j) % 16
                    f = rng.choice([x for x in range(16) if x != c])
                    lengths = WARM + [n] * 8
                    col = 2 + n - dist       # dist words in front of the copy
                    cbf = j - 1
                    if col < 2:
                        continue
                    runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0,
                                     skews=skews, pause=10, extreme=True,
                                     false=[(late, cbf, col, f)],
                                     events=[('rp', j, 0, rng.uniform(-25, 1))],
                                     check_cb=j, tag='early %d late %d f %d' % (early, late, f)))
    return runs


def chain_w1(pause=None, skews=(0, 16, 16, 16), name='W1', base=50000, reps=24):
    runs = []
    seed = base
    lengths = WARM + [40, 40, 1, 40, 40, 40, 20, 30]
    for r in range(-10, 40):
        for rep in range(reps):
            seed += 1
            runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                             skews=list(skews), pause=pause, extreme=rep % 2 == 0,
                             events=[('rp', 6, 0, r)], tag='%s r %d' % (name, r)))
    return runs


def sweep_w1():
    return chain_w1()


def sweep_w2():
    return chain_w1(pause=10, skews=(0, 0, 16, 16), name='W2', base=60000)


def sweep_w3():
    runs = []
    seed = 70000
    lengths = [8] * 40
    for j in (8, 9):
        for offset in range(0, 20, 2):
            for dur in (8, 12, 16, 24, 32, 40):
                for rep in range(6):
                    seed += 1
                    runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                                     skews=[0, 16, 16, 16], extreme=rep % 2 == 0,
                                     events=[('lreset', 0, j, 0, offset, dur)],
                                     tag='W3'))
    return runs


def sweep_w4():
    runs = []
    seed = 80000
    rng = random.Random(9)
    for lane in range(4):
        for k in range(1, 8):
            for rep in range(12):
                seed += 1
                n = rng.choice([8, 12, 20, 30])
                lengths = WARM + [n] * 10
                j = 6
                seq0 = rng.randrange(16)
                c = (seq0 + j) % 16
                skews = rand_skews(rng)
                # reset ends inside codeblock j-1, the false word is its last data column
                runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0,
                                 skews=skews, extreme=rep % 2 == 0,
                                 false=[(lane, j - 1, 2 + n - 1, (c + k) % 16)],
                                 events=[('lreset', lane, j - 1, 0, rng.uniform(0, 6), 8 + rng.randrange(4))],
                                 tag='W4'))
    return runs


def sweep_w5():
    runs = []
    seed = 90000
    rng = random.Random(10)
    for lane in range(4):
        for rep in range(60):
            seed += 1
            n = rng.choice([8, 12, 20, 30, 40])
            lengths = WARM + [n] * 10
            j = 6
            seq0 = rng.randrange(16)
            c = (seq0 + j) % 16
            skews = rand_skews(rng)
            runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0,
                             skews=skews, extreme=rep % 2 == 0,
                             false=[(lane, j - 1, 2 + n - 1, c)],
                             events=[('rp', j - 1, 0, rng.uniform(0, 2 * n))],
                             check_cb=j - 1, tag='W5'))
    return runs


def sweep_w7():
    runs = []
    seed = 100000
    rng = random.Random(11)
    for rep in range(400):
        seed += 1
        n = rng.choice([8, 12, 20, 30, 40])
        lengths = WARM + [n] * 30
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         events=[('stall_once', 6, 0, rng.uniform(0, 40))],
                         tag='W7'))
    return runs


def sweep_w8():
    runs = []
    seed = 110000
    for lane in (1, 2, 3):
        for n in (4, 6, 8, 10, 12, 14, 16, 20, 30):
            for f in range(16):
                for rep in range(2):
                    seed += 1
                    lengths = WARM + [n] * 10
                    j = 6
                    runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                                     skews=[0, 16, 16, 16], extreme=rep % 2 == 0,
                                     badh0=[(lane, j, 'nosync', 20 + seed % 12)],
                                     false=[(0, j, 4, f)] if n >= 3 else [],
                                     check_cb=j, tag='W8'))
    return runs


# ----------------------------------------------------------------------------
# open sweeps on single faults
# ----------------------------------------------------------------------------

def mixed_lengths(rng, count):
    return [rng.choice([rng.randint(1, 8), rng.randint(1, 40), 40]) for _ in range(count)]


def sweep_restart():
    runs = []
    seed = 200000
    rng = random.Random(12)
    for rep in range(3000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 14)
        j = rng.randint(5, 8)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         events=[('rp', j, 0, rng.uniform(-20, 80))], tag='restart'))
    return runs


def sweep_restart_short():
    runs = []
    seed = 210000
    rng = random.Random(13)
    for rep in range(2000):
        seed += 1
        lengths = WARM + [rng.choice([1, 2, 3, 4, 5, 6, 7, 40]) for _ in range(16)]
        j = rng.randint(5, 8)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         events=[('rp', j, 0, rng.uniform(-20, 60))], tag='restart_short'))
    return runs


def sweep_false():
    """Restart, then one data word carrying SYNC on one lane."""
    runs = []
    seed = 300000
    rng = random.Random(14)
    for rep in range(4000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 12)
        j = rng.randint(5, 7)
        cb = rng.randint(j - 1, j + 2)
        n = lengths[cb]
        col = 2 + rng.randrange(n)
        lane = rng.randrange(4)
        count = rng.randrange(16)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         false=[(lane, cb, col, count)],
                         events=[('rp', j, 0, rng.uniform(-30, 60))], tag='false'))
    return runs


def sweep_badh0():
    """One H0 lane word that lacks SYNC or carries another count."""
    runs = []
    seed = 400000
    rng = random.Random(15)
    for rep in range(3000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 12)
        j = rng.randint(5, 7)
        cb = rng.randint(j, j + 3)
        lane = rng.randrange(4)
        how = rng.choice(['nosync', 'seq'])
        arg = rng.randrange(20, 32) if how == 'nosync' else rng.randint(1, 15)
        events = [('rp', j, 0, rng.uniform(-30, 60))] if rep % 3 else []
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         badh0=[(lane, cb, how, arg)], events=events,
                         check_cb=j, tag='badh0 %s %d' % (how, arg)))
    return runs


def sweep_badcrc():
    """A header whose check fails, read aligned."""
    runs = []
    seed = 500000
    rng = random.Random(16)
    for rep in range(2000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 12)
        cb = rng.randint(5, 8)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         badcrc=[cb], check_cb=cb, tag='badcrc'))
    return runs


def sweep_lreset():
    runs = []
    seed = 600000
    rng = random.Random(17)
    for rep in range(3000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 14)
        j = rng.randint(5, 8)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=rand_skews(rng), extreme=rep % 2 == 0,
                         events=[('lreset', rng.randrange(4), j, 0, rng.uniform(-20, 60),
                                  rng.randint(8, 60))], tag='lreset'))
    return runs


SWEEPS = {
    'fault1_check_fine': sweep_fault1_check_fine,
    'fault1_check_jump': sweep_fault1_check_jump,
    'depth': sweep_depth,
    'W1': sweep_w1,
    'W2': sweep_w2,
    'W3': sweep_w3,
    'W4': sweep_w4,
    'W5': sweep_w5,
    'W7': sweep_w7,
    'W8': sweep_w8,
    'restart': sweep_restart,
    'restart_short': sweep_restart_short,
    'false': sweep_false,
    'badh0': sweep_badh0,
    'badcrc': sweep_badcrc,
    'lreset': sweep_lreset,
}


def sweep_w1_long():
    runs = []
    seed = 55000
    for dlen in (40, 44, 48, 56, 64, 100, 256):
        lengths = WARM + [40, 40, 1, dlen, 40, 40, 20, 30]
        for r in range(10, 36):
            for rep in range(8):
                seed += 1
                runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                                 skews=[0, 16, 16, 16], extreme=rep % 2 == 0,
                                 events=[('rp', 6, 0, r)], tag='W1 D %d r %d' % (dlen, r)))
    return runs


SWEEPS['W1_long'] = sweep_w1_long


def sweep_badseq_next():
    """After a restart, one H0 lane word carries the next codeblock's count."""
    runs = []
    seed = 700000
    rng = random.Random(18)
    for lane in range(4):
        for rep in range(400):
            seed += 1
            lengths = WARM + mixed_lengths(rng, 12)
            j = 6
            cb = j + rng.randint(0, 1)
            runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                             skews=rand_skews(rng), extreme=rep % 2 == 0,
                             badh0=[(lane, cb, 'seq', 1)],
                             events=[('rp', j, 0, rng.uniform(-30, 10))],
                             check_cb=j, tag='badseq_next'))
    return runs


SWEEPS['badseq_next'] = sweep_badseq_next


def sweep_parked():
    """Restart after two short codeblocks that the early lanes flush, then a long one."""
    runs = []
    seed = 800000
    for late in range(4):
        for short in ((1, 1), (1, 2), (2, 2), (4, 4), (3, 5)):
            for r in range(0, 30, 2):
                for rep in range(4):
                    seed += 1
                    skews = [0, 0, 0, 0]
                    skews[late] = 16 - rep % 2
                    lengths = WARM + [40, short[0], short[1], 40, 40, 20, 30]
                    runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seed % 16,
                                     skews=skews, extreme=rep < 2,
                                     events=[('rp', 6, 0, r)],
                                     tag='late %d short %s r %d' % (late, short, r)))
    return runs


SWEEPS['parked'] = sweep_parked


def sweep_false_head():
    """A late lane holds a header that the early lane flushed; a data word
    carrying SYNC lies behind it on that late lane."""
    runs = []
    seed = 900000
    rng = random.Random(19)
    for late in range(4):
        for n in (8, 12, 20, 30, 40):
            for rep in range(40):
                seed += 1
                early = rng.choice([l for l in range(4) if l != late])
                skews = [rng.randint(10, 16) for _ in range(4)]
                skews[early] = 0
                j = 6
                seq0 = rng.randrange(16)
                c = (seq0 + j) % 16
                lengths = WARM + [n] * 10
                col = 2 + rng.randrange(n)
                count = (c + rng.randint(2, 7)) % 16
                runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0,
                                 skews=skews, extreme=rep % 2 == 0,
                                 false=[(late, j, col, count)],
                                 events=[('rp', j, 0, rng.uniform(2, 12))],
                                 tag='false_head late %d n %d' % (late, n)))
    return runs


SWEEPS['false_head'] = sweep_false_head


def sweep_depth_exact():
    """Conflict hold on the latest lane, slowest late clocks, read pause 10."""
    runs = []
    seed = 950000
    rng = random.Random(20)
    for rep in range(2000):
        seed += 1
        late = 3
        dist = rng.randint(2, 15)
        n = 40
        j = 5
        seq0 = rng.randrange(16)
        c = (seq0 + j) % 16
        f = rng.choice([x for x in range(16) if x != c])
        runs.append(dict(kind='gen', seed=seed, lengths=WARM + [n] * 6, seq0=seq0,
                         skews=[0, 16, 16, 16], pause=10, clocks=dict(
                             ppm=[100, -100, -100, -100],
                             phases=[rng.random() for _ in range(4)],
                             xd=[rng.uniform(0, 1.44), 1.44, 1.44, 1.44],
                             xr=[0.9, 0.9, 0.9, 0.9], slot_phase=rng.randrange(4)),
                         false=[(late, j - 1, 2 + n - dist, f)],
                         events=[('rp', j, 0, rng.uniform(-20, 0))],
                         check_cb=j, tag='depth_exact dist %d' % dist))
    return runs


SWEEPS['depth_exact'] = sweep_depth_exact


def b5_traffic(rng, n, count=14):
    seq0 = rng.randrange(16)
    lengths = [12, 20, 9] + [n] * count
    slots = [None] * len(lengths)
    cbis = [None] * len(lengths)
    for j in range(3, len(lengths)):
        slots[j] = 0xB5
        cbis[j] = 0xE0 + (seq0 + j + 1) % 16
    return lengths, seq0, slots, cbis


def sweep_fault2_restart():
    runs = []
    seed = 960000
    rng = random.Random(21)
    for rep in range(1500):
        seed += 1
        n = rng.choice([1, 2, 3, 5, 7, 8, 10, 14, 20, 40])
        lengths, seq0, slots, cbis = b5_traffic(rng, n)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0, slots=slots,
                         cbis=cbis, skews=rand_skews(rng), extreme=rep % 2 == 0,
                         events=[('rp', 5, 0, rng.uniform(-20, 40))], tag='fault2_restart'))
    return runs


def sweep_fault2_reset():
    runs = []
    seed = 970000
    rng = random.Random(22)
    for rep in range(1500):
        seed += 1
        n = rng.choice([1, 2, 3, 5, 7, 8, 10, 14, 20, 40])
        lengths, seq0, slots, cbis = b5_traffic(rng, n)
        lane = 0 if rep % 2 == 0 else rng.randrange(4)
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0, slots=slots,
                         cbis=cbis, skews=rand_skews(rng), extreme=rep % 4 < 2,
                         events=[('lreset', lane, 5, 0, rng.uniform(-20, 40),
                                  rng.randint(8, 40))], tag='fault2_reset lane %d' % lane))
    return runs


SWEEPS['fault2_restart'] = sweep_fault2_restart
SWEEPS['fault2_reset'] = sweep_fault2_reset
