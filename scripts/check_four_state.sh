#!/bin/bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

rtl_dir=${FOUR_STATE_RTL:-rtl}
case_dir=${FOUR_STATE_CASE:-tests/cases/reset}
work=${CHECKS_BUILD:-build/checks}/four_state

fail() {
    echo "CHECK four_state FAIL: $*"
    exit 1
}

mkdir -p "$work" || fail "cannot make $work"
command -v iverilog >/dev/null || fail "iverilog not found"

# Make the clock gate model
# The kit ships its cell models in RVT only, so the LVT clock gate comes from a renamed copy.
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seq_models=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -1)
[ -n "$seq_models" ] || fail "no sequential cell models in $kit_models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$seq_models" > "$work/cells_seq_lvt.v"
echo "four_state: clock gate model from $(basename "$seq_models"), renamed to LVT"

# List the sources in design order
sources=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir") || fail "cannot read design.json"
for file in $sources; do
    [ -f "$file" ] || fail "missing source $file"
done
macro_models=$(ls "$rtl_dir"/macro_models/*.sv 2>/dev/null)
[ -n "$macro_models" ] || fail "no macro models in $rtl_dir/macro_models"

# Compile
echo "four_state: compiling $(echo $sources | wc -w) files from $rtl_dir with iverilog -g2012"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
        scripts/four_state_tb.sv $sources $macro_models "$work/cells_seq_lvt.v" > "$work/compile.log" 2>&1; then
    grep -v -e 'ifnone' -e 'constant selects' -e 'cannot be synthesized' "$work/compile.log" | head -5
    fail "iverilog: $(grep -v -e 'ifnone' -e 'constant selects' -e 'cannot be synthesized' "$work/compile.log" | head -1)"
fi

# Simulate
echo "four_state: simulating $case_dir"
timeout 600 vvp -n "$work/four_state.vvp" "+case=$case_dir" > "$work/sim.log" 2>&1
status=$?
grep -e '^four_state:' "$work/sim.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"

# Judge the result line
result=$(grep '^FOUR_STATE ' "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "no result line in $work/sim.log"
read -r checked unknown commands outputs < <(echo "$result" | sed -E 's/FOUR_STATE checked=([0-9]+) unknown=([0-9]+) commands=([0-9]+) outputs=([0-9]+)/\1 \2 \3 \4/')
[[ "$checked" =~ ^[0-9]+$ && "$unknown" =~ ^[0-9]+$ ]] || fail "unparsed result line: $result"
assertions=$(grep -c -i -e '^ERROR' -e 'assert' "$work/sim.log")
[ "$assertions" -eq 0 ] || echo "four_state: note: $assertions assertion messages in $work/sim.log"
[ "$commands" -gt 0 ] || fail "no command was accepted, so the traffic burst never ran"
[ "$unknown" -eq 0 ] || fail "$unknown of $checked cycles have an unknown control output"
echo "four_state: $checked cycles, $commands commands and $outputs output transfers, no unknown control output"
echo "CHECK four_state PASS"
