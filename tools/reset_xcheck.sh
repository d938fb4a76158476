#!/bin/bash
# Four-state reset simulation
set -uo pipefail

say() { echo "[reset-xcheck] $*"; }
fail() { say "FAIL: $*"; exit 1; }

[ $# -ge 2 ] || fail "usage: tools/reset_xcheck.sh NAME LOG_DIR [NETLIST]"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
name=$1
log_dir=$2
netlist=${3:-}
threads=${CHECK_THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$log_dir/$name.log

# Pick the design files
mkdir -p "$log_dir"
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    design=("$netlist")
    expected_gates=$(grep -c -E "^\s*sky130_fd_sc_hd__sdlclkp_[0-9]+\s" "$netlist")
    say "netlist $netlist with $expected_gates clock gates, log in $log"
else
    [ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
    design=(-Irtl $RTL_FILES)
    expected_gates=""
    say "RTL, $(echo $RTL_FILES | wc -w) files, log in $log"
fi
models=(sim/sky130_sram_2kbyte_1rw1r_32x512_8.v sim/sky130_sram_1kbyte_1rw1r_8x1024_8.v
        sim/sky130_sram_1kbyte_1rw1r_32x256_8.v "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")
for file in "${models[@]}" checks/reset_xcheck_tb.sv; do
    [ -f "$file" ] || fail "no file $file"
done

# Simulate from an unknown state, with the kit's cells as plain logic
poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads "$threads" --top reset_xcheck_tb \
    "${design[@]}" "${models[@]}" checks/reset_xcheck_tb.sv > "$log" 2>&1
status=$?
grep -E "^reset_xcheck:|^ERROR" "$log" | head -60 | sed 's/^reset_xcheck: /[reset-xcheck] /'

# Judge the run, and see that every clock gate and SRAM was probed
summary=$(grep -m1 "^reset_xcheck: probed" "$log")
[ -n "$summary" ] || fail "the simulation ended early (exit $status)"
gates=$(echo "$summary" | sed -E 's/.*probed ([0-9]+) clock gates.*/\1/')
srams=$(echo "$summary" | sed -E 's/.* and ([0-9]+) SRAMs.*/\1/')
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -q "^reset_xcheck: PASS" "$log" || fail "unknown control values after reset"
[ "$srams" = 11 ] || fail "$srams SRAMs probed, 11 expected"
[ "$gates" -gt 0 ] || fail "no clock gate probed"
[ -z "$expected_gates" ] || [ "$gates" = "$expected_gates" ] || fail "$gates clock gates probed, $expected_gates in the netlist"
say "PASS: $gates clock gates and $srams SRAMs known after reset"
