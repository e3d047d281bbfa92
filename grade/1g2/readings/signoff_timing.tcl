# Endpoint slack on sign-off's extraction

set level $::env(READING_LEVEL)
set mode $::env(READING_MODE)
set corner $::env(READING_CORNER)
set period $::env(READING_PERIOD)
set out $::env(READING_OUT)
set signoff build/signoff/${level}_recover.full
set name $level.$mode.$corner.$period
file mkdir $out
puts "reading: $name"

# read the corner's libraries, the memories and, at the top, the pipe's view
# The sign-off times with its own copies of the register libraries, which
# stand under its liberty folder.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set views build/recover/views
set copies $signoff/liberty$platform/lib/NLDM
foreach vt {R L} {
    set prefix $platform/lib/NLDM/asap7sc7p5t
    read_liberty ${prefix}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty ${prefix}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty ${prefix}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $copies/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty ${prefix}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
if {$level eq "umber_srr"} {
    read_liberty $views/fakeram_256x128.lib
}
read_liberty $views/fakeregfile_128x64.lib
if {$level eq "umber_srr"} {
    read_liberty $views/srr_pipe.[dict get {SS slow FF fast} $corner].lib
}

# read sign-off's database of the layout and its extraction
# The port budgets' reference register leaves the memories out only where
# the database is loaded, so the netlist alone would move it.
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef

# take the mode's constraints, with the tclk period changed when asked
set sdc constraints/$level.$mode.sdc
if {$period ne "built"} {
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set count [regsub -line {^(create_clock -name tclk -period )1000( )} $text "\\1$period\\2" text]
    if {$count != 1} {
        puts "reading: FAIL $sdc has no tclk clock of 1000 ps to change"
        exit 1
    }
    set sdc $out/$name.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}

# read the constraints on the built clock tree, as sign-off times them
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sign-off reads the extraction again after the constraints, since a net's
# reduced model taken while they are read would miss a later load.
read_spef $signoff/parasitics/$corner.spef

# the master of a path's pin, or "port"
proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}

# write every endpoint's worst path at the corner's check
# Setup is read at SS and hold at FF. An endpoint can end paths of several
# groups, so the least slack of them is kept.
set side [dict get {SS max FF min} $corner]
set worst {}
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] end] <= $slack} {
        continue
    }
    set start [[[$end path] start_path] pin]
    dict set worst $endpoint [list [pin_cell [$end pin]] [get_full_name $start] [pin_cell $start] [$end check_role] $slack]
}
set channel [open $out/$name.tsv w]
puts $channel "endpoint\tend_cell\tstartpoint\tstart_cell\tcheck\tslack"
dict for {endpoint row} $worst {
    lset row end [format %.3f [lindex $row end]]
    puts $channel [join [list $endpoint {*}$row] \t]
}
close $channel
puts [format "reading: %s worst %s slack %.2f ps over %d endpoints" $name [dict get {max setup min hold} $side] \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [dict size $worst]]

# report the ports' worst paths, which show the register that their budgets count from
report_checks -path_delay $side -from [all_inputs] -format full_clock_expanded -digits 3 > $out/$name.inputs.txt
report_checks -path_delay $side -to [all_outputs] -format full_clock_expanded -digits 3 > $out/$name.outputs.txt

# report the worst setup paths, and the worst from a memory, with their wire and cell delays
if {$side eq "max"} {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full -fields {input_pins} \
        -digits 3 > $out/$name.worst.txt
    report_checks -path_delay max -from [get_cells -filter "ref_name =~ fake*" *] -format full -fields {input_pins} \
        -digits 3 > $out/$name.memory.txt
}
