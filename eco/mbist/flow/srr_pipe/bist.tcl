# srr_pipe memory test change on the released layout

source eco/mbist/flow/srr_pipe/config.tcl
source eco/mbist/flow/bist_eco.tcl
