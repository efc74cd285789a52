#!/usr/bin/env bash
# Primitive model unit tests under Icarus and Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/primitives}
models=("$root"/sim/primitives/*.v)
tests=$root/tests/primitives
cases=$root/tests/cases/primitives
yosys_cells=${YOSYS_ECP5_CELLS:-/usr/local/share/yosys/ecp5}
mkdir -p "$out"

passed=0
failed=0
failures=()

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "pass  $1"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "FAIL  $1 (see $3)"
    fi
}

# A run passes only if the simulator exits cleanly, the testbench printed
# its verdict as PASS and no check printed FAIL.
judge() {
    local name=$1 status=$2 log=$3
    if [ "$status" -eq 0 ] && grep -q '^RESULT: PASS' "$log" && ! grep -q '^FAIL' "$log"; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

run_icarus() {
    local name=$1 top=$2 plusargs=$3
    shift 3
    local dir=$out/icarus/$name
    mkdir -p "$dir"
    if iverilog -g2012 -I"$tests" -s "$top" -o "$dir/sim.vvp" "$@" >"$dir/build.log" 2>&1; then
        timeout 600 vvp -n "$dir/sim.vvp" $plusargs >"$dir/run.log" 2>&1
        judge "icarus/$name" $? "$dir/run.log"
    else
        record "icarus/$name" fail "$dir/build.log"
    fi
}

run_verilator() {
    local name=$1 top=$2 plusargs=$3
    shift 3
    local dir=$out/verilator/$name
    mkdir -p "$dir"
    if timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            -I"$tests" --top-module "$top" -Mdir "$dir/obj" -o sim "$@" >"$dir/build.log" 2>&1; then
        timeout 600 "$dir/obj/sim" $plusargs >"$dir/run.log" 2>&1
        judge "verilator/$name" $? "$dir/run.log"
    else
        record "verilator/$name" fail "$dir/build.log"
    fi
}

# Models lint clean under Verilator
lint_log=$out/lint.log
if verilator --lint-only --timing -Wall -Wno-MULTITOP "${models[@]}" >"$lint_log" 2>&1 &&
        ! grep -q '^%' "$lint_log"; then
    record lint pass "$lint_log"
else
    record lint fail "$lint_log"
fi

# Unit tests
for unit in dcsc dcca clkdivf eclksyncb iddrx1f oddrx1f oddrx2f mult18x18d dp16kd ehxplll wide_cells; do
    plusargs=""
    [ "$unit" = clkdivf ] && plusargs="+clkdivf_phase=1"
    run_icarus "$unit" "tb_$unit" "$plusargs" "${models[@]}" "$tests/tb_$unit.sv"
    run_verilator "$unit" "tb_$unit" "$plusargs" "${models[@]}" "$tests/tb_$unit.sv"
done

# Unsupported settings must stop with the model's own message
expect_fatal() {
    local name=$1 case=$2 message=$3 sim log status
    for sim in icarus verilator; do
        log=$out/$sim/unsupported_$name/run.log
        mkdir -p "$(dirname "$log")"
        if [ $sim = icarus ]; then
            iverilog -g2012 -D"$case" -s tb_unsupported -o "$out/$sim/unsupported_$name/sim.vvp" \
                "${models[@]}" "$tests/tb_unsupported.sv" >"$log" 2>&1 &&
                timeout 60 vvp -n "$out/$sim/unsupported_$name/sim.vvp" >>"$log" 2>&1
        else
            timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -D"$case" \
                --top-module tb_unsupported -Mdir "$out/$sim/unsupported_$name/obj" -o sim \
                "${models[@]}" "$tests/tb_unsupported.sv" >"$log" 2>&1 &&
                timeout 60 "$out/$sim/unsupported_$name/obj/sim" >>"$log" 2>&1
        fi
        if grep -q "$message" "$log" && ! grep -q '^RESULT: FAIL' "$log"; then
            record "$sim/unsupported_$name" pass "$log"
        else
            record "$sim/unsupported_$name" fail "$log"
        fi
    done
}

expect_fatal dcsc CASE_DCSC_GLITCHLESS "glitchless DCSMODE POS is not modelled"
expect_fatal dcsc_sel1 CASE_DCSC_SEL1 "SEL1 high is not modelled"
expect_fatal clkdivf CASE_CLKDIVF_DIV "DIV 3.5 is not modelled"
expect_fatal mult CASE_MULT_INPUT_C "REG_INPUTC_CLK CLK0 is not modelled"
expect_fatal dp16kd CASE_DP16KD_MIXED "mixing widths 18 and 4 is not modelled"
expect_fatal ehxplll CASE_EHXPLLL_RST "PLLRST_ENA is not ENABLED"

# Yosys netlist with the Yosys cell library and these models
# The cell library declares DP16KD as a black box, so that declaration is
# cut out of a copy in the build folder before both are read together.
netlist=$out/netlist
mkdir -p "$netlist"
if yosys -q -l "$netlist/yosys.log" -p "read_slang $cases/netlist_top.sv --top prim_netlist_top; \
        synth_ecp5 -top prim_netlist_top; rename prim_netlist_top prim_netlist_top_synth; \
        write_verilog -noattr $netlist/netlist.v" >/dev/null 2>&1 &&
        sed '/^(\* blackbox \*)$/,/^endmodule/d' "$yosys_cells/cells_sim.v" >"$netlist/cells_sim_ecp5.v" &&
        ! grep -q 'module DP16KD' "$netlist/cells_sim_ecp5.v"; then
    # The cell library has its own LUT4, PFUMX and L6MUX21, so ours stay out
    netlist_models=()
    for model in "${models[@]}"; do
        case $(basename "$model") in
            LUT4.v|PFUMX.v|L6MUX21.v) ;;
            *) netlist_models+=("$model") ;;
        esac
    done
    netlist_sources=(-DNO_INCLUDES -I"$yosys_cells" "$netlist/cells_sim_ecp5.v" "${netlist_models[@]}"
        "$netlist/netlist.v" "$cases/netlist_top.sv" "$tests/tb_netlist.sv")
    run_icarus netlist tb_netlist "" "${netlist_sources[@]}"
    run_verilator netlist tb_netlist "" "${netlist_sources[@]}"
else
    record icarus/netlist fail "$netlist/yosys.log"
    record verilator/netlist fail "$netlist/yosys.log"
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
