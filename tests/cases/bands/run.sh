#!/bin/sh
# The band check must pass on good.json and fail, for the stated reason, on every other case here.
set -u
cases=$(dirname "$0")
status=0

for json in "$cases"/*.json; do
    expect=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('expect', ''))" "$json")
    output=$(python3 tools/check_bands.py "$json")
    result=$?
    if [ -z "$expect" ]; then
        if [ $result -eq 0 ]; then
            echo "PASS $json accepted"
        else
            echo "FAIL $json rejected:"
            echo "$output"
            status=1
        fi
    elif [ $result -eq 0 ]; then
        echo "FAIL $json accepted"
        status=1
    elif echo "$output" | grep -qF -- "$expect"; then
        echo "PASS $json rejected ($expect)"
    else
        echo "FAIL $json rejected for another reason:"
        echo "$output"
        status=1
    fi
done
exit $status
