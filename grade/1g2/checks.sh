#!/bin/bash
# Own checks of the 1.2 GHz grade

set -u
cd "$(dirname "$0")/../.."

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

grade="$(make -s print-grade-1g2-checked)"
signoff=build/signoff

# each check of a level at both corners in the given modes, as make targets
runs() {
  local check=$1 modes=$2 level=${3:-}
  for mode in $modes; do
    for corner in SS FF; do
      if [ -n "$level" ]; then
        echo "$check.$level.$corner.$mode"
      else
        echo "$check.$mode.$corner"
      fi
    done
  done
}

for part in "$@"; do
  case $part in
    pipe)
      step pipe-layout make -k own-checks-srr_pipe $grade
      step pipe-netlist make -k netlist-scan-srr_pipe netlist-reset-srr_pipe netlist-bist-srr_pipe $grade
      step pipe-bist-rtl make grade-1g2-pipe-bist-rtl $grade
      step pipe-clock-slew make -k -j2 $(runs clock-slew "func shift bist" srr_pipe) $grade
      step pipe-ir-map make ir-map IR_LEVEL=srr_pipe IR_RUN=$signoff/srr_pipe_1g2.full \
        IR_MAP=runs/srr_pipe-ir-1g2.png IR_LABEL="1.2 GHz grade" $grade
      step pipe-picture make runs/srr_pipe-1g2.png $grade
      ;;
    top)
      step top-layout make -k check-clock-density-umber_srr check-vt-share-umber_srr check-vt-share-flat \
        check-channels $grade
      step top-netlist make -k netlist-scan-umber_srr netlist-reset-umber_srr netlist-bist-umber_srr $grade
      step flat-timing make -k -j3 $(runs flat-timing "func bist") $grade
      step hierarchy-skew make -k -j3 $(runs hier-skew "func bist") $grade
      step clock-slew make -k -j3 $(runs clock-slew "func shift bist" umber_srr) $grade
      step top-ir-map make ir-map IR_LEVEL=umber_srr IR_RUN=$signoff/umber_srr_1g2.full \
        IR_MAP=runs/umber_srr-ir-1g2.png IR_LABEL="1.2 GHz grade" $grade
      step top-picture make runs/umber_srr-1g2.png $grade

      # Shift is timed with scan_en free (see scripts/flat_design.tcl).
      step flat-timing-shift make -k -j2 $(runs flat-timing shift) $grade
      step hierarchy-skew-shift make -k -j2 $(runs hier-skew shift) $grade
      ;;
    cases)
      step own-checks-case make -k own-checks-case check-channels-case $grade
      step netlist-cases make netlist-cases $grade
      step constraints-case make grade-1g2-constraints-case $grade
      step flat-timing-case make -k -j3 flat-timing-case flat-untimed-case hier-skew-case $grade
      step clock-slew-case make clock-slew-case $grade
      ;;
    *)
      echo "grade checks: no part $part, only pipe, top and cases"
      exit 1
      ;;
  esac
done

[ -n "$failures" ] && echo "failed:$failures"
echo "grade checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
