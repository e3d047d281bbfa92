# srr_pipe choice of the recovery's buffer removals

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/select.tcl
