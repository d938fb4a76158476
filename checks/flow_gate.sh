#!/bin/bash
# Flow stage gate
# Fails on negative setup or hold slack, or on router markers, in a stage log unless signoff/pending lists them.
set -euo pipefail
log=${1:?usage: flow_gate.sh STAGE_LOG [PENDING]}
pending=${2:-signoff/pending}

echo "[flow_gate] reading $log"
[ -f "$log" ] || { echo "[flow_gate] FAIL: no log $log"; exit 1; }
listed() {
    [ -f "$pending" ] && grep -qE "^niltava_demod:$1" "$pending"
}

# Slack of both clocks, setup and hold, as the stage ends
# A stage may report an estimate first (routing does at global route); the last line of each clock is its result.
all=$(grep -E '^\[[a-z_]+\] .*worst setup slack .* worst hold slack' "$log" || true)
lines=$(for clock in clk_core clk_pkt; do echo "$all" | grep -E " $clock: " | tail -1; done | grep . || true)
count=$(echo -n "$lines" | grep -c . || true)
if [ "$count" -lt 2 ]; then
    echo "[flow_gate] FAIL: $count per-clock slack lines in $log, expected both clocks"
    exit 1
fi
failed=0
while read -r line; do
    for value in $(echo "$line" | grep -oE 'slack -?[0-9]+\.[0-9]+' | awk '{print $2}'); do
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            echo "[flow_gate] negative: $line"
            if listed slack; then
                echo "[flow_gate] listed in $pending"
            else
                failed=1
            fi
        fi
    done
done <<< "$lines"

# Router markers, where the stage routes
markers=$(grep -oE 'router markers after fill: [0-9]+' "$log" | awk '{print $NF}' | tail -1 || true)
if grep -q "detailed route" "$log" && [ -z "$markers" ]; then
    echo "[flow_gate] FAIL: the stage routed but its log has no marker count"
    exit 1
fi
if [ -n "$markers" ] && [ "$markers" -gt 0 ]; then
    echo "[flow_gate] $markers router markers"
    if listed routing; then
        echo "[flow_gate] listed in $pending"
    else
        failed=1
    fi
fi

if [ "$failed" = 1 ]; then
    echo "[flow_gate] FAIL: negative slack or router markers not listed in $pending"
    exit 1
fi
echo "[flow_gate] PASS: $count slack lines${markers:+, $markers router markers}"
