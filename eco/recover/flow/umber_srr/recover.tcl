# umber_srr recovery

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/recover.tcl
