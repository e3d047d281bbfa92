# umber_srr timing of the recovery at one corner

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/check.tcl
