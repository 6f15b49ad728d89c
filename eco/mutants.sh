#!/bin/bash
# Offset clamp mutants against the clamp run

set -u
cd "$(dirname "$0")/.."

source_dir=${ECO_SOURCE:-build/eco/src}
work=${ECO_MUTANT_WORK:-build/eco/mutants}
runs=${ECO_MUTANT_RUNS:-+test=sizes +case=clamp}

fail() {
    echo "eco-mutant: FAIL: $*"
    exit 1
}

mutants=(eco/mutants/*.patch)
[ -f "${mutants[0]}" ] || fail "no mutant in eco/mutants"
[ -d "$source_dir/tests/cases/clamp" ] || fail "no clamp cases in $source_dir/tests/cases, run make eco-model first"
mkdir -p "$work" || fail "cannot make $work"

# Each mutant is a patch on the patched copy, and the release RTL stands for the clamp removed
survivors=()
for mutant in "${mutants[@]}" release; do
    name=$(basename "$mutant" .patch)
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -a "$source_dir/." "$copy/"
    if [ "$name" = release ]; then
        cp rtl/fit_solve.sv rtl/fit.sv "$copy/rtl/"
        echo "eco-mutant: $name: fit_solve.sv and fit.sv of release 1.0, without the clamp"
    else
        patch -p1 -d "$copy" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$mutant" > /dev/null ||
            fail "$mutant does not apply"
        echo "eco-mutant: $name: $(head -1 "$mutant")"
    fi

    # Run the bench on the mutant, which must fail
    ECO_SOURCE=$copy ECO_BENCH_WORK=$copy/bench ECO_RUNS=$runs eco/bench.sh > "$copy/bench.log" 2>&1
    status=$?
    grep -e '^eco-bench: [a-z+]*=' "$copy/bench.log" | sed 's/^/  /'
    verdict=$(tail -1 "$copy/bench.log")
    if [ $status -ne 0 ] && [[ "$verdict" == "ECO BENCH FAIL:"* ]]; then
        echo "eco-mutant: $name killed"
    elif [ $status -ne 0 ]; then
        fail "$name: the bench did not run ($verdict)"
    else
        echo "eco-mutant: $name SURVIVED"
        survivors+=("$name")
    fi
done

if [ ${#survivors[@]} -ne 0 ]; then
    echo "ECO MUTANTS FAIL: ${#survivors[@]} survived (${survivors[*]})"
    exit 1
fi
echo "ECO MUTANTS PASS: $((${#mutants[@]} + 1)) of $((${#mutants[@]} + 1)) killed"
