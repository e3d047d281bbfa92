// Umber-SRR top level

module umber_srr
  import srr_pkg::*;
(
  input  logic         tclk,
  input  logic         pclk,
  input  logic         trst_n,
  input  logic         prst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [143:0] scan_out,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         qin0_valid,
  input  logic [229:0] qin0_data,
  input  logic         qin1_valid,
  input  logic [229:0] qin1_data,
  input  logic         qin2_valid,
  input  logic [229:0] qin2_data,
  input  logic         qin3_valid,
  input  logic [229:0] qin3_data,

  output logic         qout0_valid,
  output logic [639:0] qout0_data,
  output logic         qout1_valid,
  output logic [639:0] qout1_data,
  output logic         qout2_valid,
  output logic [639:0] qout2_data,
  output logic         qout3_valid,
  output logic [639:0] qout3_data,

  input  logic         upd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] upd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         upd_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic                    test_enable;
  logic                    bridge_reset_in_n;
  logic                    bridge_clock;
  logic                    tclk_reset_n;
  logic                    bridge_tclk_reset_n;
  logic                    bridge_pclk_reset_n;
  logic [3:0]              pipe_reset_n;

  logic                    access_valid;
  logic                    access_write;
  logic [11:0]             access_address;
  logic [31:0]             access_data;
  logic                    response_valid;
  logic [31:0]             response_data;
  logic                    response_error;

  logic                    ready;
  logic                    store_swept;
  logic                    table_sent;
  logic                    slot_write;
  logic [5:0]              slot_write_index;
  logic [SLOT_W-1:0]       slot_write_data;

  logic [3:0]              slot_valid;
  logic [3:0][5:0]         slot_index;
  logic [3:0][SLOT_W-1:0]  slot_data;

  logic [3:0]              miss_valid;
  logic [3:0][KEY_W-1:0]   miss_key;
  logic [3:0][ENTRY_W-1:0] miss_entry;
  logic [3:0]              miss_ready;
  logic [3:0]              fill_valid;
  logic [3:0]              fill_op;
  logic [3:0][ENTRY_W-1:0] fill_entry;
  logic [3:0][KEY_W-1:0]   fill_key;
  logic [3:0][3:0]         fill_min_lod;
  logic [3:0][63:0]        fill_resident;

  logic                    read_valid;
  logic [1:0]              read_pipe;
  logic [KEY_W-1:0]        read_key;
  logic [ENTRY_W-1:0]      read_entry;
  logic                    read_ready;
  logic                    message_valid;
  logic                    message_invalidate;
  logic [1:0]              message_pipe;
  logic [ENTRY_W-1:0]      message_entry;
  logic [KEY_W-1:0]        message_key;
  logic [3:0]              message_min_lod;
  logic [63:0]             message_resident;

  logic [3:0]              quad_dropped;
  logic [3:0]              miss_dropped;

  logic [3:0]              pipe_bist_start;
  logic [3:0]              pipe_bist_done;
  logic [3:0]              pipe_bist_fail;
  logic                    store_bist_start;
  logic                    store_bist_done;
  logic                    store_bist_fail;
  logic [4:0]              engine_fail;

  // open the clock gates for shift
  assign test_enable = test_mode & scan_en;

  // clock the bridge from tclk in test mode
  clock_mux u_bridge_clock_mux (
    .clk0    (pclk),
    .clk1    (tclk),
    .select  (test_mode),
    .clk_out (bridge_clock)
  );

  // synchronize the resets
  assign bridge_reset_in_n = trst_n & prst_n;

  reset_sync u_tclk_reset_sync (
    .clk       (tclk),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tclk_reset_n)
  );

  reset_sync u_bridge_tclk_reset_sync (
    .clk       (tclk),
    .rst_in_n  (bridge_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_tclk_reset_n)
  );

  reset_sync u_bridge_pclk_reset_sync (
    .clk       (bridge_clock),
    .rst_in_n  (bridge_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_pclk_reset_n)
  );

  // register each pipe's reset
  always_ff @(posedge tclk) begin
    pipe_reset_n <= {4{tclk_reset_n}};
  end

  // bridge APB transfers into tclk
  apb_bridge u_apb_bridge (
    .pclk             (bridge_clock),
    .pclk_reset_n     (bridge_pclk_reset_n),
    .tclk             (tclk),
    .tclk_reset_n     (bridge_tclk_reset_n),
    .test_enable      (test_enable),
    .tclk_ready       (ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_error   (response_error)
  );

  // hold the control registers
  control_regs u_control_regs (
    .clk            (tclk),
    .rst_n          (tclk_reset_n),
    .test_enable    (test_enable),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_error (response_error),
    .store_swept    (store_swept),
    .table_sent     (table_sent),
    .ready          (ready),
    .quad_dropped   (quad_dropped),
    .miss_dropped   (miss_dropped),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .engine_fail    (engine_fail),
    .slot_write     (slot_write),
    .slot_index     (slot_write_index),
    .slot_data      (slot_write_data)
  );

  // copy the slots to the pipes
  slot_broadcast u_slot_broadcast (
    .clk         (tclk),
    .rst_n       (tclk_reset_n),
    .test_enable (test_enable),
    .write_valid (slot_write),
    .write_index (slot_write_index),
    .write_data  (slot_write_data),
    .sent        (table_sent),
    .slot_valid  (slot_valid),
    .slot_index  (slot_index),
    .slot_data   (slot_data)
  );

  // store the resident regions
  residency_store u_residency_store (
    .clk                (tclk),
    .rst_n              (tclk_reset_n),
    .test_enable        (test_enable),
    .mbist_mode         (mbist_mode),
    .ready              (ready),
    .swept              (store_swept),
    .update_valid       (upd_valid),
    .update_data        (upd_data[88:0]),
    .update_ready       (upd_ready),
    .read_valid         (read_valid),
    .read_pipe          (read_pipe),
    .read_key           (read_key),
    .read_entry         (read_entry),
    .read_ready         (read_ready),
    .message_valid      (message_valid),
    .message_invalidate (message_invalidate),
    .message_pipe       (message_pipe),
    .message_entry      (message_entry),
    .message_key        (message_key),
    .message_min_lod    (message_min_lod),
    .message_resident   (message_resident),
    .bist_start         (store_bist_start),
    .bist_done          (store_bist_done),
    .bist_fail          (store_bist_fail)
  );

  // route misses and fills
  fill_router u_fill_router (
    .clk                (tclk),
    .rst_n              (tclk_reset_n),
    .test_enable        (test_enable),
    .enable             (ready & ~mbist_mode),
    .miss_valid         (miss_valid),
    .miss_key           (miss_key),
    .miss_entry         (miss_entry),
    .miss_ready         (miss_ready),
    .read_valid         (read_valid),
    .read_pipe          (read_pipe),
    .read_key           (read_key),
    .read_entry         (read_entry),
    .read_ready         (read_ready),
    .message_valid      (message_valid),
    .message_invalidate (message_invalidate),
    .message_pipe       (message_pipe),
    .message_entry      (message_entry),
    .message_key        (message_key),
    .message_min_lod    (message_min_lod),
    .message_resident   (message_resident),
    .fill_valid         (fill_valid),
    .fill_op            (fill_op),
    .fill_entry         (fill_entry),
    .fill_key           (fill_key),
    .fill_min_lod       (fill_min_lod),
    .fill_resident      (fill_resident)
  );

  // run the memory BIST
  mbist_controller u_mbist_controller (
    .clk         (tclk),
    .rst_n       (tclk_reset_n),
    .mbist_mode  (mbist_mode),
    .pipe_start  (pipe_bist_start),
    .pipe_done   (pipe_bist_done),
    .pipe_fail   (pipe_bist_fail),
    .store_start (store_bist_start),
    .store_done  (store_bist_done),
    .store_fail  (store_bist_fail),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .engine_fail (engine_fail)
  );

  // resolve quads in pipe 0 (north)
  srr_pipe u_pipe0 (
    .tclk               (tclk),
    .rst_n              (pipe_reset_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (pipe_bist_start[0]),
    .mbist_done         (pipe_bist_done[0]),
    .mbist_fail         (pipe_bist_fail[0]),
    .scan_in            (scan_in[31:0]),
    .scan_out           (scan_out[31:0]),
    .qin_valid          (qin0_valid),
    .qin_data           (qin0_data),
    .qout_valid         (qout0_valid),
    .qout_data          (qout0_data),
    .miss_valid         (miss_valid[0]),
    .miss_key           (miss_key[0]),
    .miss_entry         (miss_entry[0]),
    .miss_ready         (miss_ready[0]),
    .fill_valid         (fill_valid[0]),
    .fill_op            (fill_op[0]),
    .fill_entry         (fill_entry[0]),
    .fill_key           (fill_key[0]),
    .fill_min_lod       (fill_min_lod[0]),
    .fill_resident      (fill_resident[0]),
    .slot_valid         (slot_valid[0]),
    .slot_index         (slot_index[0]),
    .slot_data          (slot_data[0]),
    .event_quad_dropped (quad_dropped[0]),
    .event_miss_dropped (miss_dropped[0])
  );

  // resolve quads in pipe 1
  srr_pipe u_pipe1 (
    .tclk               (tclk),
    .rst_n              (pipe_reset_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (pipe_bist_start[1]),
    .mbist_done         (pipe_bist_done[1]),
    .mbist_fail         (pipe_bist_fail[1]),
    .scan_in            (scan_in[63:32]),
    .scan_out           (scan_out[63:32]),
    .qin_valid          (qin1_valid),
    .qin_data           (qin1_data),
    .qout_valid         (qout1_valid),
    .qout_data          (qout1_data),
    .miss_valid         (miss_valid[1]),
    .miss_key           (miss_key[1]),
    .miss_entry         (miss_entry[1]),
    .miss_ready         (miss_ready[1]),
    .fill_valid         (fill_valid[1]),
    .fill_op            (fill_op[1]),
    .fill_entry         (fill_entry[1]),
    .fill_key           (fill_key[1]),
    .fill_min_lod       (fill_min_lod[1]),
    .fill_resident      (fill_resident[1]),
    .slot_valid         (slot_valid[1]),
    .slot_index         (slot_index[1]),
    .slot_data          (slot_data[1]),
    .event_quad_dropped (quad_dropped[1]),
    .event_miss_dropped (miss_dropped[1])
  );

  // resolve quads in pipe 2
  srr_pipe u_pipe2 (
    .tclk               (tclk),
    .rst_n              (pipe_reset_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (pipe_bist_start[2]),
    .mbist_done         (pipe_bist_done[2]),
    .mbist_fail         (pipe_bist_fail[2]),
    .scan_in            (scan_in[95:64]),
    .scan_out           (scan_out[95:64]),
    .qin_valid          (qin2_valid),
    .qin_data           (qin2_data),
    .qout_valid         (qout2_valid),
    .qout_data          (qout2_data),
    .miss_valid         (miss_valid[2]),
    .miss_key           (miss_key[2]),
    .miss_entry         (miss_entry[2]),
    .miss_ready         (miss_ready[2]),
    .fill_valid         (fill_valid[2]),
    .fill_op            (fill_op[2]),
    .fill_entry         (fill_entry[2]),
    .fill_key           (fill_key[2]),
    .fill_min_lod       (fill_min_lod[2]),
    .fill_resident      (fill_resident[2]),
    .slot_valid         (slot_valid[2]),
    .slot_index         (slot_index[2]),
    .slot_data          (slot_data[2]),
    .event_quad_dropped (quad_dropped[2]),
    .event_miss_dropped (miss_dropped[2])
  );

  // resolve quads in pipe 3 (south)
  srr_pipe u_pipe3 (
    .tclk               (tclk),
    .rst_n              (pipe_reset_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .mbist_start        (pipe_bist_start[3]),
    .mbist_done         (pipe_bist_done[3]),
    .mbist_fail         (pipe_bist_fail[3]),
    .scan_in            (scan_in[127:96]),
    .scan_out           (scan_out[127:96]),
    .qin_valid          (qin3_valid),
    .qin_data           (qin3_data),
    .qout_valid         (qout3_valid),
    .qout_data          (qout3_data),
    .miss_valid         (miss_valid[3]),
    .miss_key           (miss_key[3]),
    .miss_entry         (miss_entry[3]),
    .miss_ready         (miss_ready[3]),
    .fill_valid         (fill_valid[3]),
    .fill_op            (fill_op[3]),
    .fill_entry         (fill_entry[3]),
    .fill_key           (fill_key[3]),
    .fill_min_lod       (fill_min_lod[3]),
    .fill_resident      (fill_resident[3]),
    .slot_valid         (slot_valid[3]),
    .slot_index         (slot_index[3]),
    .slot_data          (slot_data[3]),
    .event_quad_dropped (quad_dropped[3]),
    .event_miss_dropped (miss_dropped[3])
  );

  // leave the top's own chains to the scan flow
  assign scan_out[143:128] = '0;

endmodule
