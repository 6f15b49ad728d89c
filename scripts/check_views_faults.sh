#!/bin/bash
# Fault demonstration for the views reader

set -u
cd "$(dirname "$0")/.."

views=$(realpath "${1:-build/views}")
work=${VIEWS_FAULTS_BUILD:-build/checks/views_faults}
missed=()
echo "views faults: bad views from $views, in $work"

# Run the reader on a copy of the views with one edit to one of them
expect() {
    local name=$1 file=$2 edit=$3 reason=$4
    local folder=$work/$name
    rm -rf "$folder" && mkdir -p "$folder" || { missed+=("$name"); return; }
    for view in "$views"/aloe_lic*; do
        ln -s "$view" "$folder/$(basename "$view")"
    done
    rm -f "$folder/$file"
    if ! sed -e "$edit" "$views/$file" > "$folder/$file" || cmp -s "$views/$file" "$folder/$file"; then
        missed+=("$name")
        return
    fi
    echo "views faults: $name, reading the views with '$edit' on $file"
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

for file in aloe_lic_clock.csv aloe_lic_ff.lib; do
    [ -s "$views/$file" ] || { echo "CHECK views_faults FAIL: no $file in $views"; exit 1; }
done

# Remove the fast corner's row
expect mean_removed aloe_lic_clock.csv '/^FF,/d' "no row for FF"

# Move the fast corner's mean and earliest arrival to 160 and 150 ps
expect mean_moved aloe_lic_clock.csv '/^FF,/s/^\(FF,[^,]*,[^,]*,\)[^,]*,[^,]*,/\1160.0,150.0,/' "FF: hold of pred_in_data[40] misses its budget"

# Turn the scan enable's hold arcs at the fast corner into another timing type
expect scan_enable_hold aloe_lic_ff.lib '/pin *("\?scan_en"\?)/,/^ *pin *(/s/timing_type *: *"\?hold_rising"\?/timing_type : non_seq_hold_rising/' \
    "aloe_lic_ff.lib: no hold arc on scan_en"

if [ ${#missed[@]} -gt 0 ]; then
    echo "CHECK views_faults FAIL: missed ${missed[*]}"
    exit 1
fi
echo "CHECK views_faults PASS: 3 of 3 caught"
