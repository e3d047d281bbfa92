TOP=srr_pipe
CUT="slot_table* quad_input* footprint* bank_select* residency_bank* tag_compare* miss_queue* lod_clamp* tap_merge* quad_output* fill_writer*"
HARNESS="harness/pipe_modes.sv pipe_bist_restart/harness.sv"
HOLD="scan_en=0"
STEPS=6
