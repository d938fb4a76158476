#!/bin/bash
# Placed slack gate
# Fails on a negative setup or hold slack in the placement log unless signoff/pending lists the slack check.
set -euo pipefail
log=${1:?usage: placed_slack.sh PLACE_LOG [PENDING]}
pending=${2:-signoff/pending}

echo "[placed_slack] reading $log"
lines=$(grep -E '^\[place\] .*worst (setup )?slack' "$log" || true)
if [ -z "$lines" ]; then
    echo "[placed_slack] FAIL: no slack lines in $log"
    exit 1
fi

negative=0
while read -r line; do
    for value in $(echo "$line" | grep -oE 'slack -?[0-9]+\.[0-9]+' | awk '{print $2}'); do
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            echo "[placed_slack] negative: $line"
            negative=1
        fi
    done
done <<< "$lines"

count=$(echo "$lines" | grep -oE 'slack -?[0-9]+\.[0-9]+' | wc -l)
if [ "$count" -lt 4 ]; then
    echo "[placed_slack] FAIL: only $count slack figures found, expected setup and hold of both clocks"
    exit 1
fi

if [ "$negative" = 1 ]; then
    if [ -f "$pending" ] && grep -qE '^niltava_demod:slack' "$pending"; then
        echo "[placed_slack] PASS: negative slack is listed in $pending"
        exit 0
    fi
    echo "[placed_slack] FAIL: negative slack not listed in $pending"
    exit 1
fi
echo "[placed_slack] PASS: $count slack figures, none negative"
