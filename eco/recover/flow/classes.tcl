# Endpoint classes of the repair buffers on the change's layout
#
# The level's script sets its configuration and sources this file. Each
# buffer is followed through buffers and inverters to the pins that it
# feeds, and each such pin gets a class.

source flow/common/setup.tcl
source flow/common/clock_cells.tcl
source eco/recover/flow/recover_edit.tcl

read_db $start
set block [ord::get_db_block]
recover_read_frozen $frozen_netlist

# the class of a pin that a buffer feeds
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fake* [$master getName]] ? "memory" : "pipe"}]
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate"
    }
    if {[$master isSequential]} {
        switch -glob $pin {
            D { return "register D" }
            SI { return "register SI" }
            SE { return "register SE" }
            RESET* - SET* { return "register reset" }
        }
        return "register $pin"
    }
    return "gate input"
}

# the classes that a buffer's output reaches through buffers and inverters
proc buffer_classes {inst} {
    set classes [dict create]
    set pending [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set classes "output port" 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
                continue
            }
            dict set classes [pin_class $iterm] 1
        }
    }
    return [lsort [dict keys $classes]]
}

set channel [open $build/classes.tsv w]
set count 0
foreach name [recover_candidates $clock_ports] {
    set inst [$block findInst $name]
    set origin [expr {[dict exists $::recover_frozen $name] ? "frozen" : "change"}]
    set classes [buffer_classes $inst]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    puts $channel [join [list $name [recover_kind $name] $origin $class [join $classes ,]] \t]
    incr count
}
close $channel
puts "recover: endpoint classes of $count repair buffers in $build/classes.tsv"
