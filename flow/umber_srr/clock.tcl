# umber_srr clock tree

source flow/umber_srr/config.tcl
source flow/common/setup.tcl
source flow/common/clock_cells.tcl
source flow/umber_srr/modes.tcl

read_db $build/place.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price the tree's wires on M5, which is nearer the routed clock layers than
# the platform's clock wire figure.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a database length in microns
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# add one clock buffer at a place, from one net to another
proc clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm Y] connect $output
    return $inst
}

# Nets are named apart from the buffers that drive them, since a parasitics
# file that gives a net and an instance one name is read wrongly.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# the clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "(tclk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock: no arrival of tclk at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# the pipe's own insertion delay at a corner and clock slew, from its view
# The view gives the earliest and the latest register as tables over the
# slew at the clock pin, and their middle stands for the pipe's registers.
proc pipe_insertion {corner slew} {
    upvar #0 views views
    set channel [open $views/srr_pipe.$corner.lib]
    set text [read $channel]
    close $channel
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "clock: no $kind in the $corner view of the pipe"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            set total [expr {$total + [lindex $values 0]}]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([-0-9.,]+)"\)}]
        if {![regexp $pattern $text -> slews]} {
            error "clock: no template $template in the $corner view of the pipe"
        }
        set slews [split $slews ,]
        set index 1
        while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
            incr index
        }
        set low [lindex $slews [expr {$index - 1}]]
        set high [lindex $slews $index]
        set share [expr {($slew - $low) / ($high - $low)}]
        set before [lindex $values [expr {$index - 1}]]
        set after [lindex $values $index]
        set total [expr {$total + $before + $share * ($after - $before)}]
    }
    return [expr {$total / 2}]
}

# each pipe's registers against the mean of the top's own, in ps
proc clock_balance {corner} {
    upvar #0 pipes pipes
    set mean [mean_clock_arrival tclk $corner]
    set offsets {}
    foreach pipe $pipes {
        set pin [get_pins [$pipe getName]/tclk]
        set arrival [clock_arrival $pin $corner]
        set insertion [pipe_insertion $corner [get_property $pin slew_max]]
        set offset [expr {$arrival + $insertion - $mean}]
        dict set offsets [$pipe getName] $offset
        puts [format "clock: %s %s pin %.1f ps, insertion %.1f ps, registers %+.1f ps from the top's mean %.1f ps" \
            $corner [$pipe getName] $arrival $insertion $offset $mean]
    }
    return $offsets
}

# find the pipes and the trunk's place
set tclk [[$block findBTerm tclk] getNet]
set trunk_x [microns [[[$block findBTerm tclk] getBBox] xCenter]]
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srr_pipe"} {
        lappend pipes $inst
    }
}
set pipes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pipes]

# take the pipes and the store banks off the clock net
# The pipes get their own branches of the trunk, and the banks join the
# register tree after it is built, so that the tree builder puts neither on a
# tree of macros of its own.
foreach pipe $pipes {
    [$pipe findITerm tclk] disconnect
}
set freed [free_macro_clock_pins {fakeram_256x128} {clk}]

# lay the trunk
# A root buffer under the pin drives the trunk down the column to its middle,
# the centre of the four channels. From there the trunk splits north and
# south, and again at the mouths of the channels, so that every channel is
# the same number of buffers and the same length of wire from the root. The
# register tree hangs on the middle of the trunk.
set channels {}
foreach pipe $pipes {
    regexp {(\d+)$} [$pipe getName] -> index
    dict set channels $index [expr {[microns [[$pipe getBBox] yMax]] + $pipe_channel / 2}]
}
lassign [dict values $channels] north_0 north_1 south_0 south_1
set middle_y [expr {($north_0 + $north_1 + $south_0 + $south_1) / 4}]
set root_y [expr {[microns [$core yMax]] - 2.0}]
set root_net [clock_net tclk_root]
set middle_net [clock_net tclk_trunk_middle]
set north_net [clock_net tclk_trunk_north]
set south_net [clock_net tclk_trunk_south]
set root [clock_buffer clock_root $clock_root_buffer $trunk_x $root_y $tclk $root_net]
clock_buffer clock_trunk_middle $clock_root_buffer $trunk_x $middle_y $root_net $middle_net
clock_buffer clock_trunk_north $clock_root_buffer $trunk_x [expr {($north_0 + $north_1) / 2}] $middle_net $north_net
clock_buffer clock_trunk_south $clock_root_buffer $trunk_x [expr {($south_0 + $south_1) / 2}] $middle_net $south_net

