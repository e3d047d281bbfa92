#!/bin/bash
# Setup loss of the changed pipe

set -u
cd "$(dirname "$0")/../../.."

# take OpenSTA from the Makefile
sta=${STA:-sta}
out=${1:-build/recover/causes/pipe_setup}
mkdir -p "$out"
rm -f "$out"/*.tsv
export FLOW_HOME=${FLOW_HOME:?}

# check the inputs
for file in build/srr_pipe/final.v build/mbist/srr_pipe/final.v build/views/fakeregfile_128x64.lib \
  build/mbist/views/fakeregfile_128x64.lib build/signoff/srr_pipe.full/parasitics/SS.spef \
  build/signoff/srr_pipe_mbist.full/parasitics/SS.spef; do
  if [ ! -s "$file" ]; then
    echo "pipe_setup: FAIL missing input $file"
    exit 1
  fi
done

# time a release at SS, one mode a session on one thread, three side by side
# Paths under 64.2 ps are kept, 5 ps above release 1.0's worst.
time_release() {
  local level=$1 netlist=$2 views=$3
  echo "pipe_setup: $level at SS"
  for mode in func shift bist; do
    env CAUSE_LEVEL=$level CAUSE_NETLIST=$netlist CAUSE_VIEWS=$views CAUSE_MODE=$mode CAUSE_OUT=$out \
      CAUSE_SLACK_LIMIT=64.2 $sta -no_init -exit -threads 1 eco/recover/causes/pipe_setup.tcl \
      > "$out/$level.$mode.log" 2>&1 &
  done
  wait
  for mode in func shift bist; do
    if [ ! -s "$out/$level.$mode.paths.tsv" ]; then
      grep -E "Error|causes: FAIL" "$out/$level.$mode.log" | head -5
      echo "pipe_setup: FAIL $level $mode, see $out/$level.$mode.log"
      exit 1
    fi
    grep "^causes: " "$out/$level.$mode.log"
  done
}
time_release srr_pipe build/srr_pipe/final.v build/views
time_release srr_pipe_mbist build/mbist/srr_pipe/final.v build/mbist/views

# time both releases' paths in both releases, with the load of their start
# pins, in the two modes that have any
echo "pipe_setup: both releases' paths in both releases"
for mode in func bist; do
  { head -1 "$out/srr_pipe_mbist.$mode.paths.tsv"
    tail -q -n +2 "$out/srr_pipe_mbist.$mode.paths.tsv" "$out/srr_pipe.$mode.paths.tsv"; } > "$out/$mode.pairs.list"
  for level in srr_pipe srr_pipe_mbist; do
    if [ $level = srr_pipe ]; then
      netlist=build/srr_pipe/final.v views=build/views
    else
      netlist=build/mbist/srr_pipe/final.v views=build/mbist/views
    fi
    env CAUSE_PAIRS=$out/$mode.pairs.list CAUSE_LEVEL=$level CAUSE_NETLIST=$netlist \
      CAUSE_VIEWS=$views CAUSE_MODE=$mode CAUSE_OUT=$out CAUSE_SLACK_LIMIT=64.2 \
      $sta -no_init -exit -threads 1 eco/recover/causes/pipe_setup.tcl > "$out/$level.$mode.pairs.log" 2>&1 &
  done
  wait
done
for mode in func bist; do
  for level in srr_pipe srr_pipe_mbist; do
    if [ ! -s "$out/$level.$mode.pairs.tsv" ]; then
      grep -E "Error|causes: FAIL" "$out/$level.$mode.pairs.log" | head -5
      echo "pipe_setup: FAIL $level $mode pairs, see $out/$level.$mode.pairs.log"
      exit 1
    fi
  done
done

# print the tables
python3 eco/recover/causes/pipe_setup_table.py "$out"
