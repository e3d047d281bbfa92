TOP=srr_pipe
CUT="slot_table* quad_input* footprint* bank_select* tag_compare* lod_clamp* tap_merge* quad_output* pipe_bist*"
HARNESS=miss_queue_load/harness.sv
CONNECT="u_harness.message_valid=u_fill_writer.message_valid u_harness.message_op=u_fill_writer.message_op
  u_harness.entry_valid=u_miss_queue.entry_valid u_harness.entry_waiting=u_miss_queue.entry_waiting"
AGREE="u_miss_queue.g_entry?*?.stored_key=u_miss_queue.entry_valid[{}] u_miss_queue.g_entry?*?.stored_way=u_miss_queue.entry_valid[{}]
  u_fill_writer.mask_*=u_fill_writer.wr_en"
HOLD="scan_en=0"
ENGINE=dprove
TIMEOUT=1200
PDR_TIMEOUT=600
