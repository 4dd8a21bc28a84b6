# ----------------------------------------------------------------------------
# sort_fails.py : failing runs by kind and listed case
# ----------------------------------------------------------------------------

import collections
import json
import os
import re
import sys
from multiprocessing import Pool

from cases import build
from sweeps import all_sweeps, options

table = all_sweeps()

META = re.compile(r'\((\d+), (\d+)\)')


def simulate(p):
    q = dict(p)
    q['trace'] = True
    q['fixes'] = ()
    model, exempt, check_from = build(q)
    model.run()
    return model, model.result(exempt=exempt, check_from=check_from)


def kinds_of(res):
    kinds = []
    if res['lost']:
        kinds.append('loss')
    if res['dup']:
        kinds.append('duplicate')
    if res['corrupt']:
        kinds.append('corrupt')
    if res['overflow']:
        kinds.append('overflow')
    return kinds


def cause_of(model, res):
    first = min(res['lost']) if res['lost'] else None
    for line in model.log:
        if 'overflows, word' in line:
            return 'overflow'
        if 'all four hold' in line:
            cbs = set(m[0] for m in META.findall(line))
            cols = set(m[1] for m in META.findall(line))
            if len(cbs) > 1 or cols != {'0'}:
                return 'aligned on mixed copies or a false word'
        if first is not None and ' drops ' in line:
            m = re.search(r'lane (\d) drops (\d+) at \((\d+), (\d+)\) \(([^)]*)\)', line)
            if m and int(m.group(3)) == first and m.group(4) == '0':
                rule = m.group(5).split(' by ')[0]
                hm = re.search(r'takes (\d+)', line)
                if rule == 'out of order' and hm and int(hm.group(1)) == int(m.group(2)):
                    rule = 'same count'
                return 'real H0 dropped (%s)' % rule
    return 'other'


def listed(p, model, cause):
    out = []
    seq0 = p.get('seq0', 0)
    lengths = p.get('lengths')
    resets = [ev[1] for ev in p.get('events', ()) if ev[0] == 'lreset']
    falses = p.get('false', ())
    if len(falses) >= 2:
        out.append('two_words')
    for (lane, cb, col, count) in falses:
        n = lengths[cb]
        own = (seq0 + cb) % 16
        dist = n + 2 - col
        if count == (own + 1) % 16 and dist <= 16:
            out.append('next_count')
        if count == own and col - 1 <= 24 and cause == 'real H0 dropped (same count)':
            out.append('front_count')
        if lane in resets or model.lanes[lane].lost:
            out.append('after_loss')
        if (lane, (cb, col)) in model.popped:
            out.append('flushed_word')
        if lane == 0 and col == n + 1:
            out.append('before_h0')
    if 0 in resets and p.get('slots') and any(
            re.search(r'lane 0 holds \d+ at \(\d+, 1\)', line) for line in model.log):
        out.append('h1_after_loss')
    for (lane, cb, how, arg) in p.get('badh0', ()):
        if lane == 0 and how == 'nosync' and p.get('slots') and p['slots'][cb] == 0xB5:
            out.append('h0_slot_b5')
    if cause == 'real H0 dropped (full)':
        restart = any(ev[0] == 'rp' for ev in p.get('events', ()))
        skews = p.get('skews')
        late_bad = any(skews[lane] > min(skews) for (lane, cb, how, arg) in p.get('badh0', ()))
        if (restart and not falses and not p.get('badh0')) or late_bad or \
                (p.get('badh0') and falses):
            out.append('stale_hold')
    return sorted(set(out))


CLASSES = {
    'X1': 'bad H0 copy with the next count on a late lane, that count '
          'already held elsewhere: group aligns one codeblock off',
    'X2': 'bad H0 copy with the next count held 34 cycles: stale notes it '
          'and drops the real next header',
    'X3': 'bad H0 copy on the earliest lane: its next header waits with the '
          'skew behind it until full or overflow',
    'X4': 'bad H0 copy with the previous count on the earliest lane: same '
          'count drops the real header in front',
    'X5': 'word with the next count more than 16 words in front of that '
          'header, noted by the stale rule',
    'X6': 'word on a late lane in front of its copy of a flushed header, '
          'probe head parked there',
    'X7': 'word first after the start on the earliest lane, count not later '
          'than the flushed one: head parks, full drops headers behind it',
    'X8': 'word first after the start on the earliest lane, count of a '
          'header it flushed: group aligns on it',
    'X9': 'word with the previous count behind a real header, held by a '
          'late lane: out of order drops the real header',
    'w7': 'overflow forced by the blocked op port',
}


