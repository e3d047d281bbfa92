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

# Each configuration runs with the release bars, which include every check
# of a plain run.

# wait for a layout job of the background and count it as a step
layouts=build/layouts
layout_step() {
  local name=$1
  while [ ! -f $layouts/$name.rc ]; do
    sleep 10
  done
  echo "=== $name: $(cat $layouts/$name.command)"
  tail -20 $layouts/$name.log
  if [ "$(cat $layouts/$name.rc)" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $(cat $layouts/$name.time) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $(cat $layouts/$name.time) s"
  fi
}

# run a layout job into its log
layout_job() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" > $layouts/$name.command
  "$@" > $layouts/$name.log 2>&1
  local rc=$?
  echo $((SECONDS - start)) > $layouts/$name.time
  echo $rc > $layouts/$name.rc
}

# release 1.0's frozen design: layouts, their checksums and sign-off
step layout-srr_pipe make gds-srr_pipe
step layout-umber_srr make gds-umber_srr
step own-checks make own-checks-srr_pipe check-channels check-clock-density-umber_srr check-vt-share-umber_srr

# The layouts of the memory test change and of the recovery build in the
# background, beside the sign-off runs, which read only their own inputs. No
# other make runs until they end, since two make runs in one build would
# write the same stage digests.
rm -rf $layouts
mkdir -p $layouts
(
  layout_job mbist-layouts make mbist-sources mbist-layouts
  layout_job recover-layouts make recover-layouts recover-checks
  layout_job grade-layouts make grade-1g2-designs grade-1g2-layouts
) &
background=$!

step signoff-srr_pipe signoff run signoff/srr_pipe.toml --release --out build/signoff/srr_pipe.full
step signoff-umber_srr signoff run signoff/umber_srr.toml --release --out build/signoff/umber_srr.full

# the memory test change: layouts and sign-off
change="$(make -s print-mbist-checked)"
layout_step mbist-layouts
step mbist-signoff-srr_pipe signoff run signoff/srr_pipe_mbist.toml --release --out build/signoff/srr_pipe_mbist.full
step mbist-signoff-umber_srr signoff run signoff/umber_srr_mbist.toml --release --out build/signoff/umber_srr_mbist.full
wait $background
layout_step recover-layouts

# the change's frozen sections and the layouts of releases 1.0 and 1.1
step mbist-frozen-sections sh -c 'make mbist-frozen && git diff --exit-code signoff/srr_pipe_mbist.frozen.toml signoff/umber_srr_mbist.frozen.toml'
step release-checksums make release-checksums

# the change's pipe: own checks and sign-off
step mbist-own-checks-srr_pipe make own-checks-srr_pipe own-checks-case $change
step ir-map-srr_pipe make ir-map IR_LEVEL=srr_pipe IR_RUN=build/signoff/srr_pipe_mbist.full IR_MAP=runs/srr_pipe-ir.png $change

# the change's top: own checks and sign-off
step mbist-own-checks-umber_srr make check-channels check-channels-case check-clock-density-umber_srr \
  check-vt-share-umber_srr $change
step mbist-netlist-checks make netlist-checks netlist-cases netlist-bist-srr_pipe NETLIST_STAGE=final $change
step mbist-pipe-bist-rtl make mbist-pipe-bist-rtl
step mbist-mutant-proofs make -j4 -k mbist-mutant-proofs mbist-mutant-proofs-case
step mbist-repair-buffers make mbist-repair-buffers
step ir-map-umber_srr make ir-map IR_LEVEL=umber_srr IR_RUN=build/signoff/umber_srr_mbist.full IR_MAP=runs/umber_srr-ir.png $change

# timing and clock slew across the hierarchy, from both runs' parasitics
flat="FLAT_TOP=build/signoff/umber_srr_mbist.full FLAT_PIPE=build/signoff/srr_pipe_mbist.full"
step flat-timing make flat-timing flat-timing-case $flat $change
step hierarchy-skew make hier-skew hier-skew-case $flat $change
step clock-slew make -j3 clock-slew clock-slew-case $flat $change

# layout pictures of the change's levels
step pictures make runs/srr_pipe.png runs/umber_srr.png $change

# the recovery: layouts, their timing, frozen sections and buffer record,
# and the earlier releases' layouts again
recover="$(make -s print-recover-checked)"
step recover-frozen-sections sh -c 'make recover-frozen && git diff --exit-code signoff/srr_pipe_recover.frozen.toml signoff/umber_srr_recover.frozen.toml'
step recover-buffers make recover-buffers
step recover-release-checksums make release-checksums release-1.2-checksums

# the recovered pipe: own checks and sign-off
step recover-own-checks-srr_pipe make own-checks-srr_pipe $recover
step recover-signoff-srr_pipe signoff run signoff/srr_pipe_recover.toml --release --out build/signoff/srr_pipe_recover.full
step recover-ir-map-srr_pipe make ir-map IR_LEVEL=srr_pipe IR_RUN=build/signoff/srr_pipe_recover.full \
  IR_MAP=runs/srr_pipe-ir-recover.png $recover

# the recovered top: own checks and sign-off
step recover-own-checks-umber_srr make check-channels check-clock-density-umber_srr check-vt-share-umber_srr $recover
step recover-netlist-checks make netlist-checks netlist-bist-srr_pipe NETLIST_STAGE=final $recover
step recover-signoff-umber_srr signoff run signoff/umber_srr_recover.toml --release --out build/signoff/umber_srr_recover.full
step recover-ir-map-umber_srr make ir-map IR_LEVEL=umber_srr IR_RUN=build/signoff/umber_srr_recover.full \
  IR_MAP=runs/umber_srr-ir-recover.png $recover

# the recovery across the hierarchy
flat="FLAT_TOP=build/signoff/umber_srr_recover.full FLAT_PIPE=build/signoff/srr_pipe_recover.full"
step recover-flat-timing make flat-timing $flat $recover
step recover-hierarchy-skew make hier-skew $flat $recover
step recover-clock-slew make -j3 clock-slew $flat $recover
step recover-pictures make runs/srr_pipe-recover.png runs/umber_srr-recover.png

# causes of the recovery, read from both earlier releases' layouts and runs
step recover-causes make recover-causes

# the 1.2 GHz grade: the readings on release 1.2, its layouts, sign-off and
# own checks
step grade-readings make grade-readings
layout_step grade-layouts
step grade-signoff-srr_pipe signoff run signoff/srr_pipe_1g2.toml --release --out build/signoff/srr_pipe_1g2.full
step grade-signoff-umber_srr signoff run signoff/umber_srr_1g2.toml --release --out build/signoff/umber_srr_1g2.full
step grade-places make grade-1g2-places grade-1g2-places-case
step grade-checks make grade-1g2-checks grade-1g2-checks-case
step grade-bench make grade-1g2-bench grade-1g2-bench-case

[ -n "$failures" ] && echo "failed:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
