# Threshold flavour share check

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# take the layout and its views, and the pipe's layout for the flat count
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
set extra_lefs [setting CHECK_LEFS ""]
set pipe_def [setting CHECK_PIPE_DEF ""]
set pipe_lefs [setting CHECK_PIPE_LEFS ""]
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the specification's limit on SLVT cells, in percent of all cells
set limit 35.0

# count the standard cells of a block by flavour
# Fill, decap, taps and macros are no cells of the logic and are left out.
proc flavour_counts {block} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            puts "vt_share: FAIL [$inst getName] has a master of no known flavour, [$master getName]"
            exit 1
        }
        dict incr counts $flavour
    }
    return $counts
}

# print the share of each flavour, the lines of the flat count led by their part
proc report_share {counts {part ""}} {
    set lead [expr {$part eq "" ? "" : "$part "}]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} {
        puts "vt_share: FAIL no standard cells found[expr {$part eq "" ? "" : " in the $part"}]"
        exit 1
    }
    dict for {flavour count} $counts {
        puts [format "vt_share: %s%-2s %6d cells, %5.1f%%" $lead $flavour $count [expr {100.0 * $count / $cells}]]
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "vt_share: %sSLVT %.1f%% of %d cells, limit %.1f%%" $lead $share $cells $::limit]
    return $share
}

foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "vt_share: design $def_file"
set counts [flavour_counts $block]

# judge the level alone
if {$pipe_def eq ""} {
    set share [report_share $counts]
    if {$share > $limit} {
        puts "vt_share: FAIL over the limit"
        exit 1
    }
    puts "vt_share: pass"
    exit 0
}

# read the pipe into a database of its own
# One database holds one block per chip, so the pipe's layout goes into a
# second database with its own copy of the views.
foreach path [concat $pipe_lefs [list $pipe_def]] {
    if {![file exists $path]} {
        puts "vt_share: FAIL missing $path"
        exit 1
    }
}
set pipe_db [odb::dbDatabase_create]
foreach lef [concat $cell_lefs $pipe_lefs] {
    odb::read_lef $pipe_db $lef
}
set pipe_block [[odb::read_def [$pipe_db getTech] $pipe_def] getBlock]
set pipe_name [$pipe_block getName]
set pipe_counts [flavour_counts $pipe_block]
puts "vt_share: pipe $pipe_name from $pipe_def"

# count every copy of the pipe on the flat die
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pipe_name} {
        incr copies
    }
}
if {$copies == 0} {
    puts "vt_share: FAIL no instance of $pipe_name in $def_file"
    exit 1
}
report_share $counts "top's own"
report_share $pipe_counts pipe
set flat $counts
dict for {flavour count} $pipe_counts {
    dict incr flat $flavour [expr {$copies * $count}]
}
puts "vt_share: flat die, the top's own cells and $copies copies of $pipe_name"
set share [report_share $flat flat]
if {$share > $limit} {
    puts "vt_share: FAIL the flat die over the limit"
    exit 1
}
puts "vt_share: flat pass"
