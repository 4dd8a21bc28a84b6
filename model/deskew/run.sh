#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : every deskew sweep, then the sorted failures
# ----------------------------------------------------------------------------
set -e

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model/deskew}
mkdir -p "$out"
out=$(cd "$out" && pwd)

WORKERS=${WORKERS:-4}
PYTHONDONTWRITEBYTECODE=1
export WORKERS PYTHONDONTWRITEBYTECODE

# sweeps
names=$(python3 "$here/sweeps.py" list)
python3 "$here/sweeps.py" --out="$out" $names > "$out/sweeps.log"

# failing runs sorted by listed case and class
python3 "$here/sort_fails.py" --out="$out" $names > "$out/sorted.log"
grep -v '^ *[0-9]' "$out/sorted.log" || :
