#!/bin/bash
# Repair buffers of the pipe's change

set -u
cd "$(dirname "$0")/../../.."

# take each level's Liberty from the Makefile
pipe_liberty=${REPAIR_LIBERTY:?}
top_liberty=${TOP_LIBERTY:?}
out=${1:-build/recover/causes/pipe_buffers}
mkdir -p "$out"

# check the inputs
for level in srr_pipe umber_srr; do
  for file in build/$level/final.v build/mbist/$level/final.v build/mbist/$level/bist_patch.tcl \
    build/mbist/$level/bist.log; do
    if [ ! -s "$file" ]; then
      echo "pipe_buffers: FAIL missing input $file"
      exit 1
    fi
  done
done
top_inputs="--frozen build/umber_srr/final.v --changed build/mbist/umber_srr/final.v \
  --patch build/mbist/umber_srr/bist_patch.tcl --log build/mbist/umber_srr/bist.log --liberty $top_liberty"

# the top's table by release 1.1.1's script, beside this one
# Release 1.1.1 is commit d467847; its script serves the top alone.
git show d467847:eco/mbist/repair_buffers.py > "$out/repair_buffers.d467847.py" || exit 1
python3 "$out/repair_buffers.d467847.py" $top_inputs > "$out/top.d467847.txt" 2>&1 &
python3 eco/mbist/repair_buffers.py $top_inputs > "$out/top.txt" 2>&1 &
wait

# sort the pipe change's buffers
echo "pipe_buffers: the pipe change's repair buffers"
python3 eco/mbist/repair_buffers.py --frozen build/srr_pipe/final.v --changed build/mbist/srr_pipe/final.v \
  --patch build/mbist/srr_pipe/bist_patch.tcl --log build/mbist/srr_pipe/bist.log --liberty $pipe_liberty \
  --endpoints "$out/pipe.endpoints.tsv" | tee "$out/pipe.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# compare the two tops' tables, all but the run time
echo "pipe_buffers: the top's table against release 1.1.1's script"
sed 's/done in [0-9.]* s$/done in - s/' "$out/top.d467847.txt" > "$out/top.d467847.masked"
sed 's/done in [0-9.]* s$/done in - s/' "$out/top.txt" > "$out/top.masked"
if ! grep -q "repair_buffers: hold    all" "$out/top.txt"; then
  echo "pipe_buffers: FAIL the top's table is missing, see $out/top.txt"
  exit 1
fi
if ! diff "$out/top.d467847.masked" "$out/top.masked"; then
  echo "pipe_buffers: FAIL the top's table differs from release 1.1.1's"
  exit 1
fi
echo "pipe_buffers: the top's table equals release 1.1.1's, $(wc -l < "$out/top.txt") lines, all but the run time"
