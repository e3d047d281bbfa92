# Clock gate copies

# split each listed gate's registers by place among copies of the gate
# A gate whose registers need a tree of their own is clocked that much ahead
# of them, and its enable must arrive that much sooner. Copies that drive
# their registers alone are clocked with the rest of the tree.
set block [ord::get_db_block]
foreach {name copies} $clock_gate_clones {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "clock_gate_clones: the design has no gate $name"
    }
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [[$iterm getBBox] xCenter] $iterm]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set size [expr {int(ceil([llength $sinks] / double($copies)))}]
    for {set index 1} {$index < $copies} {incr index} {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
        set copy_net [odb::dbNet_create $block ${name}_copy${index}_gclk]
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK"} {
                [$copy findITerm $pin] connect $copy_net
            } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        foreach entry [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    puts "clock_gate_clones: $name and [expr {$copies - 1}] copies drive [llength $sinks] registers, $size at most each"
}