set branch_ends {}
foreach pipe $pipes {
    regexp {(\d+)$} [$pipe getName] -> index
    set channel_y [dict get $channels $index]
    set trunk_in [expr {$channel_y > $middle_y ? $north_net : $south_net}]
    set trunk_out [clock_net tclk_channel_$index]
    clock_buffer clock_trunk_$index $clock_root_buffer $trunk_x $channel_y $trunk_in $trunk_out

    # branch along the channel to the pipe's clock pin
    # One buffer above the pin drives it, over a short wire that keeps the
    # edge at the pin sharp.
    set pin [$pipe findITerm tclk]
    set pin_x [microns [[$pin getBBox] xCenter]]
    set branch_end [clock_net tclk_pipe_$index]
    clock_buffer clock_branch_$index $clock_branch_buffer $pin_x $channel_y $trunk_out $branch_end
    $pin connect $branch_end
    dict set branch_ends $index [list $pin_x $channel_y]
}

# move the top's own sinks onto the register tree's root
set registers [clock_net tclk_registers]
foreach iterm [$tclk getITerms] {
    if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect $registers
    }
}
clock_buffer clock_register_root $clock_root_buffer $trunk_x [expr {$middle_y - 3.0}] $middle_net $registers
detailed_placement

# the span of the sinks on a net, the longer side of their box in microns
proc sink_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend xs [[$iterm getBBox] xCenter]
            lappend ys [[$iterm getBBox] yCenter]
        }
    }
    if {[llength $xs] == 0} {
        return 0.0
    }
    return [microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# copy the settings' clock gates
if {[info exists clock_gate_clones]} {
    source flow/common/clock_gate_clones.tcl
}

# collect the nets of the register tree
# The tree takes the register root's net and every net behind the bridge
# clock mux or behind a clock gate with many registers, or with registers
# spread over more than 20 um. A gate whose few registers stand close
# together drives them itself, which keeps the crowd of slot gates free of
# tree buffers.
proc clock_nets_behind {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[clock_nets_behind [$output getNet]]
            }
        }
    }
    return $nets
}
set tree_nets {}
set gated_nets {}
foreach net [clock_nets_behind $registers] {
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne "" && [llength [$net getITerms]] <= $clock_gate_fanout + 1 && [sink_span $net] <= 20.0} {
        lappend gated_nets [list $net $gate]
    } else {
        lappend tree_nets [$net getName]
    }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock: register tree on [llength $tree_nets] nets, [llength $gated_nets] clock gates drive their registers alone"

# stand each gate that drives its registers alone in their middle
# Placed beside its enable logic, a gate drove its registers over up to
# 190 um of bare wire, whose delay the placed estimate put 74 ps above the
# routed one. Beside its registers the wire is short, and the register tree
# carries the clock to the gate.
foreach entry $gated_nets {
    lassign $entry net gate
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend xs [[$iterm getBBox] xCenter]
            lappend ys [[$iterm getBBox] yCenter]
        }
    }
    set box [$gate getBBox]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - [$box getDX]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - [$box getDY]) / 2}]
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement

# add the router's own tree options, where it has a hook file
# The bound on skew keeps the tree builder from spending skew on slack. It
# is the pipe's 30 ps.
set tree_options {}
set register_tree_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
    set tree_options [tool_clock_tree_options 30]
    set register_tree_options [tool_clock_tree_slew $register_tree_slew]
}

