#!/bin/bash
# Hand-off view runner

set -u
cd "$(dirname "$0")/.."

script=$1
view=$(basename "$VIEWS_OUT")
log=$(dirname "$VIEWS_OUT")/logs/$view.log
minutes=${VIEWS_MINUTES:-60}

mkdir -p "$(dirname "$log")" || { echo "VIEWS FAIL: cannot make $(dirname "$log")"; exit 1; }
command -v openroad >/dev/null || { echo "VIEWS FAIL: openroad not found"; exit 1; }
echo "views: writing $view with $script, log in $log"

# Run one session on four threads
# A crash prints no verdict of its own, so the verdict is taken from the status and the log together.
start=$(date +%s)
timeout $((minutes * 60)) openroad -exit -no_init -no_splash -threads 4 "$script" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "views: $view took $(( $(date +%s) - start )) s"

if [ $status -eq 124 ]; then
    echo "VIEWS FAIL: $view timed out after $minutes minutes"
    exit 1
fi
if [ $status -ne 0 ]; then
    grep -q "^VIEWS FAIL" "$log" || echo "VIEWS FAIL: $view: openroad stopped with status $status, see $log"
    exit 1
fi
if ! grep -qx "VIEWS DONE $view" "$log" || [ ! -s "$VIEWS_OUT" ]; then
    echo "VIEWS FAIL: $view: openroad ended without writing it, see $log"
    exit 1
fi
