#!/bin/bash
# Locked testbench at the grade's period

set -u

# take the folder and the parts to run, and the files from the Makefile
out=$1
shift
simulator=${BENCH_SIMULATOR:?}
design=${BENCH_DESIGN:?}
period=${BENCH_PERIOD_NS:?}
misses=${BENCH_MISSES:?}
cell_models=${CELL_MODELS:?}
memory_models=${MEMORY_MODELS:?}
bench_sources=${BENCH_SOURCES:?}
netlists=${BENCH_NETLISTS:-}

passed=0
failed=0
listed=0
failures=""
result=""
elapsed=0
mkdir -p "$out"

fail() {
  failed=$((failed + 1))
  failures="$failures $1"
  echo "bench: FAIL $1: $2"
}

# stop at once on a missing input, which is a failure
need() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "bench: FAIL $file is missing"
      return 1
    fi
  done
}

need "$design" "$misses" || exit 1
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
# the bench's time scale, where the design gives one, for every module
NETLIST_TIMESCALE=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("timescale", ""))' "$design")
export NETLIST_TIMESCALE
[ -n "$NETLIST_TIMESCALE" ] && echo "bench: time scale $NETLIST_TIMESCALE"
tests=$(python3 -c '
import json, sys
for plusarg in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if plusarg.startswith("+test="):
        print(plusarg[len("+test="):])' "$design")
echo "bench: $top, $(echo $tests | wc -w) tests of $design"

# write the file lists of the RTL and of the netlists
rtl_files() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design"
  for file in $cell_models; do
    echo "$file"
  done
}

netlist_files() {
  for file in $netlists "$out/netlist/cells.v" $cell_models $memory_models $bench_sources; do
    echo "$file"
  done
}

# run one test, printing the bench's errors and its last progress line
# The result is pass, fail or none, the last when the run ended without a
# verdict of the bench.
run_test() {
  local files=$1 test=$2 period=$3 log=$4
  local start=$SECONDS
  timeout 900 "$simulator" "$files" "$top" +test=$test +period_ns=$period < /dev/null > "$log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  grep '^BENCH FAIL' "$log" | head -5
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    result=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    result=fail
  else
    tail -5 "$log"
    result=none
  fi
}

# every test on one design, which must pass
run_all() {
  local name=$1 files=$2
  for test in $tests; do
    run_test "$files" "$test" "$period" "$out/$name/$test.log"
    echo "bench: $name $test at $period ns: $result in $elapsed s"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      fail "$name/$test" "see $out/$name/$test.log"
    fi
  done
}

# model the netlists' other threshold flavours
prepare_netlists() {
  need $netlists $memory_models $bench_sources || return 1
  mkdir -p "$out/netlist"
  tclsh scripts/netlist_cells.tcl "$out/netlist/cells.v" "$cell_models" "$netlists" || {
    echo "bench: FAIL no cell models for $netlists"
    return 1
  }
  netlist_files > "$out/netlist/files.f"
}

for part in "$@"; do
  case $part in
    rtl)
      echo "bench: RTL of $design at $period ns"
      mkdir -p "$out/rtl"
      rtl_files > "$out/rtl/files.f"
      run_all rtl "$out/rtl/files.f"
      ;;
    netlist)
      echo "bench: netlists $netlists at $period ns"
      if prepare_netlists; then
        run_all netlist "$out/netlist/files.f"
      else
        fail netlist "the netlists did not build"
      fi
      ;;
    misses)
      # Each listed miss must fail exactly as listed, on the RTL: the bench's
      # one error is the listed message at the listed cycle.
      mkdir -p "$out/rtl" "$out/misses"
      rtl_files > "$out/rtl/files.f"
      while IFS=$'\t' read -r test miss_period cycle message; do
        case $test in ''|'#'*) continue ;; esac
        echo "bench: listed miss $test at $miss_period ns, cycle $cycle: $message"
        run_test "$out/rtl/files.f" "$test" "$miss_period" "$out/misses/$test.$miss_period.log"
        errors=$(grep -c '^BENCH FAIL: cycle' "$out/misses/$test.$miss_period.log")
        if [ "$result" = fail ] && [ "$errors" -eq 1 ] \
          && grep -qx "BENCH FAIL: cycle $cycle: $message" "$out/misses/$test.$miss_period.log" \
          && grep -qx 'BENCH FAIL: 1 errors' "$out/misses/$test.$miss_period.log"; then
          listed=$((listed + 1))
          echo "bench: rtl $test at $miss_period ns: the listed miss, in $elapsed s"
        else
          fail "misses/$test" "$result with $errors errors at $miss_period ns, not the listed miss"
        fi
      done < "$misses"
      ;;
    case)
      # A fault in a copy of a netlist must fail a test of the bench. The run
      # stops at the first test that fails, and a run without a verdict
      # catches nothing.
      echo "bench: netlists with a fault, $netlists, at $period ns, which must fail"
      caught=""
      if prepare_netlists; then
        for test in $tests; do
          run_test "$out/netlist/files.f" "$test" "$period" "$out/netlist/$test.log"
          echo "bench: case $test at $period ns: $result in $elapsed s"
          [ "$result" = pass ] || break
        done
        [ "$result" = fail ] && caught=$test
      fi
      if [ -n "$caught" ]; then
        passed=$((passed + 1))
        echo "bench: the netlists with a fault failed $caught, as they must"
      else
        fail case "the netlists with a fault did not fail a test"
      fi
      ;;
    *)
      echo "bench: no part $part, only rtl, netlist, misses and case"
      exit 1
      ;;
  esac
done

[ -n "$failures" ] && echo "failed:$failures"
echo "bench: $passed passed, $failed failed, $listed listed misses as listed"
[ "$failed" -eq 0 ]
