# Setup paths of the pipe at one corner

source eco/recover/causes/endpoints.tcl
set level $::env(CAUSE_LEVEL)
set netlist $::env(CAUSE_NETLIST)
set mode $::env(CAUSE_MODE)
set out $::env(CAUSE_OUT)
set limit $::env(CAUSE_SLACK_LIMIT)
set platform $::env(FLOW_HOME)/platforms/asap7
set signoff build/signoff/$level.full

# read the sign-off's libraries of the slow corner and its parasitics
# The sign-off times with its own copies of the register libraries, which
# stand under its liberty folder.
set copies $signoff/liberty$platform/lib/NLDM
foreach vt {R L} {
    set prefix $platform/lib/NLDM/asap7sc7p5t
    read_liberty ${prefix}_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty ${prefix}_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty ${prefix}_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $copies/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty ${prefix}_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $::env(CAUSE_VIEWS)/fakeregfile_128x64.lib
read_verilog $netlist
link_design srr_pipe
read_spef $signoff/parasitics/SS.spef

# read the mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc constraints/srr_pipe.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# time the listed pairs of startpoint and endpoint, with the start pin's
# fanout, load, delay and load pins, and stop
if {[info exists ::env(CAUSE_PAIRS)]} {
    set listing [open $::env(CAUSE_PAIRS) r]
    set names [split [gets $listing] \t]
    set channel [open $out/$level.$mode.pairs.tsv w]
    puts $channel "startpoint\tendpoint\tslack\tfanout\tload\tdelay\tstart_loads"
    while {[gets $listing line] >= 0} {
        set row [dict create {*}[join [lmap name $names value [split $line \t] { list $name $value }]]]
        set start [dict get $row startpoint]
        set end [dict get $row endpoint]
        sta::redirect_string_begin
        report_checks -path_delay max -through [endpoint_object $start] -to [endpoint_object $end] -format full \
            -fields {fanout cap slew} -digits 3
        set text [sta::redirect_string_end]
        set figures [list - - - -]
        foreach report_line [split $text \n] {
            if {[regexp {^\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [v^] (\S+)} $report_line -> fanout load delay pin]
                && $pin eq $start} {
                lset figures 1 $fanout
                lset figures 2 $load
                lset figures 3 $delay
            }
            regexp {^\s+(-?[\d.]+)\s+slack} $report_line -> slack
            if {[info exists slack]} {
                lset figures 0 $slack
            }
        }
        unset -nocomplain slack
        set object [endpoint_object $start]
        set net [expr {[string first / $start] < 0 ? [get_nets -quiet $start] : [get_nets -of_objects $object]}]
        set loads [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $load }]
        puts $channel [join [list $start $end {*}$figures [join [lsort $loads] " "]] \t]
    }
    close $listing
    close $channel
    puts "causes: $level $mode pairs of $::env(CAUSE_PAIRS) timed into $out/$level.$mode.pairs.tsv"
    exit
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "causes: %s %s worst setup slack %.2f ps" $level $mode $worst]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap fanout} -digits 2 \
    > $out/$level.$mode.setup.txt

# cells of the new engine, its isolating buffers among them
proc engine_cell {name} {
    return [regexp {^(eco_bist_|u_pipe_bist\.)} $name]
}

# Each path below the limit, with every engine pin that a net of the path
# loads besides the path's own, and the cells along the path.
set channel [open $out/$level.$mode.paths.tsv w]
puts $channel "mode\tendpoint\tstartpoint\tslack\tengine_loads\tpath_cells"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach end $paths {
    set path [$end path]
    set pins [$path pins]
    set on_path [dict create]
    foreach pin $pins {
        dict set on_path [get_full_name $pin] 1
    }
    set loads {}
    set cells {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set cell [get_full_name [$pin instance]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[llength $net] != 1} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_full_name [$load instance]]
            if {[engine_cell $load_cell] && ![dict exists $on_path [get_full_name $load]]} {
                set cap [get_property [$load liberty_port] capacitance]
                lappend loads [format "%s:%.3f" [get_full_name $load] $cap]
            }
        }
    }
    set start [get_full_name [[[$end path] start_path] pin]]
    puts $channel [join [list $mode [get_full_name [$end pin]] $start \
        [format %.2f [sta::time_sta_ui [$end slack]]] [join $loads " "] [join $cells " "]] \t]
}
close $channel
puts "causes: $level $mode [llength $paths] endpoints under $limit ps written to $out/$level.$mode.paths.tsv"
