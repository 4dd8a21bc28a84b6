# ----------------------------------------------------------------------------
# sweeps.py : parameter sweeps over the deskew model
# ----------------------------------------------------------------------------

import json
import os
import random
import sys
from multiprocessing import Pool

from cases import run


def sweep_fault1():
    runs = []
    seed = 0
    for lane in range(4):
        for n in range(6, 15):
            for restart in range(12, 20):
                for rep in range(6):
                    seed += 1
                    runs.append(dict(kind='fault1', seed=seed, n=n, lane=lane,
                                     bit=20 + seed % 12, restart=restart,
                                     skews=[0, 5, 10, 3], extreme=rep % 2 == 0,
                                     pause=(0, 10, None)[rep % 3] if rep % 3 < 2 else None))
    return runs


def sweep_fault1_check():
    runs = []
    seed = 10000
    rng = random.Random(5)
    for lane in range(4):
        for delta in (8, 9):
            for n in (4, 6, 8, 10, 14, 20, 30, 40):
                for rep in range(12):
                    seed += 1
                    skews = [rng.randint(0, 16) for _ in range(4)]
                    skews[rng.randrange(4)] = 0
                    if rep < 4:
                        skews = [[0, 5, 10, 3], [0, 16, 16, 16], [16, 0, 0, 0], [0, 0, 16, 16]][rep]
                    runs.append(dict(kind='fault1_check', seed=seed, n=n, lane=lane,
                                     delta=delta, skews=skews, extreme=rep % 2 == 0))
    return runs


def sweep_fault2():
    runs = []
    seed = 20000
    rng = random.Random(6)
    for lane in range(4):
        for n in (1, 2, 3, 5, 7, 8, 10, 14, 20):
            for rep in range(14):
                seed += 1
                skews = [rng.randint(0, 16) for _ in range(4)]
                skews[rng.randrange(4)] = 0
                if rep < 4:
                    skews = [[0, 5, 10, 3], [0, 16, 16, 16], [16, 0, 0, 0], [0, 0, 16, 16]][rep]
                runs.append(dict(kind='fault2', seed=seed, n=n, lane=lane,
                                 bit=rng.choice(range(20, 32)), bad_cb=rng.randint(4, 8),
                                 seqbad=rep % 3 == 2, skews=skews, extreme=rep % 2 == 0))
    return runs


SWEEPS = {
    'fault1': sweep_fault1,
    'fault1_check': sweep_fault1_check,
    'fault2': sweep_fault2,
}


def summarize(name, results):
    fails = [r for r in results if r['fail']]
    over = [r for r in results if r['overflow']]
    print('%-18s %5d runs, %5d fail (%d with overflow), max fill %d, '
          'H0 dropped by full %d, by same count %d' % (
              name, len(results), len(fails), len(over), max(r['max_fill'] for r in results),
              sum(1 for r in results if r['h0_full']),
              sum(1 for r in results if r['h0_same_count'])))
    return fails


def output_folder():
    here = os.path.dirname(os.path.abspath(__file__))
    return os.path.join(here, '..', '..', 'build', 'model', 'deskew')


def options(args):
    """Split --fixes=A,B and --out=FOLDER from the sweep names."""
    fixes = ()
    out = output_folder()
    names = []
    for arg in args:
        if arg.startswith('--fixes='):
            fixes = tuple(arg.split('=', 1)[1].split(','))
        elif arg.startswith('--out='):
            out = arg.split('=', 1)[1]
        else:
            names.append(arg)
    return fixes, out, names


def all_sweeps():
    import sweeps_more
    import sweeps_new
    table = dict(SWEEPS)
    table.update(sweeps_more.SWEEPS)
    table.update(sweeps_new.SWEEPS)
    return table


def main(args):
    fixes, out, names = options(args)
    suffix = '_' + '_'.join(fixes) if fixes else ''
    table = all_sweeps()
    if names == ['list']:
        print(' '.join(sorted(table)))
        return
    os.makedirs(out, exist_ok=True)
    with Pool(int(os.environ.get('WORKERS', '4'))) as pool:
        for name in names:
            runs = table[name]()
            for r in runs:
                r['fixes'] = fixes
            results = pool.map(run, runs, chunksize=8)
            fails = summarize(name + suffix, results)
            with open(os.path.join(out, 'out_%s%s.json' % (name, suffix)), 'w') as f:
                json.dump(results, f, default=str)
            for r in fails[:5]:
                print('   ', {k: v for k, v in r.items() if k not in ('log',)})


if __name__ == '__main__':
    main(sys.argv[1:])
