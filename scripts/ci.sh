#!/bin/bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
logs=build/ci
mkdir -p $logs

# run one check and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# run checks side by side, each into its own log, and count them once all end
side_by_side() {
  local names=() pids=() starts=()
  while [ $# -gt 0 ]; do
    local name=$1 command=$2
    shift 2
    echo "=== $name: $command (side by side)"
    bash -c "$command" > $logs/$name.log 2>&1 &
    names+=("$name")
    pids+=($!)
    starts+=($SECONDS)
  done
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      grep -E '^(PASS|FAIL|SIGNOFF|the |mutant proofs)' $logs/$name.log
      echo "=== $name: passed in $((SECONDS - ${starts[$index]})) s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -30 $logs/$name.log
      echo "=== $name: FAILED in $((SECONDS - ${starts[$index]})) s"
    fi
  done
}

FUNCTION="--only lock,design,bench,coverage,mutants"

step lock signoff lock
# The recovery's configurations take the change's design and benches, which
# the function checks below run; their own check here is the lock.
step lock-recover sh -c "signoff run signoff/srr_pipe_recover.toml --only lock --out build/signoff/ci.srr_pipe_recover \
  && signoff run signoff/umber_srr_recover.toml --only lock --out build/signoff/ci.umber_srr_recover"

# function of release 1.0's frozen design and of the memory test change, on
# its patched copy
step lock-grade sh -c "signoff run signoff/srr_pipe_1g2.toml --only lock --out build/signoff/ci.srr_pipe_1g2 \
  && signoff run signoff/umber_srr_1g2.toml --only lock --out build/signoff/ci.umber_srr_1g2"

step mbist-sources make mbist-sources
step mbist-pipe-bist-rtl make mbist-pipe-bist-rtl
side_by_side \
  function-srr_pipe "signoff run signoff/srr_pipe.toml $FUNCTION --out build/signoff/ci.srr_pipe" \
  function-srr_pipe_mbist "signoff run signoff/srr_pipe_mbist.toml $FUNCTION --out build/signoff/ci.srr_pipe_mbist"
# The mutant proofs of the change run beside the top's function checks, four
# at a time.
side_by_side \
  function-umber_srr "signoff run signoff/umber_srr.toml $FUNCTION --out build/signoff/ci.umber_srr" \
  function-umber_srr_mbist "signoff run signoff/umber_srr_mbist.toml $FUNCTION --out build/signoff/ci.umber_srr_mbist" \
  mbist-mutant-proofs "make -j4 -k mbist-mutant-proofs mbist-mutant-proofs-case"

# the placed pipe and its checks
step function-grade sh -c "make grade-1g2-designs \
  && signoff run signoff/srr_pipe_1g2.toml --only design,bench --out build/signoff/ci.srr_pipe_1g2.bench \
  && make grade-1g2-bench-rtl"

step flow-srr_pipe make ci-flow
step own-checks-on-bad-inputs make ci-checks-case check-floorplan-case own-checks-case recover-cases
step netlist-srr_pipe make netlist-scan-srr_pipe netlist-reset-srr_pipe netlist-scan-srr_pipe-case netlist-reset-srr_pipe-case
step equivalence-srr_pipe make equiv-srr_pipe
step early-srr_pipe make early-srr_pipe
# The top's early run takes the pipe's views from its placed layout.
step early-umber_srr make early-umber_srr BLOCK_VIEW_STAGE=place

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
