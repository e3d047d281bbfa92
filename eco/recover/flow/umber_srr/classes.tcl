# umber_srr endpoint classes of the repair buffers

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/classes.tcl
