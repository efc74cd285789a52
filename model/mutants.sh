#!/bin/bash
# Builds the smoke program against planted faults and expects each to fail
set -u
build=build/model/mutants
mkdir -p "$build"
caught=0
missed=0

run_mutant() {
    local name=$1 file=$2 from=$3 to=$4
    local dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp model/*.cpp model/*.h "$dir"/
    if ! grep -qF -- "$from" "$dir/$file"; then
        echo "MISSED $name: pattern not found in $file"
        missed=$((missed + 1))
        return
    fi
    python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
        "$dir/$file" "$from" "$to"
    g++ -std=c++17 -O2 -o "$dir/smoke" "$dir"/smoke.cpp "$dir"/lfb_units.cpp "$dir"/lfb_model.cpp \
        "$dir"/lfb_secded.cpp || { echo "MISSED $name: does not build"; missed=$((missed + 1)); return; }
    if "$dir/smoke" tests/cases/coefficients/default.txt > "$dir/smoke.out"; then
        echo "MISSED $name"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -c '^FAIL' "$dir/smoke.out") failing checks"
        caught=$((caught + 1))
    fi
}

run_mutant adc_msb lfb_units.cpp '(code & 0xfffu) ^ 0x800u' '(code & 0xfffu)'
run_mutant rotation lfb_units.cpp 'case 1: r.re = z.im;          r.im = negate(z.re);' \
    'case 1: r.re = negate(z.im);  r.im = z.re;'
run_mutant carrier lfb_units.cpp '(5 * sample)' '(3 * sample)'
run_mutant refusal lfb_model.cpp 'return !swap_pending_ && bank != active_bank_;' 'return !swap_pending_;'
run_mutant latency lfb_model.cpp 'cycle - coarse_trim_ - pipeline_latency_' 'cycle - coarse_trim_'
run_mutant secded lfb_secded.cpp 'if ((position & (position - 1)) != 0)' 'if (position != 1)'
run_mutant swap_turn lfb_model.cpp 'if (bucket == 0 && swap_waiting_turn_)' 'if (swap_waiting_turn_)'

# malformed coefficient file
bad=$build/bad_coefficients.txt
sed 's/^58016 /58O16 /' tests/cases/coefficients/default.txt > "$bad"
if build/model/smoke "$bad" > "$build/bad_file.out"; then
    echo "MISSED bad_file"
    missed=$((missed + 1))
else
    echo "caught bad_file: $(grep -m1 'not an integer' "$build/bad_file.out")"
    caught=$((caught + 1))
fi

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
