#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : every check that runs on a landing
# ----------------------------------------------------------------------------
# Each step runs even when an earlier one failed, so that one landing shows
# every failure. The last line counts the steps.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-28s PASS  %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-28s FAIL  %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# specification and model
step documents      make documents
step model          make model-test

# function at each level
step function-comb_top  make function-comb_top
step function-comb_rp   make function-comb_rp

# layout at full size, as far as each level goes
step flow-comb_rp       make flow-comb_rp
step flow-comb_top      make flow-comb_top
step floorplan-comb_rp  make check-floorplan-comb_rp
step route-comb_rp      make check-route-comb_rp
step floorplan-comb_top make check-floorplan-comb_top
step route-comb_top     make check-route-comb_top
step early-comb_rp      make early-comb_rp
step early-comb_top     make early-comb_top
step equiv-comb_rp      make equiv-comb_rp
step equiv-comb_top     make equiv-comb_top

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
