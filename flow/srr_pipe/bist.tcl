# srr_pipe memory test change on the released layout

source flow/srr_pipe/config.tcl
source flow/common/bist_eco.tcl
