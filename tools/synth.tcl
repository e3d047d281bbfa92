# Synthesis of one level

# take the level's settings from tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_REPORTS)
file mkdir $out

# read the slow corner, macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# bar cells
# DFFHQx4 has no scan twin and the scan flops are swapped in after the
# floorplan, so every register maps to DFFHQN. The smallest drives are barred
# as on the platform. Latches never map, and the clock gates come only from
# the wrappers in the RTL (no gating is inferred).
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    SDF*
    DHL*
    DLL*
}

# tie each constant output apart
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# read the sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes -no_translate_off {*}$::env(SYNTH_SOURCES)

# keep the registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the layout's netlist can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_thread_count $::env(SYNTH_THREADS)

# read the main mode's constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv

# write the netlist and the reference for the equivalence check
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out/reference.findings $out/reference.v
