#!/bin/bash
# Mutant proof

# usage: eco/mbist/proofs/prove.sh NAME [PATCH]
# Only a closed induction exits 0. A counterexample, a time-out, an induction
# that does not close within STEPS or a tool error exits 1.

set -euo pipefail
cd "$(dirname "$0")/../../.."
proofs=eco/mbist/proofs
sources=build/mbist/src

name=$1
patch_file=${2:-$proofs/$name/mutant.patch}

# take the proof's settings
TOP=
CUT=
UNEQUAL=
COMPARE=
HOLD=
HARNESS=
STEPS=8
TIMEOUT=600
CONNECT=
AGREE=
ENGINE=sat
PDR_TIMEOUT=60
source "$proofs/$name/proof.conf"

work=build/mbist/proofs/$name
if [ $# -gt 1 ]; then
  work=build/mbist/proofs/$name.$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# copy the RTL twice and apply the mutant to one copy
echo "$name: applying $patch_file to a copy of the RTL"
for design in original mutant; do
  mkdir -p "$work/$design"
  cp -r $sources/rtl "$work/$design/"
done
patch -p1 --quiet --forward -d "$work/mutant" < "$patch_file"
if diff -rq "$work/original/rtl" "$work/mutant/rtl" > /dev/null; then
  echo "FAIL $name: the patch leaves the RTL unchanged"
  exit 1
fi

# Read one design, cut out the listed instances and the memories, and keep
# each register behind a clock gate as a register with an enable. A cut
# instance's inputs are compared and its outputs are inputs that both designs
# share.
read_design() {
  local design=$1
  local root=$work/$design/rtl
  local files="$root/srr_pkg.sv $(echo $root/lib/*.sv $root/pipe/*.sv $root/top/*.sv) $proofs/models/cells.sv"
  for harness in $HARNESS; do
    files="$files $proofs/$harness"
  done
  echo "read_slang --keep-hierarchy --top $TOP $files"
  echo "hierarchy -top $TOP"
  if [ -n "$CUT" ]; then
    echo "blackbox $CUT"
  fi
  echo "proc"
  echo "flatten"
  for pair in $CONNECT; do
    echo "connect -nounset -set ${pair%=*} ${pair#*=}"
  done
  echo "opt -fast"
  echo "opt_expr -mux_undef"
  echo "formalff -declockgate"
  echo "opt_clean"
  echo "async2sync"
  if [ "$ENGINE" = dprove ]; then
    echo "dffunmap"
  fi
  echo "expose -evert c:* t:\$* %d"
  echo "rename $TOP $2"
  echo "design -stash $2"
}

# Compare the registers of one name as well as the outputs, which lets the
# induction close. COMPARE adds wires of the harness, and UNEQUAL lists the
# registers that the mutant may load differently.
compared="gold/t:\$*ff* %x:+[Q] gate/t:\$*ff* %x:+[Q] %u"
for pattern in $COMPARE; do
  compared="$compared gold/w:$pattern gate/w:$pattern %u %u"
done
unequal=""
for pattern in $UNEQUAL; do
  unequal="$unequal gold/w:$pattern gate/w:$pattern %u %d"
done

# hold the listed inputs in every cycle
held=""
for setting in $HOLD; do
  held="$held -set in_${setting%=*} ${setting#*=}"
done

# The engine 'dprove' proves the miter with ABC's sequential equivalence
# prover: merge_registers.py feeds the mutant's registers from the original's
# (AGREE: only where a condition holds) and asserts that they agree, and the
# prover must show that no assertion of the miter or the harness can fail
# from the start of zeros under the harness's assumptions.
if [ "$ENGINE" = dprove ]; then
  {
    read_design original gold
    read_design mutant gate
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    for setting in $HOLD; do
      echo "delete -port w:in_${setting%=*}"
      echo "connect -set in_${setting%=*} ${setting#*=}"
    done
  } > "$work/miter.ys"
  # the model for the prover: registers start at zero, assumptions become
  # constraints and assertions bad states
  {
    echo "setundef -init -zero"
    echo "scc -select; simplemap; select -clear"
    echo "memory_nordff"
    echo "async2sync"
    echo "chformal -assume -early"
    echo "formalff -setundef -clk2ff -ff2anyinit -hierarchy"
    echo "chformal -live -fair -cover -remove"
    echo "opt_clean"
    echo "setundef -undriven -anyseq"
    echo "formalff -assume"
    echo "flatten"
    echo "setattr -unset keep"
    echo "delete -output"
    echo "opt -full"
    echo "techmap"
    echo "opt -fast"
    echo "memory_map -formal"
    echo "formalff -clk2ff -ff2anyinit"
    echo "simplemap"
    echo "dffunmap"
    echo "aigmap"
    echo "opt_clean"
    echo "stat"
    echo "write_aiger -I -B -zinit -map $work/miter.aim $work/miter.aig"
  } > "$work/aiger.ys"

  echo "$name: proving the mutant equal to the original in $TOP with ABC's dprove"
  start=$(date +%s)
  status=PASS
  PROOF_PREP="$work/miter.ys" PROOF_SAT="script $work/aiger.ys" PROOF_UNEQUAL="$UNEQUAL" PROOF_AGREE="$AGREE" \
    TMPDIR=/tmp yosys -q -l "$work/miter.log" -y $proofs/merge_registers.py > /dev/null 2>&1 || status=FAIL
  if [ "$status" = PASS ]; then
    ( cd "$work" && TMPDIR=/tmp timeout "$TIMEOUT" yosys-abc -c \
      "read_aiger miter.aig; fold; strash; orpos; dc2; dprove -v -T $PDR_TIMEOUT" ) > "$work/proof.log" 2>&1 || status=FAIL
  fi
  seconds=$(( $(date +%s) - start ))
  result=$( { grep -E "merge_registers:|Networks are|UNDECIDED|[Ff]ailed|ERROR" "$work/miter.log" "$work/proof.log" 2>/dev/null || true; } \
    | tail -1 | sed "s/^[^:]*: *//; s/^ *//")
  if [ "$status" = PASS ] && ! grep -q "^Networks are equivalent" "$work/proof.log"; then
    status=FAIL
  fi
  [ "$status" = PASS ] || [ "$seconds" -lt "$TIMEOUT" ] || result="time-out after $TIMEOUT s"
  echo "$status $name: ${result:-no result line} ($seconds s)"
  [ "$status" = PASS ]
  exit
fi

# write the miter and the induction
{
  read_design original gold
  read_design mutant gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "expose -shared $compared$unequal"
  echo "miter -equiv -flatten -make_assert -make_outputs gold gate miter"
  echo "hierarchy -top miter"
  echo "stat"
  echo "sat -tempinduct -prove-asserts -set-assumes -set-init-zero$held -maxsteps $STEPS -timeout $TIMEOUT -show-ports -dump_vcd $work/trace.vcd -verify miter"
} > "$work/proof.ys"

# run the induction
echo "$name: proving the mutant equal to the original in $TOP, induction up to $STEPS steps"
start=$(date +%s)
status=PASS
yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || status=FAIL
seconds=$(( $(date +%s) - start ))

result=$( { grep -E "Induction step proven|model found for base case|Reached maximum number|[Tt]imeout|ERROR" \
  "$work/proof.log" || true; } | grep -v "Called with -verify" | tail -1 | sed "s/^ *//")
if [ "$status" = PASS ] && ! grep -q "Induction step proven: SUCCESS" "$work/proof.log"; then
  status=FAIL
fi
echo "$status $name: ${result:-no result line} ($seconds s)"
[ "$status" = PASS ]
