#!/usr/bin/env bash
# Run a check on its failing case
#
# bash scripts/expect_failure.sh LOG PATTERN COMMAND..
#
# Passes only when the command fails and its output holds a line that matches PATTERN, so that a
# check that stops for another reason does not count as having caught the fault.
set -uo pipefail

log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"

echo "expect_failure: $* (log in $log)"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
    echo "expect_failure: FAIL, the check passed on its failing case"
    exit 1
fi
match=$(grep -E -m 1 -- "$pattern" "$log")
if [ -z "$match" ]; then
    echo "expect_failure: FAIL, exit $status without a line that matches '$pattern'"
    exit 1
fi
echo "expect_failure: PASS, exit $status with: $match"
