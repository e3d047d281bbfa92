#!/bin/sh
# Protocol model runs

set -eu

here=$(cd "$(dirname "$0")" && pwd)
build="$here/../build/model"
threads=4
limit=300

# check the tools, which this script never installs
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (the rumur package provides rumur)"
    exit 1
  fi
done
mkdir -p "$build"

# Generate, compile and run one model at one size. The third argument is "pass" or the
# pattern of the error that an injected fault must raise; the rest set constants.
run() {
  name=$1
  model=$2
  expect=$3
  shift 3

  # set the constants
  source="$build/$name.m"
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source"
    if ! grep -q "^  $constant : $value;" "$source"; then
      echo "model $name: constant $constant not found in $model.m"
      exit 1
    fi
  done

  # generate and compile the verifier
  echo "model $name: generating"
  rumur --threads "$threads" --deadlock-detection off "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  # run it within the time limit
  echo "model $name: running"
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

  # judge the result
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, time-out after $limit s"
    exit 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
      echo "model $name: FAIL after ${states:-?} states in $seconds s (see $build/$name.log)"
      exit 1
    fi
    echo "model $name: pass, $states states in $seconds s"
  else
    if [ "$status" -eq 0 ] || ! grep -Eq "$expect" "$build/$name.log"; then
      echo "model $name: FAIL, the injected fault was not caught as expected (see $build/$name.log)"
      exit 1
    fi
    echo "model $name: fault caught as expected, $states states in $seconds s"
  fi
}

# check the design
run messages fill_messages pass
run pipeline lookup_pipeline pass
run pipeline_two_entries lookup_pipeline pass BANK_COUNT=1 QUEUE_DEPTH=2
run pipeline_two_updates lookup_pipeline pass BANK_COUNT=1 UPDATE_LIMIT=2

# show that each check fails on a known fault
run messages_invalidation_bypass fill_messages \
  "fill arrives after a later invalidation|no way is older than a written invalidation" INJECTED_FAULT=1
run pipeline_no_forwarding lookup_pipeline \
  "tag compare differs from the word at the read edge|hit returns another version" INJECTED_FAULT=1
run pipeline_unhidden_way lookup_pipeline \
  "read of undefined value" INJECTED_FAULT=2
run pipeline_moving_request lookup_pipeline \
  "miss request changed before it was accepted" INJECTED_FAULT=3 QUEUE_DEPTH=2
run pipeline_fill_during_sweep lookup_pipeline \
  "two writers on the bank write port" INJECTED_FAULT=4

echo "model: all runs as expected"
