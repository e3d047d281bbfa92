# Top hold slack in the frozen flow

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/umber_srr/modes.tcl
source eco/recover/causes/endpoints.tcl
set out $::env(CAUSE_OUT)
file mkdir $out

# time the final layout of release 1.0 as its last stage does, on the
# sign-off's extracted wires, with both corners and every mode
read_db build/umber_srr/final.odb
set ::clock_tree_built 1
read_spef build/signoff/umber_srr.full/parasitics/FF.spef
read_modes
foreach line [scene_summary] {
    puts "causes: $line"
}

# write the endpoints' slack and the worst output paths
write_hold_slacks $::env(CAUSE_ENDPOINTS) [scene_names] $out/hold.tsv
foreach scene {fast bist_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -to [all_outputs] -format full_clock_expanded -digits 2 \
        > $out/$scene.outputs.txt
}
