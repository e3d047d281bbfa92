# umber_srr hold mend of the recovery

source eco/recover/flow/umber_srr/config.tcl
source eco/recover/flow/mend.tcl
