#!/bin/bash
# Hold padding of the top's change

set -u
cd "$(dirname "$0")/../../.."

# take the router, OpenSTA and the Liberty of the repair-buffer count from the Makefile
router=${ROUTER:?}
sta=${STA:-sta}
liberty=${REPAIR_LIBERTY:?}
out=${1:-build/recover/causes/top_hold}
mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:?}
endpoints=$out/endpoints.tsv

# check the inputs
for file in build/umber_srr/final.odb build/umber_srr/final.v build/mbist/umber_srr/final.v \
  build/mbist/umber_srr/bist_patch.tcl build/mbist/umber_srr/bist.log \
  build/views/srr_pipe.fast.lib build/mbist/views/srr_pipe.fast.lib \
  build/signoff/umber_srr.full/parasitics/FF.spef build/signoff/umber_srr_mbist.full/parasitics/FF.spef; do
  if [ ! -s "$file" ]; then
    echo "top_hold: FAIL missing input $file"
    exit 1
  fi
done

# list the hold buffers' endpoints
echo "top_hold: endpoints of the change's repair buffers"
python3 eco/mbist/repair_buffers.py --frozen build/umber_srr/final.v --changed build/mbist/umber_srr/final.v \
  --patch build/mbist/umber_srr/bist_patch.tcl --log build/mbist/umber_srr/bist.log \
  --liberty $liberty --endpoints "$endpoints" > "$out/repair_buffers.txt" \
  || { cat "$out/repair_buffers.txt"; exit 1; }
export CAUSE_ENDPOINTS=$endpoints

# start each state's folder empty, so that no earlier result stands in for a failed session
for state in signoff_1.0 signoff_1.1 router_1.0 flow_1.0 stage stage_views_1.0; do
  rm -rf "${out:?}/$state"
  mkdir -p "$out/$state"
done

# run one session into a log, or stop
session() {
  local log=$1
  shift
  if ! env "$@" > "$log" 2>&1; then
    grep -E "causes: FAIL|Error" "$log" | head -5
    echo "top_hold: FAIL session $log"
    exit 1
  fi
  grep "^causes: .*worst" "$log" | head -1
}

# Each sign-off session is one mode at FF with one thread, three side by
# side, so that no more than four threads run.
signoff_state() {
  local state=$1 level=$2 views=$3 netlist=$4
  echo "top_hold: state $state, sign-off of $level"
  for mode in func shift bist; do
    session "$out/$state/$mode.log" CAUSE_LEVEL=$level CAUSE_MODE=$mode CAUSE_VIEWS=$views \
      CAUSE_NETLIST=$netlist CAUSE_OUT=$out/$state $sta -no_init -exit -threads 1 \
      eco/recover/causes/top_hold_signoff.tcl &
  done
  wait
}
signoff_state signoff_1.0 umber_srr build/views build/umber_srr/final.v
signoff_state signoff_1.1 umber_srr_mbist build/mbist/views build/mbist/umber_srr/final.v
for mode in func shift bist; do
  [ -s "$out/signoff_1.0/$mode.tsv" ] && [ -s "$out/signoff_1.1/$mode.tsv" ] \
    || { echo "top_hold: FAIL no slacks of $mode at sign-off"; exit 1; }
done

# the same sessions in the router, whose port budgets count from another register
echo "top_hold: release 1.0 in the router, one mode at FF"
for mode in func shift bist; do
  session "$out/router_1.0/$mode.log" CAUSE_LEVEL=umber_srr CAUSE_MODE=$mode CAUSE_VIEWS=build/views \
    CAUSE_DB=build/umber_srr/final.odb CAUSE_OUT=$out/router_1.0 $router \
    eco/recover/causes/top_hold_signoff.tcl
done

# release 1.0 in the router as its own last stage times it
echo "top_hold: release 1.0 in the router, both corners and every mode"
session "$out/flow_1.0/flow.log" CAUSE_OUT=$out/flow_1.0 $router eco/recover/causes/top_hold_flow.tcl

# the change stage up to its hold repair, on the changed and on the frozen pipe views
echo "top_hold: the change stage before its hold repair"
stage_run() {
  local state=$1
  shift
  session "$out/$state/stage.log" ECO_START=build/umber_srr/final.odb \
    ECO_PATCH=build/mbist/umber_srr/bist_patch.tcl CAUSE_OUT=$out/$state "$@" \
    $router eco/recover/causes/top_hold_stage.tcl
}
stage_run stage
stage_run stage_views_1.0 CAUSE_PIPE_VIEWS=build/views

# compare the pipe views' clock-to-output arcs and print the tables
python3 eco/recover/causes/top_hold_table.py "$out"
