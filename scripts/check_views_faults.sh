#!/bin/bash
# Fault demonstration for the views reader

set -u
cd "$(dirname "$0")/.."

views=$(realpath "${1:-build/views}")
work=${VIEWS_FAULTS_BUILD:-build/checks/views_faults}
missed=()
echo "views faults: bad clock arrival views from $views, in $work"

# Run the reader on a copy of the views with one edit to the clock arrival view
expect() {
    local name=$1 edit=$2 reason=$3
    local folder=$work/$name
    rm -rf "$folder" && mkdir -p "$folder" || { missed+=("$name"); return; }
    for view in "$views"/aloe_lic*; do
        ln -s "$view" "$folder/$(basename "$view")"
    done
    rm -f "$folder/aloe_lic_clock.csv"
    if ! sed -e "$edit" "$views/aloe_lic_clock.csv" > "$folder/aloe_lic_clock.csv"; then
        missed+=("$name")
        return
    fi
    echo "views faults: $name, reading the views with '$edit'"
    python3 scripts/read_views.py "$folder" signoff/aloe_lic.limits.toml > "$work/$name.log" 2>&1
    local verdict
    verdict=$(grep "^VIEWS READ " "$work/$name.log" | tail -1)
    if [[ "$verdict" == "VIEWS READ FAIL: "*"$reason"* ]]; then
        echo "FAULT $name caught: ...$reason..."
    else
        echo "FAULT $name MISSED: expected a FAIL line with '$reason', see $work/$name.log"
        missed+=("$name")
    fi
}

[ -s "$views/aloe_lic_clock.csv" ] || { echo "CHECK views_faults FAIL: no clock arrival view in $views"; exit 1; }

# Remove the fast corner's row
expect mean_removed '/^FF,/d' "no row for FF"

# Move the fast corner's mean and earliest arrival to 160 and 150 ps
expect mean_moved '/^FF,/s/^\(FF,[^,]*,[^,]*,\)[^,]*,[^,]*,/\1160.0,150.0,/' "FF: hold of pred_in_data[40] misses its budget"

if [ ${#missed[@]} -gt 0 ]; then
    echo "CHECK views_faults FAIL: missed ${missed[*]}"
    exit 1
fi
echo "CHECK views_faults PASS: 2 of 2 caught"
