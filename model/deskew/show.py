# ----------------------------------------------------------------------------
# show.py : trace of one run of a sweep
# ----------------------------------------------------------------------------

import sys

from cases import run
from sweeps import all_sweeps

if len(sys.argv) < 3:
    sys.exit('usage: python3 show.py SWEEP SEED [LINES]')
name, seed = sys.argv[1], int(sys.argv[2])
limit = int(sys.argv[3]) if len(sys.argv) > 3 else 60

p = [r for r in all_sweeps()[name]() if r['seed'] == seed][0]
p['trace'] = True
o = run(p)
print({k: v for k, v in p.items() if k not in ('trace',)})
print('lost', o['lost'], 'overflow', o['overflow'], 'pulses', o['pulses'], 'max fill', o['max_fill'])

# start a few lines before the first event
start = 0
for i, line in enumerate(o['log']):
    if 'cfg_enable' in line or 'reset' in line or 'hdr_parse' in line or 'check fails' in line:
        start = max(0, i - 2)
        break
for line in o['log'][start:start + limit]:
    print(line)
