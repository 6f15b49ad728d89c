#!/bin/bash
# Clock tree check

set -u
cd "$(dirname "$0")/.."

work=${CHECKS_BUILD:-build/checks}
export CHECK_ODB=${CLOCK_TREE_ODB:-${FLOW_RESULTS:-build/flow/results/asap7/aloe_lic/base}/6_final.odb}
unset CHECK_SPEF
[ -z "${CLOCK_TREE_SPEF:-}" ] || export CHECK_SPEF=$CLOCK_TREE_SPEF
mkdir -p "$work"
command -v openroad >/dev/null || { echo "CHECK clock_tree FAIL: openroad not found"; exit 1; }
[ -f "$CHECK_ODB" ] || { echo "CHECK clock_tree FAIL: no database at $CHECK_ODB"; exit 1; }

# Time each corner in a session of its own
failures=()
for corner in SS TT FF; do
    log=$work/clock_tree_$corner.log
    CHECK_CORNER=$corner timeout 1800 openroad -exit -no_init -no_splash -threads 3 scripts/check_clock_tree.tcl 2>&1 \
        | grep -v -e 'STA-1212' | tee "$log" | grep -e '^clock_tree:' -e '^CORNER'
    status=${PIPESTATUS[0]}
    verdict=$(grep "^CORNER $corner \(PASS\|FAIL\)" "$log" | tail -1)
    if [ $status -eq 124 ]; then
        failures+=("$corner timed out")
    elif [ -z "$verdict" ]; then
        failures+=("$corner stopped with status $status, see $log")
    elif [ "$verdict" != "CORNER $corner PASS" ] || [ $status -ne 0 ]; then
        failures+=("$corner ${verdict#CORNER $corner FAIL: }")
    fi
done

# Summarize the corners
echo "clock_tree: corner   min     max    mean    skew (ps)"
for corner in SS TT FF; do
    line=$(grep "^CORNER $corner min=" "$work/clock_tree_$corner.log" 2>/dev/null | tail -1)
    [ -n "$line" ] && echo "$line" | sed -E 's/CORNER (..) min=([^ ]+) max=([^ ]+) mean=([^ ]+) skew=([^ ]+)/\1 \2 \3 \4 \5/' \
        | awk '{printf "clock_tree: %-4s %7s %7s %7s %7s\n", $1, $2, $3, $4, $5}'
done

if [ ${#failures[@]} -gt 0 ]; then
    reason=$(printf '%s; ' "${failures[@]}")
    echo "CHECK clock_tree FAIL: ${reason%; }"
    exit 1
fi
echo "CHECK clock_tree PASS"
