#!/bin/sh
# Places and routes every clock-structure case and compares with the expected outcome.
set -u

out=${1:-build/clocktest}
seed=${SEED:-1}
mkdir -p "$out"
rm -f "$out/failures"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
here=$(dirname "$0")
failures=0

# case name, DIVIDER_SOURCE, REFERENCE_LOAD, GEARBOX_BUFFERS, expected outcome; CLOCKTEST_CASES replaces the list
cases=${CLOCKTEST_CASES:-"planned:2:2:1:accept
buffer_per_bank:2:2:2:accept
divider_after_bank3_sync:0:2:2:accept
divider_from_pll:1:2:2:refuse:Failed to route arc 0.0 of net 'clk_divider_in'
switch_without_load:2:0:1:refuse:Failed to route arc 0.0 of net 'clk_reference'"}

echo "$cases" | while IFS=: read -r name divider load buffers expect message; do
    log="$out/$name"
    yosys -q -l "$log.synth.log" -p "read_slang --empty-blackboxes -v $cells \
        -G DIVIDER_SOURCE=$divider -G REFERENCE_LOAD=$load -G GEARBOX_BUFFERS=$buffers $here/clocktest_top.sv; \
        synth_ecp5 -top clocktest_top -json $log.json" >/dev/null 2>&1
    if [ $? -ne 0 ]; then
        echo "FAIL $name: synthesis failed, see $log.synth.log"
        echo 1 >> "$out/failures"
        continue
    fi

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed "$seed" --router router2 \
        --json "$log.json" --lpf "$here/clocktest.lpf" \
        --write "$log.routed.json" --report "$log.report.json" \
        --textcfg "$log.config" --log "$log.pnr.log" >/dev/null 2>&1
    status=$?

    if [ "$expect" = accept ]; then
        if [ $status -ne 0 ]; then
            echo "FAIL $name: nextpnr refused it (exit $status), see $log.pnr.log"
            echo 1 >> "$out/failures"
            continue
        fi
        if ! ecppack --input "$log.config" --bit "$log.bit" >"$log.pack.log" 2>&1; then
            echo "FAIL $name: ecppack failed, see $log.pack.log"
            echo 1 >> "$out/failures"
            continue
        fi
        if grep -q "FAIL at" "$log.pnr.log"; then
            echo "FAIL $name: a clock misses its constraint"
            echo 1 >> "$out/failures"
            continue
        fi
        echo "PASS $name: accepted, routed and packed"
    else
        if [ $status -eq 0 ]; then
            echo "FAIL $name: expected nextpnr to refuse it, but it routed"
            echo 1 >> "$out/failures"
        elif grep -qF "$message" "$log.pnr.log"; then
            echo "PASS $name: refused as expected ($message)"
        else
            echo "FAIL $name: refused with an unexpected error, see $log.pnr.log"
            echo 1 >> "$out/failures"
        fi
    fi
done

if [ -s "$out/failures" ]; then
    rm -f "$out/failures"
    exit 1
fi
