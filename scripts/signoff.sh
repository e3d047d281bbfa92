#!/bin/bash
# Rebuild every level and sign it off

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# run one step and count it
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

# the pipe, its own checks and its sign-off
step layout-srr_pipe make gds-srr_pipe
step own-checks-srr_pipe make own-checks-srr_pipe own-checks-case
step signoff-srr_pipe signoff run signoff/srr_pipe.toml --out build/signoff/srr_pipe.full
step ir-map-srr_pipe make ir-map IR_LEVEL=srr_pipe IR_RUN=build/signoff/srr_pipe.full IR_MAP=runs/srr_pipe-ir.png

# the top, its own checks and its sign-off
step layout-umber_srr make gds-umber_srr
step own-checks-umber_srr make check-channels check-channels-case check-clock-density-umber_srr check-vt-share-umber_srr
step netlist-checks make netlist-checks netlist-cases NETLIST_STAGE=final
step signoff-umber_srr signoff run signoff/umber_srr.toml --out build/signoff/umber_srr.full
step ir-map-umber_srr make ir-map IR_LEVEL=umber_srr IR_RUN=build/signoff/umber_srr.full IR_MAP=runs/umber_srr-ir.png

# timing and clock slew across the hierarchy, from both runs' parasitics
step flat-timing make flat-timing flat-timing-case FLAT_TOP=build/signoff/umber_srr.full
step hierarchy-skew make hier-skew hier-skew-case FLAT_TOP=build/signoff/umber_srr.full
step clock-slew make -j3 clock-slew clock-slew-case FLAT_TOP=build/signoff/umber_srr.full

# layout pictures of both levels
step pictures make runs/srr_pipe.png runs/umber_srr.png

[ -n "$failures" ] && echo "failed:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
