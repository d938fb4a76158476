#!/bin/bash
# Equivalence of two netlists of the layout flow
set -uo pipefail

say() { echo "[equivalence] $*"; }
fail() { say "FAIL: $*"; exit 1; }

# Check the inputs
[ $# -eq 3 ] || fail "usage: tools/equivalence_layout.sh GOLDEN_NETLIST CANDIDATE_NETLIST RUN_DIR"
for name in DESIGN_TOP EQUIV_LIBS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
golden=$1
candidate=$2
run_dir=$3
threads=${CHECK_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
for file in "$golden" "$candidate" $EQUIV_LIBS; do
    [ -f "$file" ] || fail "no file $file"
done
say "$candidate against $golden, register by register, in $run_dir"
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cp "$golden" "$run_dir/in/golden.v"
cp "$candidate" "$run_dir/in/candidate.v"

# Fill in the job
liberty=""
for lib in $EQUIV_LIBS; do
    liberty="$liberty${liberty:+, }'$(realpath "$lib")'"
done
sed -e "s|@TOP@|$DESIGN_TOP|" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/equivalence_layout_job.yaml.in > "$run_dir/job.yaml"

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
