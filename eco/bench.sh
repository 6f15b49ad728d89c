#!/bin/bash
# Offset clamp testbench runs

set -u
cd "$(dirname "$0")/.."

source_dir=${ECO_SOURCE:-build/eco/src}
work=${ECO_BENCH_WORK:-build/eco/bench}
netlist=${ECO_NETLIST:-}
jobs=${ECO_JOBS:-4}
clamp_run="+test=sizes +case=clamp"

fail() {
    echo "eco-bench: FAIL: $*"
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$source_dir/tests/cases/clamp" ] || fail "no clamp cases in $source_dir/tests/cases, run make eco-model first"
mkdir -p "$work" || fail "cannot make $work"

# List the release runs from design.json, then the clamp run
design=$(python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
') || fail "cannot read design.json"
mapfile -t lines <<< "$design"
period=${lines[0]}
read -r -a rtl_files <<< "${lines[1]}"
read -r -a bench_files <<< "${lines[2]}"
top=${lines[3]}
runs=("${lines[@]:4}" "$clamp_run")
if [ -n "${ECO_RUNS:-}" ]; then
    IFS=';' read -r -a runs <<< "$ECO_RUNS"
fi

# Collect the design under test: the patched RTL, or a netlist with the kit's cell models
sources=()
macro_models=("$source_dir"/rtl/macro_models/*.sv)
[ -f "${macro_models[0]}" ] || fail "no macro models in $source_dir/rtl/macro_models"
if [ -z "$netlist" ]; then
    for file in "${rtl_files[@]}"; do
        sources+=("$source_dir/$file")
    done
    sources+=(eco/clock_gate_model.sv)
    echo "eco-bench: RTL from $source_dir/rtl"
else
    [ -f "$netlist" ] || fail "netlist $netlist not found"

    # Rename the kit's RVT models for each flavour in the netlist, because the kit ships RVT models only.
    # Each flop output gets 10 ps, so that a flop behind more clock buffers than its neighbour cannot take the
    # neighbour's new value in the same time step.
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    kit_models=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v")
    [ -f "${kit_models[0]}" ] && [ -f "$kit/empty.v" ] || fail "no cell models in $kit"
    sources+=("$netlist")
    rm -f "$work"/cells_*.v
    for flavour in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #(0.01) (\1, \2);/' \
            "${kit_models[@]}" > "$work/cells_$flavour.v"
        delays=$(grep -c 'buf #(0.01)' "$work/cells_$flavour.v")
        [ "$delays" -ge 20 ] || fail "found only $delays flop outputs in the $flavour models"
        sources+=("$work/cells_$flavour.v")
    done
    echo "eco-bench: netlist $netlist with $(ls "$work"/cells_*.v | wc -l) cell model flavours"
fi
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done
for file in "${bench_files[@]}"; do
    sources+=("$source_dir/$file")
done

# Build the bench
echo "eco-bench: building $top with verilator on $jobs threads"
rm -rf "$work/obj"
# Split the generated code, so that a netlist compiles on every thread rather than in one large file
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --output-split 20000 \
        --output-split-cfuncs 2000 --top-module "$top" --Mdir "$work/obj" -o "$top" \
        "${sources[@]}" "${macro_models[@]}" > "$work/build.log" 2>&1; then
    grep -m3 '%Error' "$work/build.log"
    fail "verilator build failed, see $work/build.log"
fi
binary=$work/obj/$top

# Run each case from the project's root, as sign-off does, with the regenerated cases of the patched copy
case_root=$source_dir/tests/cases
passed=0
failed=()
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$work/$(echo "$name" | tr '=,' '_-').log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$binary" $run "+case_root=$case_root" "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if ! grep -q "^test .* from $case_root," "$log"; then
        failed+=("$name")
        printf 'eco-bench: %-28s FAIL, the bench did not read its cases from %s\n' "$name" "$case_root"
    elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
            ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
        passed=$((passed + 1))
        printf 'eco-bench: %-28s PASS %6.1f s %s\n' "$name" "$seconds" "$figures"
    else
        failed+=("$name")
        printf 'eco-bench: %-28s FAIL %6.1f s, exit status %d, %s\n' "$name" "$seconds" "$status" \
            "$(grep -m1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log")"
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    echo "ECO BENCH FAIL: ${#failed[@]} of ${#runs[@]} runs failed (${failed[*]})"
    exit 1
fi
echo "ECO BENCH PASS: $passed of ${#runs[@]} runs"
