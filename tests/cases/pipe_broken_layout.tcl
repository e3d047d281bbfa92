# Placed pipe with a misplaced bank and a loose supply pin

source flow/srr_pipe/config.tcl
source flow/common/setup.tcl
read_db $build/place.odb

# move the second bank onto the first and free it
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set first [lindex $banks 0]
set second [lindex $banks 1]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
puts "broken layout: [$second getName] moved onto [$first getName]"

# take one cell's VDD pin off its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
        $pin disconnect
        puts "broken layout: [$inst getName]/VDD disconnected"
        break
    }
}

write_db $build/broken_layout.odb
