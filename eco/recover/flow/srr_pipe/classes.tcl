# srr_pipe endpoint classes of the repair buffers

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/classes.tcl
