#!/bin/bash
# Known miss of the pipe memory test

set -u
cd "$(dirname "$0")/.."

# take the simulator and cell models from the Makefile
simulator=${NETLIST_SIMULATOR:?}
cell_models=${CELL_MODELS:?}
out=${1:-build/bist_miss}
mkdir -p "$out"
echo "bist_miss: the BIST run with faults between neighbouring words of a pipe bank"

# list the RTL, the cell models of the wrappers, the memory models and the bench
python3 - "$out/files.f" $cell_models <<'PY'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + sys.argv[2:] + design["bench"]["files"]
seen = []
for name in files:
    if name not in seen:
        seen.append(name)
open(sys.argv[1], "w").write("\n".join(seen) + "\n")
PY

# run the bench, which must fail on the faults that the pipe engines miss
timeout 900 "$simulator" "$out/files.f" umber_srr_tb +test=bist +seed=1 +neighbour_faults > "$out/bist.log" 2>&1
status=$?
grep -E "BIST with|BENCH (PASS|FAIL)|mbist_fail|STATUS" "$out/bist.log" | head -40
if grep -q "BENCH FAIL" "$out/bist.log"; then
  echo "bist_miss: the pipe engines miss faults between neighbouring words, a known miss of the design"
  exit 0
fi
echo "bist_miss: FAIL the run did not show the known miss (exit $status), see $out/bist.log"
exit 1
