# srr_pipe recovery

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/recover.tcl
