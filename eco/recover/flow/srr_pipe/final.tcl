# srr_pipe fill and final database of the recovery

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/final.tcl
