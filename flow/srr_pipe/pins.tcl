# srr_pipe pins

# take the pins of an earlier layout, where the settings name them
if {[info exists fixed_pins]} {
    source flow/common/fixed_pins.tcl
    return
}


# constrain the pins to their edges
# Quads enter on the west edge and leave on the east edge. Cache fill, slots,
# events, clock, reset, test and memory test use the north edge, with tclk at
# its middle.
set north_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match $west_pins $name] && ![string match $east_pins $name] && $name ne $clock_pin} {
        lappend north_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*

# put tclk at the middle of the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name $clock_pin -layer [dict get $pin_layers vertical] \
    -location [list $middle $north] -pin_size {0.024 0.084} -force_to_die_boundary

place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical]
