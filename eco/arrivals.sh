#!/bin/bash
# Clock arrivals of a metal ECO against its start
set -uo pipefail

say() { echo "[arrivals] $*"; }
fail() { say "FAIL: $*"; exit 1; }

[ $# -eq 3 ] || fail "usage: eco/arrivals.sh START_DEF ECO_DEF OUT_DIR"
start_def=$1
eco_def=$2
out_dir=$3
[ -n "${EXTRACT_RUN:-}" ] || fail "EXTRACT_RUN is not set"
[ -n "${STA_RUN:-}" ] || fail "STA_RUN is not set"
corners="ss_100C_1v60_aged:max tt_025C_1v80:nom ff_n40C_1v95:min"
mkdir -p "$out_dir"

# Extract both layouts at every RC corner, as sign-off does
pids=()
for layout in start eco; do
    def=$start_def
    [ $layout = eco ] && def=$eco_def
    [ -f "$def" ] || fail "no layout $def"
    for rc in max nom min; do
        EXTRACT_DEF=$def EXTRACT_RC=$rc EXTRACT_SPEF=$out_dir/${layout}_$rc.spef \
            $EXTRACT_RUN flow/extract.tcl > "$out_dir/extract_${layout}_$rc.log" 2>&1 &
        pids+=($!)
    done
done
say "extracting both layouts at max, nom and min RC"
for pid in "${pids[@]}"; do
    wait "$pid" || fail "an extraction failed (logs in $out_dir)"
done

# Read the late arrival at every clock pin, one corner and layout a session
for entry in $corners; do
    corner=${entry%%:*}
    rc=${entry##*:}
    pids=()
    for layout in start eco; do
        def=$start_def
        [ $layout = eco ] && def=$eco_def
        CHECK_DB=$def CHECK_SPEF=$out_dir/${layout}_$rc.spef CHECK_CORNER=$corner CHECK_DIR=$out_dir/${layout}_$corner \
            $STA_RUN checks/clock_skew.tcl > "$out_dir/skew_${layout}_$corner.log" 2>&1 &
        pids+=($!)
    done
    say "reading clock arrivals at $corner"
    for pid in "${pids[@]}"; do wait "$pid"; done
done

# Compare the two layouts corner by corner
status=0
for entry in $corners; do
    corner=${entry%%:*}
    python3 eco/compare_arrivals.py "$out_dir/start_$corner/clock_skew.rpt" "$out_dir/eco_$corner/clock_skew.rpt" || status=1
done
exit $status
