# umber_srr fill and final database of the recovery

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/final.tcl
