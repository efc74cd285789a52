#!/bin/sh
# The routed-log check must accept routed_clean.log and reject every other case for the reason on its first line.
set -u
cases=$(dirname "$0")
status=0

for log in "$cases"/*.log; do
    expect=$(head -n 1 "$log" | sed 's/^expect: *//')
    output=$(python3 tools/check_pnr_log.py --routed "$log")
    result=$?
    if [ -z "$expect" ]; then
        if [ $result -eq 0 ] && echo "$output" | grep -q "no hold violation reported"; then
            echo "PASS $log accepted"
        else
            echo "FAIL $log rejected:"
            echo "$output"
            status=1
        fi
    elif [ $result -eq 0 ]; then
        echo "FAIL $log accepted"
        status=1
    elif echo "$output" | grep -qF -- "$expect"; then
        echo "PASS $log rejected ($expect)"
    else
        echo "FAIL $log rejected for another reason:"
        echo "$output"
        status=1
    fi
done
exit $status
