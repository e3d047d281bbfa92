# umber_srr pins

# constrain the pins to their edges
# Each pipe's quads enter on the west edge and leave on the east edge, level
# with that pipe. The update port, APB, clocks, resets, test and memory test
# use the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "srr_pipe"} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set_io_pin_constraint -pin_names "qin${index}_*" -region left:$low-$high
    set_io_pin_constraint -pin_names "qout${index}_*" -region right:$low-$high
}
set_io_pin_constraint -pin_names $north_pins -region top:*

place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical]
