#!/bin/bash
# OpenROAD check runner

set -u
cd "$(dirname "$0")/.."

name=$1
script=$2
minutes=${3:-20}
work=${CHECKS_BUILD:-build/checks}
log=$work/$name.log

mkdir -p "$work" || { echo "CHECK $name FAIL: cannot make $work"; exit 1; }
command -v openroad >/dev/null || { echo "CHECK $name FAIL: openroad not found"; exit 1; }

# Run one session on three threads
# A script that stops on a Tcl error prints no verdict, so the verdict is taken from the log alone.
timeout $((minutes * 60)) openroad -exit -no_init -no_splash -threads 3 "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(grep -E "^CHECK $name (PASS|FAIL)" "$log" | tail -1)

if [ $status -eq 124 ]; then
    echo "CHECK $name FAIL: timed out after $minutes minutes"
    exit 1
fi
if [ -z "$verdict" ]; then
    echo "CHECK $name FAIL: openroad stopped with status $status before a verdict, see $log"
    exit 1
fi
if [ "$verdict" = "CHECK $name PASS" ] && [ $status -eq 0 ]; then
    exit 0
fi
if [ "$verdict" != "CHECK $name PASS" ] && [ $status -ne 0 ]; then
    exit 1
fi
echo "CHECK $name FAIL: openroad exited with status $status after the line '$verdict'"
exit 1
