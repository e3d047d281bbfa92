# Scan flops and chains

# the scan twin of a plain flop's master, or nothing
# SDFH stores on QN as DFFHQN does, so a swap keeps every register's polarity.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[RLS]+)$} [$master getName] -> drive suffix]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

# flops that stay out of the chains, by instance name
proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The router has no scan commands, so the swap edits the database. Each scan
# flop keeps the name of the flop that it replaces.
proc swap_scan_flops {scan_enable {exclude {}}} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "" || [scan_excluded [$inst getName] $exclude]} {
            continue
        }

        # copy the connections onto a scan flop of the same name
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $twin "${name}.scan_swap"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# x and y of an instance's centre
proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock root of a flop: the port or cell behind its clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

proc stitch_scan_chains {chains limit {first 0}} {
    set block [ord::get_db_block]

    # group the scan flops by clock domain, since no chain may mix two
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root $inst] [list {*}[scan_centre $inst] $inst]
        }
    }
    set count 0
    dict for {root flops} $domains {
        incr count [llength $flops]
    }

    # share the chains out by domain size, at least one for each
    set shares {}
    set left $chains
    set domain_count [dict size $domains]
    foreach root [lsort [dict keys $domains]] {
        incr domain_count -1
        set size [llength [dict get $domains $root]]
        set share [expr {max(1, min($left - $domain_count, round(double($chains) * $size / $count)))}]
        if {$domain_count == 0} {
            set share $left
        }
        dict set shares $root $share
        incr left -$share
    }

    set chain $first
    set longest 0
    dict for {root share} $shares {
        set flops [dict get $domains $root]
        set length [expr {([llength $flops] + $share - 1) / $share}]
        if {$length > $limit} {
            error "scan: [llength $flops] flops on $root need chains of $length, over the limit of $limit"
        }
        puts "scan: [llength $flops] flops on $root in $share chains"

        # Cut the flops into strips of equal count from west to east. Each
        # chain runs south along the west half of its strip and back north
        # along the east half, so that both its ends lie at the north edge,
        # where the pins are placed after it.
        set flops [lsort -integer -index 0 $flops]
        for {set strip_index 0} {$strip_index < $share} {incr strip_index} {
            set strip [lrange $flops [expr {$strip_index * $length}] [expr {($strip_index + 1) * $length - 1}]]
            set half [expr {[llength $strip] / 2}]
            set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
            set north [lsort -integer -index 1 [lrange $strip $half end]]
            set order [lmap entry [concat $south $north] { lindex $entry 2 }]
            stitch_chain $block $chain $order
            set longest [expr {max($longest, [llength $order])}]
            incr chain
        }
    }
    puts "scan: $count flops in $chains chains of at most $longest"
}

# chain the flops from scan_in[index] through SI and QN to scan_out[index]
proc stitch_chain {block index order} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName].scan_out"]
            [$flop findITerm QN] connect $net
        }
    }

    # move scan_out off its tie cell onto the last flop
    set output [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}