# build the trees behind the clock gates and the bridge clock mux
# These come first, so that the register tree counts their delay and the
# registers behind a gate end with the rest.
set gate_nets [lsearch -all -inline -not -exact $tree_nets tclk_registers]
bar_clock_flavours
clock_tree_synthesis -clk_nets $gate_nets -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# build the register tree
# The leaves gather up to 64 sinks within 40 um, since the slot gates stand
# close together and smaller clusters crowd their squares with buffers. The
# tree's sinks include clock gates in the channels, and a net that joins
# gates in two channels runs round a pipe. Estimated at 62 ps, two such nets
# routed at 108 and 105 ps against the 100 ps clock-path limit, so the tree
# aims at 50 ps, which splits them.
proc build_register_tree {} {
    upvar #0 clock_root_buffer root clock_buffers buffers clock_cluster_size size \
        clock_cluster_diameter diameter tree_options options register_tree_options slew_options
    clock_tree_synthesis -clk_nets tclk_registers -root_buf $root -buf_list $buffers \
        -sink_clustering_size $size -sink_clustering_max_diameter $diameter {*}$options {*}$slew_options
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
build_register_tree

# size up the gates that drive their registers alone
# Each takes the next drive strength while the slowest edge at its registers
# is over the limit.
set strengths [lsort -integer -unique [lmap cell [get_lib_cells */ICGx*_ASAP7_75t_R] {
    if {![regexp {^ICGx(\d+)_} [get_name $cell] -> drive]} continue
    set drive
}]]
set resized 0
foreach entry $gated_nets {
    lassign $entry net gate
    while {1} {
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        regexp {^ICGx(\d+)_(.*)$} [[$gate getMaster] getName] -> drive suffix
        set next [lindex $strengths [expr {[lsearch -integer -sorted $strengths $drive] + 1}]]
        if {$worst <= $clock_gate_slew || $next eq ""} {
            break
        }
        $gate swapMaster [[ord::get_db] findMaster ICGx${next}_$suffix]
        incr resized
        estimate_parasitics -placement
    }
}
puts "clock: $resized steps of clock gate size"

# Build the register tree again on the sized gates, since the first tree
# balanced each gate with the delay of its first size, and a sized gate's
# registers came up to 57 ps early.
if {$resized > 0} {
    build_register_tree
}

free_clock_flavours

# hang each store bank on the register tree, behind a buffer of its own
# The buffer stands at the bank's clock pin, so that the pin's 25 fF and its
# long wire load no tree net. Two banks hung on one upper net directly made
# every register behind that net about 55 ps later. Of the tree's nets whose
# driver stands within reach of the pin, the bank takes the one that brings
# its clock nearest the mean arrival of the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival tclk slow]
set tree {}
set pending [list $registers]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend tree [list $net $inst]
        } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
foreach entry $freed {
    set pin [lindex $entry 0]
    set bank [[$pin getInst] getName]
    set name $bank/[[$pin getMTerm] getName]
    set x [[$pin getBBox] xCenter]
    set y [[$pin getBBox] yCenter]
    regexp {\[(\d+)\\?\]} $bank -> index
    set buffer_net [clock_net tclk_memory_$index]
    set buffer [clock_buffer clock_memory_$index BUFx8_ASAP7_75t_R [expr {[microns $x] + 1.0}] [microns $y] "" $buffer_net]
    $pin connect $buffer_net
    set input [$buffer findITerm A]
    set best ""
    foreach candidate $tree {
        lassign $candidate net driver
        lassign [$driver getLocation] driver_x driver_y
        if {[microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $clock_memory_reach} {
            continue
        }
        $input connect $net
        estimate_parasitics -placement
        set offset [expr {[clock_arrival [get_pins $name] slow] - $mean}]
        $input disconnect
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
            set best [list $net $offset]
        }
    }
    if {$best eq ""} {
        error "clock: no tree net within $clock_memory_reach um of $name"
    }
    lassign $best net offset
    $input connect $net
    puts [format "clock: %s on %s, %+.1f ps from the mean" $name [$net getName] $offset]
}
detailed_placement
estimate_parasitics -placement

# delay the clock gates whose registers come early
# A gate that drives its registers alone skips the last level of the tree,
# so a buffer behind it brings its registers back towards the others. The
# gates of the pclk flops have no tclk arrival in the functional mode and
# are left as they are.
set mean [mean_clock_arrival tclk slow]
set delayed 0
foreach entry $gated_nets {
    lassign $entry net gate
    set times {}
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal] && ![catch {clock_arrival $pin slow} time]} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        continue
    }
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$average < $mean - $clock_gate_lead} {
        lassign [$gate getLocation] gate_x gate_y
        insert_buffer -buffer_cell $clock_delay_buffer -net [$net getName] \
            -location [list [microns $gate_x] [microns $gate_y]] -buffer_name clock_gate_delay -net_name tclk_gate_delay
        incr delayed
    }
}
puts "clock: $delayed clock gates delayed by a buffer"
estimate_parasitics -placement


