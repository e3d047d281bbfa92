# srr_pipe hold mend of the recovery

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/mend.tcl
