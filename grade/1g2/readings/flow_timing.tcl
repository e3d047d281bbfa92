# Endpoint slack in the router's own timer

set level $::env(READING_LEVEL)
set wires $::env(READING_WIRES)
set out $::env(READING_OUT)
source eco/recover/flow/$level/config.tcl

# The level's settings ask for more threads than the readings may take.
set threads 4
source flow/common/setup.tcl
source eco/recover/flow/modes.tcl
set name flow.$level.$corner.$wires
file mkdir $out
puts "reading: $name"

# time release 1.2's final database in every mode at the session's corner
# The constraints come first and the wires after them, as the recovery's
# timing stage reads them.
read_db build/recover/$level/final.odb
set ::clock_tree_built 1
recover_read_modes

# take the router's own extraction, or sign-off's
if {$wires eq "own"} {
    read_routed_parasitics $out/$name.spef
} else {
    read_spef build/signoff/${level}_recover.full/parasitics/[dict get {slow SS fast FF} $corner].spef
}
foreach line [recover_scene_summary] {
    puts "reading: $name $line"
}

# write every endpoint's slack in each mode, setup at SS and hold at FF
set side [dict get {slow max fast min} $corner]
foreach scene [sta::scenes] {
    set mode [sta::scene_mode_name $scene]
    report_checks -path_delay $side -scenes [$scene name] -group_path_count 100000000 -endpoint_path_count 1 \
        -format end -digits 3 > $out/$name.$mode.end.txt
    report_checks -path_delay $side -scenes [$scene name] -from [all_inputs] -format full_clock_expanded \
        -digits 3 > $out/$name.$mode.inputs.txt
    report_checks -path_delay $side -scenes [$scene name] -to [all_outputs] -format full_clock_expanded \
        -digits 3 > $out/$name.$mode.outputs.txt
}
