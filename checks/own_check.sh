#!/bin/bash
# Own check runner
# Runs one of the project's own checks and fails on its failure unless signoff/pending lists its key.
# A check that says it measured nothing ("not measured" in its FAIL line) fails even when its key is listed, since the
# listed miss is a measured figure and a check that could not run proves nothing.
set -uo pipefail
key=${1:?usage: own_check.sh KEY COMMAND...}
shift
pending=${PENDING:-signoff/pending}

echo "[own_check] $key: $*"
# OWN_CHECK_RESULTS, when set, names a file that gets one line a check: key and PASS, OPEN or FAIL
note() { [ -z "${OWN_CHECK_RESULTS:-}" ] || echo "$key $1" >> "$OWN_CHECK_RESULTS"; }
output=$(mktemp)
trap 'rm -f "$output"' EXIT
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
    echo "[own_check] $key PASS"
    note PASS
    exit 0
fi
if grep -qE "^FAIL: .*not measured" "$output"; then
    echo "[own_check] $key FAIL (exit $status): not measured, which signoff/pending cannot excuse"
    note FAIL
    exit 1
fi
if [ -f "$pending" ] && grep -qE "^$key[[:space:]]" "$pending"; then
    echo "[own_check] $key OPEN: failed, and listed in $pending"
    note OPEN
    exit 0
fi
echo "[own_check] $key FAIL (exit $status), not listed in $pending"
note FAIL
exit 1
