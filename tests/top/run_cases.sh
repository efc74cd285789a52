#!/bin/sh
# Top-level cases side by side, each under a wall-clock limit
# usage: run_cases.sh BINARY LIMIT_SECONDS JOBS RUN_DIRECTORY CASE...
set -u

# one case, its verdict written to RUN_DIRECTORY/NAME.result
if [ "$1" = "--one" ]; then
  binary=$2
  limit=$3
  runs=$4
  case_file=$5
  name=$(basename "$case_file" .case)
  log=$runs/$name.log
  result=$runs/$name.result

  # A case that checks the alignment of another run starts once that run has
  # saved it or has ended (at most after the limit), and then fails if the
  # file is missing.
  for file in $(sed -n 's/^expect_alignment_from //p' "$case_file"); do
    for saver in $(grep -l "^save_alignment $file" "$(dirname "$case_file")"/*.case); do
      saver_result=$runs/$(basename "$saver" .case).result
      waited=0
      while [ ! -s "$file" ] && [ ! -e "$saver_result" ] && [ "$waited" -lt "$limit" ]; do
        sleep 2
        waited=$((waited + 2))
      done
    done
  done

  plusargs=$(sed -n 's/^plusargs //p' "$case_file")
  start=$(date +%s)
  status=0
  # shellcheck disable=SC2086
  timeout "$limit" "$binary" +case="$case_file" $plusargs > "$log" 2>&1 || status=$?
  seconds=$(($(date +%s) - start))

  case $name in
    selfcheck_*)
      if [ $status -eq 0 ] && grep -q "^FAIL " "$log" && grep -q "samples differ from the model" "$log"; then
        echo "pass  $name (failed as it must, ${seconds} s)" > "$result"
      else
        echo "FAIL  $name (a wrong model was not caught, ${seconds} s, see $log)" > "$result"
      fi
      ;;
    *)
      if [ $status -eq 0 ] && grep -q "^PASS " "$log" && ! grep -q "^FAIL " "$log"; then
        echo "pass  $name (${seconds} s)" > "$result"
      else
        if [ $status -eq 124 ]; then why="wall-clock limit of $limit s"; else why="exit $status"; fi
        {
          echo "FAIL  $name ($why, ${seconds} s, see $log)"
          grep -m 8 -E "^(error|FAIL|%Error)" "$log" | sed 's/^/      /'
        } > "$result"
      fi
      ;;
  esac
  exit 0
fi

binary=$1
limit=$2
jobs=$3
runs=$4
shift 4
mkdir -p "$runs"

# stale verdicts and alignments of an earlier run
for case_file in "$@"; do
  rm -f "$runs/$(basename "$case_file" .case).result"
  for file in $(sed -n 's/^save_alignment //p; s/^expect_alignment_from //p' "$case_file"); do
    rm -f "$file"
  done
done

passed=0
failed=0
if [ $# -eq 0 ]; then
  echo "no case files found"
  failed=1
elif [ ! -x "$binary" ]; then
  for case_file in "$@"; do
    echo "FAIL  $(basename "$case_file" .case) (testbench did not build)"
    failed=$((failed + 1))
  done
else
  printf '%s\n' "$@" | xargs -P "$jobs" -I {} sh "$0" --one "$binary" "$limit" "$runs" {}
  for case_file in "$@"; do
    result=$runs/$(basename "$case_file" .case).result
    if [ -s "$result" ] && head -n 1 "$result" | grep -q "^pass "; then
      passed=$((passed + 1))
      cat "$result"
    else
      failed=$((failed + 1))
      if [ -s "$result" ]; then cat "$result"; else echo "FAIL  $(basename "$case_file" .case) (no verdict)"; fi
    fi
  done
fi

echo "$passed passed, $failed failed"
test $failed -eq 0
