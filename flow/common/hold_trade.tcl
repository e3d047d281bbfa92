# Hold traded for setup

# speed up the hold buffers ahead of the settings' endpoints that miss the
# trade's setup margin, one step at a time while hold stays above the
# settings' floor
# A hold buffer of x4 drive into a single pin is slower than an x2 at both
# corners, so the x2 gives setup back for a few ps of hold. Where the
# settings list faster flavours, a buffer also takes them in turn, where
# the x2 would take too much hold or after it: a lower
# Vt speeds a cell up by a larger share at SS than at FF, so it gives more
# setup at SS for the hold that it takes at FF. The margin is the ECO's
# setup margin unless the settings give the trade its own.
set trade_margin $eco_setup_margin
if {[info exists hold_trade_margin]} {
    set trade_margin $hold_trade_margin
}
set trade_flavours {}
if {[info exists hold_trade_flavours]} {
    set trade_flavours $hold_trade_flavours
}

# the faster masters of a hold buffer, in the order tried: the x2 of an x4
# of the same flavour, then the same size in the next listed flavour
proc hold_trade_steps {master flavours} {
    if {![regexp {^(BUFx(\d+)\w*_ASAP7_75t_)(\w+)$} $master -> stem drive flavour]} {
        return {}
    }
    set steps {}
    if {[regexp {^BUFx4_(ASAP7_75t_\w+)$} $master -> suffix]} {
        lappend steps BUFx2_$suffix
    }
    set index [lsearch -exact $flavours $flavour]
    if {$index >= 0 && $index + 1 < [llength $flavours]} {
        lappend steps $stem[lindex $flavours [expr {$index + 1}]]
    }
    return $steps
}

set traded 0
set flavoured 0
foreach pin [get_pins $hold_trade_pins] {
    set net [get_nets -of_objects $pin]
    while {[get_property $pin slack_max] < $trade_margin} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![string match BUF* $master]} {
            break
        }
        if {[string match hold* [get_full_name $inst]]} {
            set stepped 1
            while {$stepped && [get_property $pin slack_max] < $trade_margin} {
                set stepped 0
                foreach next [hold_trade_steps $master $trade_flavours] {
                    if {[get_lib_cells -quiet */$next] eq ""} {
                        continue
                    }
                    replace_cell $inst $next
                    if {[get_property $pin slack_min] < $hold_trade_floor} {
                        replace_cell $inst $master
                        continue
                    }
                    if {[string match BUFx2_* $next] && [string match BUFx4_* $master]} {
                        incr traded
                    } else {
                        incr flavoured
                    }
                    set master $next
                    set stepped 1
                    break
                }
            }
        }
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
}
puts "hold_trade: $traded hold buffers downsized, $flavoured steps to a faster flavour"
