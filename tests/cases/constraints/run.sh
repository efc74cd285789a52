#!/bin/sh
# The constraint check must pass on the real LPF and fail, for the stated reason, on every case here.
set -u
cases=$(dirname "$0")
status=0

if python3 tools/check_constraints.py --ports-from-table --lpf constraints/lfb.lpf > /dev/null; then
    echo "PASS constraints/lfb.lpf accepted"
else
    echo "FAIL constraints/lfb.lpf rejected"
    status=1
fi

for lpf in "$cases"/*.lpf; do
    expect=$(sed -n 's/^# expect: //p' "$lpf")
    if [ -z "$expect" ]; then
        echo "FAIL $lpf has no expect line"
        status=1
        continue
    fi
    output=$(python3 tools/check_constraints.py --ports-from-table --lpf "$lpf")
    if [ $? -eq 0 ]; then
        echo "FAIL $lpf accepted"
        status=1
    elif echo "$output" | grep -qF -- "$expect"; then
        echo "PASS $lpf rejected ($expect)"
    else
        echo "FAIL $lpf rejected for another reason:"
        echo "$output"
        status=1
    fi
done
exit $status
