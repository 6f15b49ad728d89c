#!/bin/bash
# Hand-off view check

set -u

directory=$1
shift
skipped=${VIEWS_SKIP:-}
failed=0

# Look for the mark that each kind of view must carry
mark() {
    case $1 in
        *.gds) echo "aloe_lic" ;;
        *.lef) echo "^MACRO aloe_lic$" ;;
        *.lib) echo "timing_type : setup_rising;" ;;
        *.v) echo "^module aloe_lic " ;;
        *.spef) echo "^\*D_NET " ;;
        *.sdc) echo "^create_clock -name core_clk " ;;
        *.csv) echo "^# aloe_lic clock arrival" ;;
    esac
}

echo "views: checking $directory"
for view in "$@"; do
    path=$directory/$view
    if [[ " $skipped " == *" $view "* ]]; then
        printf '  %-20s skipped\n' "$view"
    elif [ ! -s "$path" ]; then
        printf '  %-20s missing\n' "$view"
        failed=1
    elif ! grep -q "$(mark "$view")" "$path"; then
        printf '  %-20s %12d bytes, no line matching %s\n' "$view" "$(stat -c %s "$path")" "$(mark "$view")"
        failed=1
    else
        printf '  %-20s %12d bytes\n' "$view" "$(stat -c %s "$path")"
    fi
done

# Give the verdict
if [ $failed -ne 0 ]; then
    echo "VIEWS FAIL: see the list above"
    exit 1
fi
verdict="VIEWS PASS"
if [ -n "$skipped" ]; then
    verdict="$verdict, except $skipped, skipped on request"
fi
if [ "${VIEWS_ESTIMATE:-0}" = 1 ]; then
    verdict="$verdict, with Liberty and SDC on parasitics estimated from placement"
fi
echo "$verdict"
