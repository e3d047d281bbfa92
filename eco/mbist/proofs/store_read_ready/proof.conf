TOP=umber_srr
CUT="srr_pipe* apb_bridge* clock_mux* reset_sync*"
HARNESS=store_read_ready/harness.sv
HOLD="scan_en=0"
STEPS=4
