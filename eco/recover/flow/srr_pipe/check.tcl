# srr_pipe timing of the recovery at one corner

source eco/recover/flow/srr_pipe/config.tcl
source eco/recover/flow/check.tcl
