#!/usr/bin/env bash
# CI steps: each runs to the end, and a summary line counts passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()
misses=()

# Run one step and record its outcome
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    elif grep -Eq "^ci:$name[[:space:]]" signoff/pending 2>/dev/null; then
        listed=$((listed + 1))
        misses+=("$name")
        echo "=== $name failed in $((SECONDS - start)) s, a miss listed in signoff/pending:"
        grep -E "^ci:$name[[:space:]]" signoff/pending
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Sign-off verdicts that CI accepts: PASS, OPEN (only listed items fail) and PARTIAL
signoff_step() {
    local log=build/ci_$1.log
    shift
    signoff run signoff/alphorn_mrg.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step function signoff_step function --only lock,design,bench,coverage,mutants
step flow make flow-route
step flow-gate bash scripts/flow_gate.sh
step early signoff_step early --early build/flow/3_place.def
step floorplan-checks make checks
step equivalence make equivalence
step xprop make xprop
step clock-insertion make clock-insertion
step scan-shift make scan-shift

echo "CI misses listed in signoff/pending: ${misses[*]:-none}"
echo "CI failures: ${failures[*]:-none}"
echo "$listed steps failed as listed in signoff/pending, counted apart"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
