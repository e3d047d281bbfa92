# Hold traded for setup

# downsize the hold buffers ahead of the settings' endpoints that miss the
# ECO's setup margin, one at a time while hold stays above the settings' floor
# A hold buffer of x4 drive into a single pin is slower than an x2 at both
# corners, so the x2 gives setup back for a few ps of hold.
set traded 0
foreach pin [get_pins $hold_trade_pins] {
    set net [get_nets -of_objects $pin]
    while {[get_property $pin slack_max] < $eco_setup_margin} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![string match BUF* $master]} {
            break
        }
        if {[string match hold* [get_full_name $inst]] && [regexp {^BUFx4_(ASAP7_75t_\w+)$} $master -> suffix]} {
            replace_cell $inst BUFx2_$suffix
            if {[get_property $pin slack_min] < $hold_trade_floor} {
                replace_cell $inst $master
            } else {
                incr traded
            }
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
}
puts "hold_trade: $traded hold buffers downsized"
