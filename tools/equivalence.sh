#!/bin/bash
# Equivalence of a netlist with the RTL
set -uo pipefail

say() { echo "[equivalence] $*"; }
fail() { say "FAIL: $*"; exit 1; }

# Check the inputs
[ $# -eq 3 ] || fail "usage: tools/equivalence.sh NETLIST RUN_DIR synth|place"
for name in DESIGN_TOP RTL_FILES SYNTH_DIR EQUIV_LIBS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
netlist=$1
run_dir=$2
stage=$3
threads=${CHECK_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
stages_dir=$SYNTH_DIR/stages
[ -f "$netlist" ] || fail "no netlist $netlist"
for lib in $EQUIV_LIBS; do
    [ -f "$lib" ] || fail "no library $lib"
done
say "$netlist against $(echo $RTL_FILES | wc -w) RTL files, in $run_dir"
rm -rf "$run_dir"
mkdir -p "$run_dir/in"

# Take scan_out off both sides once the chains are stitched, and hold scan_en low
removed=()
constants=""
if [ "$stage" != synth ]; then
    removed=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
fi

# Write the reference
say "writing the reference"
lib_options=()
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_options[@]}" --threads "$threads" "${removed[@]}" \
    -o "$run_dir/in/reference.v" --findings "$run_dir/reference_findings.txt" $RTL_FILES \
    > "$run_dir/reference.log" 2>&1 || { tail -5 "$run_dir/reference.log"; fail "no reference"; }
grep -E "^(x|z|undriven|latch|full_case|parallel_case|warning|stop) " "$run_dir/reference_findings.txt" \
    | sed 's/^/[equivalence] reference finding: /'

# Copy the netlist and the stages that guide the proof
say "copying the netlist and the synthesis stages"
if [ "$stage" != synth ]; then
    tclsh tools/remove_output_port.tcl "$netlist" "$run_dir/in/netlist.v" "$DESIGN_TOP" scan_out || fail "scan_out not removed"
else
    cp "$netlist" "$run_dir/in/netlist.v"
fi
hints=""
if [ -f "$stages_dir/hints.lec" ]; then
    cp -al "$stages_dir" "$run_dir/in/stages" 2>/dev/null || cp -r "$stages_dir" "$run_dir/in/stages"
    hints="hints: ['in/stages']"
else
    say "no synthesis stages in $stages_dir, so the proof runs without hints and takes longer"
fi

# Fill in the job
liberty=""
for lib in $EQUIV_LIBS; do
    liberty="$liberty${liberty:+, }'$(realpath "$lib")'"
done
sed -e "s|@TOP@|$DESIGN_TOP|" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/equivalence_job.yaml.in > "$run_dir/job.yaml"

# Prove in the real folder, since the checker refuses a path through a link
say "proving, at most $budget s on $threads threads"
cd "$(realpath "$run_dir")" || fail "no folder $run_dir"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict|diagnosis|difference for" eqcheck.out | sed 's/^.*\[eqcheck\] /[equivalence] /'
say "exit $status after $seconds s"

# Only exit 0 with an equivalent verdict passes
if [ "$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT" eqcheck.out; then
    say "PASS"
    exit 0
fi
fail "not proved equal (exit $status)"
