#!/bin/sh
# Equivalence of a layout netlist with the RTL

set -eu

# take the level, netlist and folder from tools.mk
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder behind build, with its inputs one folder below.
level=$1
netlist=$2
work=$(realpath -m "$3")
synth_reports=$(dirname "$netlist")/synth

rm -rf "$work"
mkdir -p "$work/inputs"

# write the reference from the RTL without the scan outputs
# The chains are compared in functional mode, with scan_en held low, and
# scan_out, which the RTL ties low, leaves both designs.
echo "eqcheck: reference of $level"
lib_options=""
for lib in $LIBS $MACRO_LIBS; do
    lib_options="$lib_options --lib $lib"
done
box_options=""
for box in $BLACKBOXES; do
    box_options="$box_options --blackbox $box"
done
$GATESYN ref --top "$level" $lib_options $box_options --remove-port scan_out --threads "$THREADS" \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" $SOURCES \
    > "$work/reference.log" 2>&1

# copy the netlist with its scan outputs as inner wires
echo "eqcheck: netlist $netlist without scan_out"
tclsh tools/strip_scan_out.tcl "$netlist" "$work/inputs/netlist.v"

# take the hints of synthesis
cp -r "$synth_reports/stages" "$work/inputs/stages"

# write the job
libraries=$(realpath $LIBS $MACRO_LIBS | sed "s/.*/'&',/" | tr '\n' ' ' | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['tclk']
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "eqcheck: proving $level"
cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck: $level is not proved equal (exit $status)"
    exit 1
fi
echo "eqcheck: $level proved equal"
