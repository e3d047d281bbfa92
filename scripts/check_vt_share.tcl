# Threshold flavour share check

# take the layout and its views
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]

# the specification's limit on SLVT cells, in percent of all cells
set limit 35.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $def_file
puts "vt_share: design $def_file"

# count the standard cells by flavour
# Fill, decap, taps and macros are no cells of the logic and are left out.
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "vt_share: FAIL [$inst getName] has a master of no known flavour, [$master getName]"
        exit 1
    }
    dict incr counts $flavour
    incr cells
}
if {$cells == 0} {
    puts "vt_share: FAIL no standard cells found"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "vt_share: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt_share: SLVT %.1f%% of %d cells, limit %.1f%%" $share $cells $limit]
if {$share > $limit} {
    puts "vt_share: FAIL over the limit"
    exit 1
}
puts "vt_share: pass"
