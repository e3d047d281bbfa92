# srr_pipe power grid

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay the core grid
# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal), and the
# M6 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# strap the channels beside the outer banks' pins
# The core straps stand 2.3 um from the pins of the two inner banks, but up
# to 3.6 um from those of the outer banks, whose channel rows are then fed
# along their rails alone. A memory's clock buffer at such a row's end
# dropped 0.63% of the supply. One more strap pair at the same distance from
# each outer bank's pin edge feeds those rows.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2 * 0.12 + 0.072}]
foreach bank [list [lindex $banks 0] [lindex $banks 3]] pin_side {east west} {
    set box [$bank getBBox]
    if {$pin_side eq "east"} {
        set strap_x [expr {[$box xMax] / double($dbu) + $channel_strap_distance}]
    } else {
        set strap_x [expr {[$box xMin] / double($dbu) - $channel_strap_distance - $pair_width}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [expr {$strap_x - $core_x0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# join the banks
# M5 straps cross each bank's horizontal M4 supply pins and join the M6
# straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macros -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
