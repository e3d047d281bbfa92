#!/bin/sh
# Netlist simulation

set -eu

# take the file list and the testbench top, pass the rest on as plusargs
filelist=$1
top=$2
shift 2

# run from the unknown state without the cell models' timing, on four threads
exec "${POPPY:-poppy}" sim -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps \
  -f "$filelist" --top "$top" "$@"
