# umber_srr choice of the recovery's buffer removals

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/select.tcl
