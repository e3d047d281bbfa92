# Top hold slack at sign-off

source eco/recover/causes/endpoints.tcl
set level $::env(CAUSE_LEVEL)
set mode $::env(CAUSE_MODE)
set views $::env(CAUSE_VIEWS)
set out $::env(CAUSE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set signoff build/signoff/$level.full
file mkdir $out

# read the sign-off's fast libraries, the memories and the pipe's fast view
# The sign-off times with its own copies of the register libraries, which
# stand under its liberty folder.
set copies $signoff/liberty$platform/lib/NLDM
foreach vt {R L} {
    set prefix $platform/lib/NLDM/asap7sc7p5t
    read_liberty ${prefix}_AO_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty ${prefix}_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    read_liberty ${prefix}_OA_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $copies/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
    read_liberty ${prefix}_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
}
read_liberty $views/fakeram_256x128.lib
read_liberty $views/fakeregfile_128x64.lib
read_liberty $views/srr_pipe.fast.lib

# read the layout and the sign-off's extracted wires
# The router reads the final database, OpenSTA its netlist.
if {[info commands read_db] ne ""} {
    read_db $::env(CAUSE_DB)
} else {
    read_verilog $::env(CAUSE_NETLIST)
    link_design umber_srr
}
read_spef $signoff/parasitics/FF.spef

# read one mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc constraints/umber_srr.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
puts [format "causes: %s %s FF worst hold slack %.2f ps" $level $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# write the endpoints' slack and the worst output path with its reference register
write_hold_slacks $::env(CAUSE_ENDPOINTS) [scene_names] $out/$mode.tsv
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 2 > $out/$mode.outputs.txt
