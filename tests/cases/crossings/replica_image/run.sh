#!/bin/sh
# Places and routes the clocks and the DAC end with registers for the datapath, then checks its crossings
# and the restart structure.
set -eu

out=${1:-build/replica_image}
seed=${SEED:-1}
here=$(dirname "$0")
mkdir -p "$out"

grep -E '^FREQUENCY ' constraints/lfb.lpf > "$out/replica.lpf"
grep -E '"(lo_clk|rf_ref|adc_clk|rgmii_rxc|dac_clk|dac_data\[[0-9]+\]|interlock_n\[[01]\]|amp_enable)"' \
    constraints/lfb.lpf | grep -v '^FREQUENCY' >> "$out/replica.lpf"

yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy --empty-blackboxes \
    -v $(yosys-config --datdir)/ecp5/cells_bb.v -v flow/cells_slice.v \
    rtl/lib/lfb_pkg.sv rtl/lib/vote3.sv rtl/lib/tmr_disagree.sv rtl/lib/reset_sync.sv rtl/lib/tmr_sync.sv \
    rtl/lib/tmr_counter.sv rtl/top/lfb_clocks.sv rtl/dac/lfb_dac.sv $here/replica_top.sv --top replica_top; \
    hierarchy -check -top replica_top; synth_ecp5 -top replica_top -nowidelut -json $out/replica.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed "$seed" --json "$out/replica.json" --lpf "$out/replica.lpf" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" --log "$out/pnr.log" > /dev/null 2>&1

status=0
python3 tools/check_crossings.py "$out" --lpf "$out/replica.lpf" --list "$out/crossings.tsv" || status=1
python3 tools/check_edge_restart.py "$out/routed.json" --report "$out/report.json" || status=1
exit $status
