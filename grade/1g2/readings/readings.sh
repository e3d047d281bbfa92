#!/bin/bash
# Readings of the 1.2 GHz grade

set -u
cd "$(dirname "$0")/../../.."

# take the router from the Makefile
router=${ROUTER:?}
out=${1:-build/1g2/readings}
export FLOW_HOME=${FLOW_HOME:?}
seq_libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
started=$SECONDS

# check the inputs
missing=0
for level in srr_pipe umber_srr; do
  signoff=build/signoff/${level}_recover.full
  files="build/recover/$level/final.odb $signoff/layout/final.odb $signoff/parasitics/SS.spef
    $signoff/parasitics/FF.spef"
  for corner in SS FF; do
    for vt in R L; do
      files="$files $signoff/liberty$seq_libraries/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
    done
    for mode in func bist shift; do
      files="$files $signoff/timing/$mode/$corner/sta.tsv constraints/$level.$mode.sdc"
    done
  done
  for file in $files; do
    if [ ! -s "$file" ]; then
      echo "readings: FAIL missing input $file"
      missing=1
    fi
  done
done
for file in fakeram_256x128.lib fakeregfile_128x64.lib srr_pipe.slow.lib srr_pipe.fast.lib; do
  if [ ! -s "build/recover/views/$file" ]; then
    echo "readings: FAIL missing input build/recover/views/$file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 1

# start the folder empty, so that no earlier result stands in for a failed session
rm -rf "${out:?}/signoff" "${out:?}/flow" "${out:?}/paths" "${out:?}/correlation"
mkdir -p "$out/signoff" "$out/flow"

# OpenSTA on sign-off's database and extraction, one thread a session, four
# side by side: the grade's period in func and bist, and the built period in
# every mode for the comparison with the router
sessions=()
for level in srr_pipe umber_srr; do
  for corner in SS FF; do
    for mode in func bist; do
      sessions+=("$level $mode $corner 833")
    done
    for mode in func bist shift; do
      sessions+=("$level $mode $corner built")
    done
  done
done
echo "readings: ${#sessions[@]} sessions of OpenSTA on sign-off's extraction"
for session in "${sessions[@]}"; do
  read -r level mode corner period <<< "$session"
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  READING_LEVEL=$level READING_MODE=$mode READING_CORNER=$corner READING_PERIOD=$period READING_OUT=$out/signoff \
    openroad -no_init -no_splash -exit -threads 1 grade/1g2/readings/signoff_timing.tcl \
    > "$out/signoff/$level.$mode.$corner.$period.log" 2>&1 &
done
wait
failed=0
for session in "${sessions[@]}"; do
  read -r level mode corner period <<< "$session"
  log=$out/signoff/$level.$mode.$corner.$period.log
  if [ ! -s "$out/signoff/$level.$mode.$corner.$period.tsv" ] || ! grep -q "^reading: .* over" "$log"; then
    grep -E "Error|FAIL" "$log" | head -5
    echo "readings: FAIL session $level $mode $corner $period, see $log"
    failed=1
  fi
done
[ $failed = 0 ] || exit 1
grep -h "^reading: .* over" "$out"/signoff/*.log
echo "readings: OpenSTA sessions done at $((SECONDS - started)) s"

# the router on its own extraction and on sign-off's, one corner a session,
# each on four threads and alone
echo "readings: the router's timer, setup at SS and hold at FF"
for level in srr_pipe umber_srr; do
  for corner in slow fast; do
    for wires in own signoff; do
      log=$out/flow/flow.$level.$corner.$wires.log
      if ! env FLOW_CORNER=$corner READING_LEVEL=$level READING_WIRES=$wires READING_OUT=$out/flow \
        $router grade/1g2/readings/flow_timing.tcl > "$log" 2>&1; then
        grep -E "Error|FAIL" "$log" | head -5
        echo "readings: FAIL router session $level $corner $wires, see $log"
        exit 1
      fi
      grep "^reading: .*worst" "$log"
    done
  done
done
echo "readings: router sessions done at $((SECONDS - started)) s"

# the tables
python3 grade/1g2/readings/paths_table.py "$out" || exit 1
python3 grade/1g2/readings/correlation_table.py "$out" || exit 1
echo "readings: done in $((SECONDS - started)) s"
