#!/bin/bash
# Netlist check in simulation

set -u

# take the check, level and folder, and the files from the Makefile
check=$1
level=$2
out=$3
expect=${4:-pass}
netlists=${NETLISTS:?}
cell_models=${CELL_MODELS:?}
memory_models=${MEMORY_MODELS:-}
simulator=${NETLIST_SIMULATOR:?}
benches=${NETLIST_BENCHES:-tests/netlist}
extra_plusargs=${NETLIST_PLUSARGS:-}
bench=${level}_tb

start=$SECONDS
mkdir -p "$out"
log=$out/$check.log
echo "netlist_check: $check of $level on $netlists${memory_models:+ with $memory_models}${extra_plusargs:+, $extra_plusargs}"

# stop at once on a missing input, which is a failure
for file in $netlists $memory_models $benches/scan_shift.sv $benches/$bench.sv; do
  if [ ! -f "$file" ]; then
    echo "netlist_check: FAIL $check $level: $file is missing"
    exit 1
  fi
done

# model the other threshold flavours
tclsh scripts/netlist_cells.tcl "$out/cells.v" "$cell_models" "$netlists" || {
  echo "netlist_check: FAIL $check $level: no cell models"
  exit 1
}

# trace the chains for the shift
plusargs="+test=$check"
if [ "$check" = scan ]; then
  tclsh scripts/scan_chains.tcl "$level" "$out/chains.txt" "$cell_models" "$netlists" || {
    echo "netlist_check: FAIL $check $level: the chains do not trace"
    exit 1
  }
  plusargs="$plusargs +chains=$out/chains.txt"
fi
plusargs="$plusargs $extra_plusargs"

# list the sources
{
  echo "$benches/scan_shift.sv"
  echo "$benches/$bench.sv"
  for file in $netlists "$out/cells.v" $cell_models $memory_models; do
    echo "$file"
  done
} > "$out/files.f"

# simulate for half an hour at most, showing the testbench's own lines as they come
timeout 1800 "$simulator" "$out/files.f" "$bench" $plusargs 2>&1 | tee "$log" \
  | grep --line-buffered -E "^($bench|scan_shift):"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

if [ "$status" -eq 0 ] && grep -q "^$bench: PASS $check\$" "$log"; then
  result=pass
elif grep -q "^$bench: FAIL $check," "$log"; then
  result=fail
else
  tail -20 "$log"
  echo "netlist_check: FAIL $check $level: the simulation ended without a result (exit $status), log in $log"
  exit 1
fi

# a bad input must fail the check, and a good one pass it
if [ "$expect" = fail ]; then
  if [ "$result" = fail ]; then
    echo "netlist_check: $check of $level failed the bad input, as it must ($elapsed s)"
    exit 0
  fi
  echo "netlist_check: FAIL $check $level: the bad input passed ($elapsed s)"
  exit 1
fi
if [ "$result" = pass ]; then
  echo "netlist_check: PASS $check $level in $elapsed s"
  exit 0
fi
echo "netlist_check: FAIL $check $level in $elapsed s, log in $log"
exit 1
