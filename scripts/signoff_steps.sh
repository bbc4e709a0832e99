#!/usr/bin/env bash
# Whole sign-off: the block to GDS and hand-off views, the sign-off command, then the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step to its end and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# The sign-off verdict: PASS signs off; OPEN means that every miss is in signoff/pending. The run
# writes its figures to runs/signoff.csv, which sign-off's record check compares later runs with;
# commit the file after a run that moved them.
signoff_whole() {
    local log=build/signoff_whole.log
    signoff run signoff/alphorn_mrg.toml -j "${SIGNOFF_CORES:-4}" --record 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS'
}

step layout make flow-final
step handoff make handoff
step signoff signoff_whole
step floorplan-checks make checks
step sensor-ir make sensor-ir
step clock-insertion make clock-insertion-routed
step scan-shift make scan-shift
step xprop make xprop

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
