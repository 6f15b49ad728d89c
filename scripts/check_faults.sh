#!/bin/bash
# Fault demonstration for the own checks

set -u
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/aloe_lic/base}
final_odb=${FAULT_ODB:-$results/6_final.odb}
floorplan_odb=${FAULT_FLOORPLAN_ODB:-$results/2_floorplan.odb}
work=build/checks/faults
missed=()

mkdir -p "$work" || { echo "CHECK faults FAIL: cannot make $work"; exit 1; }
echo "faults: bad inputs from $final_odb and $floorplan_odb, written to $work"

# Build one bad input with an OpenROAD script
plant() {
    local name=$1 script=$2 input=$3 output=$4
    echo "faults: $name, building $output"
    if [ ! -f "$input" ]; then
        echo "faults: $name, no input at $input"
        return 1
    fi
    FAULT_INPUT=$input FAULT_OUTPUT=$output timeout 1200 openroad -exit -no_init -no_splash -threads 3 \
        "scripts/faults/$script" > "$work/${name}_build.log" 2>&1
    local status=$?
    grep "^$name fault:" "$work/${name}_build.log"
    [ $status -eq 0 ] && [ -f "$output" ]
}

# Run one check on its bad input and look for its FAIL line with the planted reason
expect() {
    local name=$1 target=$2 reason=$3
    shift 3
    local log=$work/${name}_check.log
    echo "faults: $name, running $target on the bad input"
    env "$@" CHECKS_BUILD="$work/$name" make --no-print-directory -f scripts/checks.mk "$target" > "$log" 2>&1
    local verdict
    verdict=$(grep "^CHECK $name " "$log" | tail -1)
    echo "faults: $name, ${verdict:-no verdict, see $log}"
    if [[ "$verdict" == "CHECK $name FAIL: "*"$reason"* ]]; then
        echo "FAULT $name caught"
    else
        echo "FAULT $name MISSED: expected a FAIL line with '$reason'"
        missed+=("$name")
    fi
}

# Drop the reset of the output FIFOs' read pointer
rm -rf "$work/four_state_rtl"
mkdir -p "$work/four_state_rtl"
source_rtl=${FOUR_STATE_RTL:-rtl}
echo "faults: four_state, patching a copy of $source_rtl"
if cp -r "$source_rtl" "$work/four_state_rtl/rtl" && patch -s -p1 -d "$work/four_state_rtl" < scripts/faults/four_state_reset.patch; then
    expect four_state check-four-state "cycles have an unknown control output" FOUR_STATE_RTL="$work/four_state_rtl/rtl"
else
    echo "FAULT four_state MISSED: the patch does not apply"
    missed+=(four_state)
fi

# Cut one scan chain
if plant scan_shift scan_cut.tcl "$final_odb" "$work/scan_cut.v"; then
    expect scan_shift check-scan-shift "reaches nothing" SCAN_NETLIST="$work/scan_cut.v"
else
    echo "FAULT scan_shift MISSED: the bad input was not built"
    missed+=(scan_shift)
fi

# Push SLVT to 40% of the cells
if plant vt_mix vt_mix_slvt.tcl "$final_odb" "$work/vt_mix.odb"; then
    expect vt_mix check-vt-mix "above 32%" VT_MIX_ODB="$work/vt_mix.odb"
else
    echo "FAULT vt_mix MISSED: the bad input was not built"
    missed+=(vt_mix)
fi

# Turn the floorplan's die on its side
if plant utilization outline_rotate.tcl "$floorplan_odb" "$work/utilization.odb"; then
    expect utilization check-utilization "not taller than wide" UTILIZATION_FLOORPLAN_ODB="$work/utilization.odb"
else
    echo "FAULT utilization MISSED: the bad input was not built"
    missed+=(utilization)
fi

# Delay the clock ahead of the tree
if plant clock_tree clock_delay.tcl "$final_odb" "$work/clock_tree.odb"; then
    expect clock_tree check-clock-tree "insertion" CLOCK_TREE_ODB="$work/clock_tree.odb"
else
    echo "FAULT clock_tree MISSED: the bad input was not built"
    missed+=(clock_tree)
fi

# Rename one group of watched registers
if plant closure_report closure_rename.tcl "$final_odb" "$work/closure_report.odb"; then
    expect closure_report check-closure-report "no net for" CLOSURE_ODB="$work/closure_report.odb"
else
    echo "FAULT closure_report MISSED: the bad input was not built"
    missed+=(closure_report)
fi

if [ ${#missed[@]} -gt 0 ]; then
    echo "CHECK faults FAIL: missed ${missed[*]}"
    exit 1
fi
echo "CHECK faults PASS"