def parked_at_flushed(p):
    model, exempt, check_from = build(dict(p, fixes=()))
    lane, cb, col, count = p['false'][0]
    ln = model.lanes[lane]
    for t in range(model.tmax):
        model.step(t)
        if model.mode == 'search' and ln.cand is not None and ln.probing and \
                ln.meta[ln.base] == (cb, col) and ln.base < ln.head < ln.wr_seen and \
                ln.capable(ln.head):
            meta = ln.meta[ln.head]
            if meta[1] == 0 and any((m, meta) in model.popped for m in range(4) if m != lane):
                return True
    return False


def first_after_start(model):
    popped, first = None, {}
    for line in model.log:
        if 'search starts' in line and popped is None:
            popped = [[int(x) for x in re.findall(r'\d+', part)]
                      for part in re.findall(r'\[([\d, ]*)\]', line.split('popped')[1].split('lost')[0])]
            continue
        m = re.search(r'lane (\d) holds (\d+) at \((\d+), (\d+)\)', line)
        if popped is not None and m and int(m.group(1)) not in first:
            first[int(m.group(1))] = (int(m.group(3)), int(m.group(4)))
    return popped or [[]] * 4, first


def unlisted_class(p, model, cause):
    if any(ev[0] == 'stall_once' for ev in p.get('events', ())):
        return 'w7'
    skews = p['skews']
    seq0 = p.get('seq0', 0)
    for (lane, cb, how, arg) in p.get('badh0', ()):
        early = skews[lane] == min(skews)
        if how == 'seq' and arg == 15 and cause == 'real H0 dropped (same count)':
            return 'X4'
        if early:
            return 'X3'
        if how == 'seq' and arg == 1:
            return 'X2' if 'stale' in cause else 'X1'
    for (lane, cb, col, count) in p.get('false', ()):
        n = p['lengths'][cb]
        own = (seq0 + cb) % 16
        popped, first = first_after_start(model)
        if count == (own + 1) % 16 and n + 2 - col > 16:
            return 'X5'
        if first.get(lane) == (cb, col) and skews[lane] == min(skews):
            return 'X8' if count in popped[lane] else 'X7'
        if count == (own - 1) % 16 and 'out of order' in cause:
            return 'X9'
        if parked_at_flushed(p):
            return 'X6'
    return 'other'


def one(p):
    model, res = simulate(p)
    kinds = kinds_of(res)
    cause = cause_of(model, res)
    tags = listed(p, model, cause)
    alone = None
    if p.get('false'):
        q = dict(p)
        q.pop('false')
        m2, r2 = simulate(q)
        alone = r2['fail']
        if alone:
            tags = listed(q, m2, cause_of(m2, r2)) or tags
    klass = None if tags else unlisted_class(p, model, cause)
    return dict(seed=p['seed'], kinds=kinds, cause=cause, tags=tags, klass=klass,
                fails_without_word=alone, lost=res['lost'])


def main(args):
    _, out_folder, names = options(args)
    for name in names:
        with open(os.path.join(out_folder, 'out_%s.json' % name)) as f:
            results = json.load(f)
        failing = set(r['seed'] for r in results if r['fail'])
        runs = [p for p in table[name]() if p['seed'] in failing]
        with Pool(int(os.environ.get('WORKERS', '4'))) as pool:
            out = pool.map(one, runs, chunksize=4)
        with open(os.path.join(out_folder, 'sorted_%s.json' % name), 'w') as f:
            json.dump(out, f)

        # summary line
        kinds = collections.Counter(k for o in out for k in o['kinds'])
        nlisted = sum(1 for o in out if o['tags'])
        cases = collections.Counter(','.join(o['tags']) for o in out if o['tags'])
        print('%-18s %4d of %5d fail  %s  listed %d (%s) unlisted %d' % (
            name, len(out), len(results),
            ' '.join('%s %d' % kv for kv in sorted(kinds.items())), nlisted,
            ' '.join('%s %d' % kv for kv in sorted(cases.items())), len(out) - nlisted))

        # unlisted classes
        classes = collections.Counter(o['klass'] for o in out if o['klass'])
        for key, n in sorted(classes.items()):
            example = next(o for o in out if o['klass'] == key)
            print('    class %-5s %4d  e.g. %d  %s' % (
                key, n, example['seed'], CLASSES.get(key, '')))

        # groups by listed case and cause
        def group(o):
            return (','.join(o['tags']) or 'unlisted', o['cause'],
                    'without word fails' if o['fails_without_word'] else '')
        groups = collections.Counter(group(o) for o in out)
        for key, n in groups.most_common():
            example = next(o['seed'] for o in out if group(o) == key)
            print('    %4d  %-26s %-42s %s  e.g. %d' % ((n,) + key + (example,)))


if __name__ == '__main__':
    main(sys.argv[1:])
