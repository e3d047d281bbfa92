#!/bin/bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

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

step lock signoff lock
step function-srr_pipe signoff run signoff/srr_pipe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.srr_pipe
step function-umber_srr signoff run signoff/umber_srr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.umber_srr
step flow-srr_pipe make ci-flow
step own-checks-on-bad-inputs make ci-checks-case check-floorplan-case own-checks-case
step netlist-srr_pipe make netlist-scan-srr_pipe netlist-reset-srr_pipe netlist-scan-srr_pipe-case netlist-reset-srr_pipe-case
step equivalence-srr_pipe make equiv-srr_pipe
step early-srr_pipe make early-srr_pipe
# The top's early run takes the pipe's views from its placed layout, since
# the routed pipe of a release comes from the engine change on the 1.0
# layouts, which make signoff builds.
step early-umber_srr make early-umber_srr BLOCK_VIEW_STAGE=place

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
