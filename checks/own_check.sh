#!/bin/bash
# Own check runner
# Runs one of the project's own checks and fails on its failure unless signoff/pending lists its key.
set -uo pipefail
key=${1:?usage: own_check.sh KEY COMMAND...}
shift
pending=${PENDING:-signoff/pending}

echo "[own_check] $key: $*"
"$@"
status=$?
if [ "$status" -eq 0 ]; then
    echo "[own_check] $key PASS"
    exit 0
fi
if [ -f "$pending" ] && grep -qE "^$key[[:space:]]" "$pending"; then
    echo "[own_check] $key OPEN: failed, and listed in $pending"
    exit 0
fi
echo "[own_check] $key FAIL (exit $status), not listed in $pending"
exit 1
