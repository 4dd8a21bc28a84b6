# ----------------------------------------------------------------------------
# sweeps_new.py : sweeps of the full and same-count rules
# ----------------------------------------------------------------------------

import random

from sweeps_more import WARM, mixed_lengths, rand_skews


def sweep_same_count():
    """A data word carrying SYNC and its own header's count, behind that
    header on one lane, met by a search after a restart, a bad header or a
    lane reset."""
    runs = []
    seed = 1000000
    rng = random.Random(31)
    for rep in range(3000):
        seed += 1
        lengths = WARM + mixed_lengths(rng, 12)
        seq0 = rng.randrange(16)
        j = rng.randint(5, 7)
        how = ('rp', 'badcrc', 'lreset')[rep % 3]
        cb = rng.randint(j, j + 2)
        n = lengths[cb]
        col = 2 + rng.randrange(min(n, 20))
        lane = rng.randrange(4)
        p = dict(kind='gen', seed=seed, lengths=lengths, seq0=seq0,
                 skews=rand_skews(rng), extreme=rep % 2 == 0,
                 false=[(lane, cb, col, (seq0 + cb) % 16)],
                 tag='same_count %s cb %d col %d' % (how, cb, col), false_cb=cb)
        if how == 'rp':
            p['events'] = [('rp', j, 0, rng.uniform(-30, 40))]
        elif how == 'badcrc':
            p['badcrc'] = [j - 1]
            p['check_cb'] = j - 1
        else:
            p['events'] = [('lreset', rng.randrange(4), j, 0, rng.uniform(-30, 20),
                            rng.randint(8, 40))]
        runs.append(p)
    return runs


def sweep_full_badcopy():
    """One bad H0 copy on the earliest lane, met in search after a restart."""
    runs = []
    seed = 1100000
    rng = random.Random(32)
    for n in range(4, 41, 2):
        for rep in range(40):
            seed += 1
            early = rng.randrange(4)
            skews = [rng.randint(10, 16) for _ in range(4)]
            skews[early] = 0
            j = 6
            how = rng.choice(['nosync', 'seq'])
            arg = rng.randrange(20, 32) if how == 'nosync' else rng.randint(1, 15)
            runs.append(dict(kind='gen', seed=seed, lengths=WARM + [n] * 10,
                             seq0=rng.randrange(16), skews=skews, extreme=rep % 2 == 0,
                             pause=rng.choice([0, 10, None]),
                             badh0=[(early, j, how, arg)],
                             events=[('rp', j - 1, 0, rng.uniform(-10, 2 * n))],
                             check_cb=j - 1, tag='full_badcopy n %d %s' % (n, how)))
    return runs


def sweep_full_badcopy_late():
    """One bad H0 copy on a late lane, met in search after a restart."""
    runs = []
    seed = 1150000
    rng = random.Random(35)
    for n in range(4, 41, 2):
        for rep in range(40):
            seed += 1
            early = rng.randrange(4)
            skews = [rng.randint(10, 16) for _ in range(4)]
            skews[early] = 0
            bad = rng.choice([l for l in range(4) if l != early])
            j = 6
            how = rng.choice(['nosync', 'seq'])
            arg = rng.randrange(20, 32) if how == 'nosync' else rng.randint(1, 15)
            runs.append(dict(kind='gen', seed=seed, lengths=WARM + [n] * 10,
                             seq0=rng.randrange(16), skews=skews, extreme=rep % 2 == 0,
                             pause=rng.choice([0, 10, None]),
                             badh0=[(bad, j, how, arg)],
                             events=[('rp', j - 1, 0, rng.uniform(-10, 2 * n))],
                             check_cb=j - 1, tag='full_badcopy_late n %d %s' % (n, how)))
    return runs


def sweep_full_conflict():
    """A data word carrying SYNC in front of its lane's copy, any lane,
    slowest clocks on the late lanes and a read pause of 10."""
    runs = []
    seed = 1200000
    rng = random.Random(33)
    for rep in range(2000):
        seed += 1
        lane = rng.randrange(4)
        early = rng.choice([l for l in range(4) if l != lane]) if rep % 2 else lane
        skews = [16] * 4
        skews[early] = 0
        n = rng.choice([20, 30, 40])
        j = 5
        seq0 = rng.randrange(16)
        c = (seq0 + j) % 16
        dist = rng.randint(1, 18)
        f = rng.choice([x for x in range(16) if x != c])
        ppm = [-100] * 4
        ppm[early] = 100
        runs.append(dict(kind='gen', seed=seed, lengths=WARM + [n] * 6, seq0=seq0,
                         skews=skews, pause=10, clocks=dict(
                             ppm=ppm, phases=[rng.random() for _ in range(4)],
                             xd=[rng.uniform(0, 1.44) if l == early else 1.44 for l in range(4)],
                             xr=[0.9] * 4, slot_phase=rng.randrange(4)),
                         false=[(lane, j - 1, 2 + n - dist, f)],
                         events=[('rp', j, 0, rng.uniform(-25, 1))],
                         check_cb=j, tag='full_conflict dist %d' % dist))
    return runs


def sweep_six():
    """Restart over short codeblocks at the idle rule's minimum, one data
    word carrying SYNC between the flushed header and the start on the early
    lane."""
    runs = []
    seed = 1300000
    rng = random.Random(34)
    for rep in range(2000):
        seed += 1
        lengths = WARM + [40] + [rng.randint(1, 8) for _ in range(8)] + [40, 20, 30]
        early = rng.randrange(4)
        skews = [16] * 4
        skews[early] = 0
        cb = rng.randint(5, 8)
        n = lengths[cb]
        false = []
        if rep % 2:
            false = [(early, cb, 2 + rng.randrange(n), rng.randrange(16))]
        runs.append(dict(kind='gen', seed=seed, lengths=lengths, seq0=rng.randrange(16),
                         skews=skews, extreme=rep % 4 < 2, false=false,
                         events=[('rp', 6, 0, rng.uniform(-10, 40))],
                         tag='six %s' % ('false' if false else 'plain')))
    return runs


SWEEPS = {
    'same_count': sweep_same_count,
    'full_badcopy': sweep_full_badcopy,
    'full_badcopy_late': sweep_full_badcopy_late,
    'full_conflict': sweep_full_conflict,
    'six': sweep_six,
}
