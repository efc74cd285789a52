#!/bin/sh
# Check one Murphi model with rumur: run.sh MODEL VARIANT EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or an extended regular expression that the reported error must match.
set -eu

model=$1
variant=$2
expect=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-2}

for tool in rumur gcc timeout; do
  command -v $tool >/dev/null || { echo "$model: $tool not found"; exit 1; }
done
mkdir -p "$out"

name=$(basename "$model" .m)-$variant
for setting in "$@"; do
  name=$name-$(echo "$setting" | tr -d =)
done

cp "$here/$model" "$out/$name.m"
for setting in VARIANT=$variant "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$out/$name.m"
  grep -q "^  $constant : $value;" "$out/$name.m" || { echo "$name: no constant $constant"; exit 1; }
done

rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace full --output "$out/$name.c" "$out/$name.m"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
summary=$(grep -E "states, [0-9]+ rules fired" "$out/$name.log" | tr -s ' \t' ' ')
if [ -z "$summary" ]; then
  echo "$name: FAIL, verifier ended without a summary (exit $status)"
  exit 1
fi

reported=$( (grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p
  grep -E "liveness property .* violated" "$out/$name.log") | head -1 | sed "s/^[[:space:]]*//")

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAIL, error reported: $reported"
    exit 1
  fi
  echo "$name: pass,$summary (wall $seconds s)"
else
  if [ $status -eq 0 ] || ! printf "%s\n" "$reported" | grep -qE "$expect"; then
    echo "$name: FAIL, expected an error matching \"$expect\", got: ${reported:-none}"
    exit 1
  fi
  echo "$name: fails as intended,$summary (wall $seconds s)"
  echo "  $reported"
fi
