# Top change stage before its hold repair

source eco/mbist/flow/umber_srr/config.tcl
source flow/umber_srr/modes.tcl
source eco/recover/causes/endpoints.tcl
set build $::env(CAUSE_OUT)
file mkdir $build

# take other views of the pipe, when asked, to weigh the changed ones
if {[info exists ::env(CAUSE_PIPE_VIEWS)]} {
    set views $::env(CAUSE_PIPE_VIEWS)
}
puts "causes: pipe views from $views"

# Run the stage's own script up to its first hold repair, so that every step
# before it is exactly the stage's, on this folder's build.
set channel [open eco/mbist/flow/bist_eco.tcl r]
set script [read $channel]
close $channel
set cut [string first "\nrepair_timing -hold" $script]
if {$cut < 0 || ![info complete [string range $script 0 $cut]]} {
    puts "causes: FAIL no hold repair to stop at in eco/mbist/flow/bist_eco.tcl"
    exit 1
}
uplevel #0 [string range $script 0 $cut]

# report each scene's worst slack at the cut
puts "causes: before the hold repair"
foreach line [scene_summary] {
    puts "causes: $line"
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/worst.min.txt
foreach scene {fast bist_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -to [all_outputs] -format full_clock_expanded \
        > $build/$scene.outputs.txt
}

# write the endpoints' hold slack in every scene
write_hold_slacks $::env(CAUSE_ENDPOINTS) [scene_names] $build/hold.tsv

# write every output port's worst hold slack over the scenes
set channel [open $build/outputs.tsv w]
puts $channel "port\tslack"
foreach port [all_outputs] {
    puts $channel "[get_full_name $port]\t[get_property $port slack_min]"
}
close $channel

# repair hold as the stage does, to compare with the stage's log
repair_timing -hold -hold_margin $eco_hold_margin
puts "causes: after the hold repair"
foreach line [scene_summary] {
    puts "causes: $line"
}
