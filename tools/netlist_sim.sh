#!/bin/sh
# Netlist simulation

set -eu

# take the file list and the testbench top, pass the rest on as plusargs
filelist=$1
top=$2
shift 2

# run from the unknown state without the cell models' timing, on four threads
# NETLIST_TIMESCALE, where set, is the time scale of every module, the
# bench's own included; else files without one take 1ns/1ps.
timescale="--timescale 1ns/1ps"
if [ -n "${NETLIST_TIMESCALE:-}" ]; then
  timescale="--timescale-override $NETLIST_TIMESCALE"
fi
exec "${POPPY:-poppy}" sim -nospecify --threads 4 --build-threads 4 $timescale \
  -f "$filelist" --top "$top" "$@"
