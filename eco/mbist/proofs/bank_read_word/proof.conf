TOP=srr_pipe
CUT="slot_table* *u_footprint_clamped lod_clamp* tap_merge* quad_output* fill_writer*"
HARNESS="harness/pipe_modes.sv bank_read_word/harness.sv"
CONNECT="u_harness.input_valid=u_quad_input.input_valid u_harness.scale_valid=u_footprint_requested.scale_valid
  u_harness.select_valid_inner=u_bank_select.select_valid u_harness.select_read=u_bank_select.select_read
  u_harness.read_pending=g_bank[2].u_bank.read_pending u_harness.request_valid=u_miss_queue.request_valid
  u_harness.issuing=u_pipe_bist.issuing u_harness.finishing=u_pipe_bist.finishing u_harness.check=u_pipe_bist.check"
AGREE="g_bank?2?.u_bank.rd_word=u_harness.pending_before u_miss_queue.request_way=u_harness.way_used"
HOLD="scan_en=0"
ENGINE=dprove
TIMEOUT=2400
PDR_TIMEOUT=1500