# balance the pipes against the top's registers
# Each round delays the top's registers by the latest pipe's lead, with
# buffers ahead of the register root, and delays every other pipe by the
# rest, with buffers on its branch. The delay of one buffer is measured on
# the registers in each round that adds some.
set step $clock_delay_step
set added {registers {}}
foreach pipe $pipes {
    dict set added [$pipe getName] {}
}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival tclk slow]
    set offsets [clock_balance slow]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
    if {$latest <= $clock_balance_limit && $earliest >= -$clock_balance_limit} {
        break
    }
    set shift [expr {max(0.0, $latest)}]
    set counts [dict create registers [expr {int(round($shift / $step))}]]
    dict for {name offset} $offsets {
        dict set counts $name [expr {int(round(($shift - $offset) / $step))}]
    }
    if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
        break
    }
    puts [format "clock: round %d, the latest pipe %+.1f ps, %.1f ps a buffer, adding %s" $round $latest $step $counts]

    for {set index 0} {$index < [dict get $counts registers]} {incr index} {
        set spot [list [expr {$trunk_x + 2.0}] [expr {$middle_y - 3.0 - 6.0 * (1 + [llength [dict get $added registers]])}]]
        dict lappend added registers [insert_buffer -buffer_cell $clock_delay_buffer \
            -load_pins [get_pins clock_register_root/A] -location $spot \
            -buffer_name clock_register_delay -net_name tclk_register_delay]
    }
    foreach pipe $pipes {
        set name [$pipe getName]
        regexp {(\d+)$} $name -> index
        lassign [dict get $branch_ends $index] pin_x channel_y
        for {set buffer 0} {$buffer < [dict get $counts $name]} {incr buffer} {
            set spot [list [expr {$pin_x - 6.0 * (1 + [llength [dict get $added $name]])}] $channel_y]
            dict lappend added $name [insert_buffer -buffer_cell $clock_delay_buffer \
                -load_pins [get_pins clock_branch_$index/A] -location $spot \
                -buffer_name clock_branch_${index}_delay -net_name tclk_pipe_${index}_delay]
        }
    }
    if {[dict get $counts registers] > 0} {
        estimate_parasitics -placement
        set step [expr {([mean_clock_arrival tclk slow] - $mean) / [dict get $counts registers]}]
    }
}
dict for {name buffers} $added {
    puts "clock: [llength $buffers] delay buffers before $name"
}
set_dont_touch [get_cells clock_*]
detailed_placement

# count the pipes' clock cells near their edges
read_block_clock_cells $pipes $views/srr_pipe.clock_cells.txt $clock_square

# spread the clock cells
place_clock_cells {tclk pclk} $clock_square $clock_square_limit
estimate_parasitics -placement
clock_balance slow
clock_balance fast

# Read the constraints of every mode once the tree stands, so that the port
# budgets count from the mean arrival at the registers.
read_modes
estimate_parasitics -placement

# repair setup, then hold, in every mode at both corners
repair_timing -setup
repair_hold $hold_margin
detailed_placement
place_clock_cells {tclk pclk} $clock_square $clock_square_limit
check_placement

# report every mode
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/clock.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/clock.hold.txt
report_clock_skew > $build/reports/clock.skew.txt
set channel [open $build/reports/clock.summary.txt w]
puts $channel [join [scene_summary] \n]
foreach corner {slow fast} {
    dict for {name offset} [clock_balance $corner] {
        puts $channel [format "%s %s registers %+.1f ps from the top's mean" $corner $name $offset]
    }
}
puts $channel "fullest $clock_square um square holds [report_clock_density {tclk pclk} $clock_square $clock_square_limit] clock buffers and inverters"
close $channel
report_design_area >> $build/reports/clock.summary.txt

save_stage clock
write_verilog $build/clock.v
