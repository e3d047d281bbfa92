# umber_srr memory test change on the released layout

source eco/mbist/flow/umber_srr/config.tcl
source flow/umber_srr/modes.tcl

# count the pipes' clock cells with the top's own
proc eco_clock_density {} {
    upvar #0 views views clock_square clock_square clock_square_limit clock_square_limit
    set pipes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "srr_pipe"} {
            lappend pipes $inst
        }
    }
    read_block_clock_cells $pipes $views/srr_pipe.clock_cells.txt $clock_square
    return [report_clock_density {tclk pclk} $clock_square $clock_square_limit]
}

source eco/mbist/flow/bist_eco.tcl
