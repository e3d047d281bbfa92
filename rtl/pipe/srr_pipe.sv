// Residency resolver pipe

module srr_pipe
  import srr_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 32
) (
  input  logic          tclk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          mbist_mode,
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic          mbist_fail,
  // The scan chains are stitched by the flow, so the RTL leaves them open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]   scan_out,
  input  logic          qin_valid,
  input  logic [229:0]  qin_data,
  output logic          qout_valid,
  output logic [639:0]  qout_data,
  output logic          miss_valid,
  output logic [17:0]   miss_key,
  output logic [4:0]    miss_entry,
  input  logic          miss_ready,
  input  logic          fill_valid,
  input  logic          fill_op,
  input  logic [4:0]    fill_entry,
  input  logic [17:0]   fill_key,
  input  logic [3:0]    fill_min_lod,
  input  logic [63:0]   fill_resident,
  input  logic          slot_valid,
  input  logic [5:0]    slot_index,
  input  logic [12:0]   slot_data,
  output logic          event_quad_dropped,
  output logic          event_miss_dropped
);

  logic                      cg_test_en;
  logic                      accept;
  logic                      sweep_done;

  logic [5:0]                read_index;
  slot_t                     read_entry;

  logic                      pass_valid;
  pass_t                     pass;
  logic [3:0][3:0]           pass_level;
  logic [3:0][23:7]          pass_u;
  logic [3:0][23:7]          pass_v;

  logic                      footprint_valid;
  footprint_t [3:0]          footprint_coordinates;
  pass_t                     footprint_pass;

  logic [3:0]                read_enable;
  logic [3:0][SET_W-1:0]     read_set;
  logic                      select_valid;
  pass_t                     select_pass;
  logic [3:0]                bank_read;
  logic [3:0][REGION_W-1:0]  bank_region;
  logic [3:0]                lookup;
  logic [15:0][1:0]          tap_bank;
  logic [15:0][3:0]          tap_bit;
  logic [15:0]               same_region;
  logic [15:0]               near;

  logic [3:0]                request_valid;
  logic [3:0][KEY_W-1:0]     request_key;
  logic [3:0]                request_way;
  logic                      lookup_valid;
  pass_t                     lookup_pass;
  logic [15:0]               lookup_resident;
  logic [3:0]                lookup_missing;
  logic [3:0][3:0]           lookup_level;

  logic                      clamp_valid;
  pass_t                     clamp_pass;
  logic [15:0]               clamp_resident;
  logic [3:0]                clamp_clamped;
  logic [3:0][3:0]           clamp_level;
  logic [3:0][23:7]          clamp_u;
  logic [3:0][23:7]          clamp_v;
  result_t                   clamp_result;

  logic                      rewrite_valid;
  footprint_t [3:0]          rewrite_coordinates;
  result_t                   rewrite_result;

  logic                      merge_valid;
  footprint_t [3:0]          merge_coordinates;
  logic [15:0][3:0]          merge_first;
  result_t                   merge_result;

  logic [ENTRY_W-1:0]        free_entry;
  logic                      free_valid;
  logic [ENTRY_W-1:0]        way_entry;
  logic                      way_of_entry;
  logic                      fill_write;
  logic [SET_W-1:0]          fill_set;
  logic [3:0][63:0]          fill_word;
  logic [3:0][63:0]          fill_mask;

  logic                      bist_active;
  logic                      bist_read;
  logic [SET_W-1:0]          bist_read_set;
  logic                      bist_write;
  logic [SET_W-1:0]          bist_write_set;
  logic [63:0]               bist_word;
  logic [63:0]               bist_mask;

  logic [3:0]                bank_rd_en;
  logic [3:0][SET_W-1:0]     bank_rd_set;
  logic [3:0][63:0]          bank_word;
  logic [3:0]                bank_wr_en;
  logic [3:0][SET_W-1:0]     bank_wr_set;
  logic [3:0][63:0]          bank_wr_word;
  logic [3:0][63:0]          bank_wr_mask;

  // hold the clock gates open while scan shifts
  assign cg_test_en = test_mode & scan_en;

  // tie the scan outputs low until the flow stitches the chains
  assign scan_out = '0;

  // take quads only after the sweep and outside memory test
  assign accept = sweep_done & ~mbist_mode;

  // register the quad and read its slot (P0, P1)
  slot_table u_slot_table (
    .clk         (tclk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .write_valid (slot_valid),
    .write_index (slot_index),
    .write_data  (slot_data),
    .read_index  (read_index),
    .read_entry  (read_entry)
  );

  quad_input u_quad_input (
    .clk          (tclk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .accept       (accept),
    .qin_valid    (qin_valid),
    .qin_data     (qin_data),
    .slot_index   (read_index),
    .slot_entry   (read_entry),
    .pass_valid   (pass_valid),
    .pass         (pass),
    .quad_dropped (event_quad_dropped)
  );

  // find the footprint at the requested LOD (P2, P3)
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pass_level[p] = pass.pixels[p].lod[7:4];
      pass_u[p] = pass.pixels[p].u;
      pass_v[p] = pass.pixels[p].v;
    end
  end

  footprint #(
    .CARRY_W ($bits(pass_t))
  ) u_footprint_requested (
    .clk         (tclk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .in_valid    (pass_valid),
    .upper_mip   (pass.beat),
    .log2_width  (pass.entry.log2_width),
    .log2_height (pass.entry.log2_height),
    .level       (pass_level),
    .u           (pass_u),
    .v           (pass_v),
    .carry_in    (pass),
    .out_valid   (footprint_valid),
    .coordinates (footprint_coordinates),
    .carry_out   (footprint_pass)
  );

  // read the banks and match the regions (P4, P5)
  bank_select u_bank_select (
    .clk         (tclk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .in_valid    (footprint_valid),
    .coordinates (footprint_coordinates),
    .pass_in     (footprint_pass),
    .read_enable (read_enable),
    .read_set    (read_set),
    .out_valid   (select_valid),
    .pass_out    (select_pass),
    .bank_read   (bank_read),
    .bank_region (bank_region),
    .lookup      (lookup),
    .tap_bank    (tap_bank),
    .tap_bit     (tap_bit),
    .same_region (same_region),
    .near        (near)
  );

  // give the banks to the memory test while it runs
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bist_active) begin
        bank_rd_en[bank] = bist_read;
        bank_rd_set[bank] = bist_read_set;
        bank_wr_en[bank] = bist_write;
        bank_wr_set[bank] = bist_write_set;
        bank_wr_word[bank] = bist_word;
        bank_wr_mask[bank] = bist_mask;
      end else begin
        bank_rd_en[bank] = read_enable[bank];
        bank_rd_set[bank] = read_set[bank];
        bank_wr_en[bank] = fill_write;
        bank_wr_set[bank] = fill_set;
        bank_wr_word[bank] = fill_word[bank];
        bank_wr_mask[bank] = fill_mask[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    residency_bank u_bank (
      .clk     (tclk),
      .rd_en   (bank_rd_en[bank]),
      .rd_set  (bank_rd_set[bank]),
      .rd_word (bank_word[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_set  (bank_wr_set[bank]),
      .wr_word (bank_wr_word[bank]),
      .wr_mask (bank_wr_mask[bank])
    );
  end

  // compare the tags and queue the misses (P6)
  tag_compare u_tag_compare (
    .clk           (tclk),
    .rst_n         (rst_n),
    .cg_test_en    (cg_test_en),
    .in_valid      (select_valid),
    .pass_in       (select_pass),
    .bank_read     (bank_read),
    .bank_region   (bank_region),
    .bank_word     (bank_word),
    .lookup        (lookup),
    .tap_bank      (tap_bank),
    .tap_bit       (tap_bit),
    .same_region   (same_region),
    .near          (near),
    .request_valid (request_valid),
    .request_key   (request_key),
    .request_way   (request_way),
    .out_valid     (lookup_valid),
    .pass_out      (lookup_pass),
    .resident      (lookup_resident),
    .missing       (lookup_missing),
    .level         (lookup_level)
  );

  miss_queue #(
    .DEPTH (MISS_QUEUE_DEPTH)
  ) u_miss_queue (
    .clk                (tclk),
    .rst_n              (rst_n),
    .cg_test_en         (cg_test_en),
    .req_valid          (request_valid),
    .req_key            (request_key),
    .req_way            (request_way),
    .miss_valid         (miss_valid),
    .miss_key           (miss_key),
    .miss_entry         (miss_entry),
    .miss_ready         (miss_ready),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .way_entry          (way_entry),
    .way_of_entry       (way_of_entry),
    .event_miss_dropped (event_miss_dropped)
  );

  // clamp the LOD (P7)
  lod_clamp u_lod_clamp (
    .clk          (tclk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .in_valid     (lookup_valid),
    .pass_in      (lookup_pass),
    .resident_in  (lookup_resident),
    .missing_in   (lookup_missing),
    .level_in     (lookup_level),
    .out_valid    (clamp_valid),
    .pass_out     (clamp_pass),
    .resident_out (clamp_resident),
    .clamped_out  (clamp_clamped)
  );

  // find the footprint at the clamped LOD (P8, P9)
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      clamp_level[p] = clamp_pass.pixels[p].lod[7:4];
      clamp_u[p] = clamp_pass.pixels[p].u;
      clamp_v[p] = clamp_pass.pixels[p].v;
      clamp_result.lod[p] = clamp_pass.pixels[p].lod;
    end
    clamp_result.beat = clamp_pass.beat;
    clamp_result.trilinear = clamp_pass.entry.trilinear;
    clamp_result.slot = clamp_pass.slot;
    clamp_result.tail = clamp_pass.entry.tail;
    clamp_result.clamped = clamp_clamped;
    clamp_result.resident = clamp_resident;
  end

  footprint #(
    .CARRY_W ($bits(result_t))
  ) u_footprint_clamped (
    .clk         (tclk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .in_valid    (clamp_valid),
    .upper_mip   (clamp_pass.beat),
    .log2_width  (clamp_pass.entry.log2_width),
    .log2_height (clamp_pass.entry.log2_height),
    .level       (clamp_level),
    .u           (clamp_u),
    .v           (clamp_v),
    .carry_in    (clamp_result),
    .out_valid   (rewrite_valid),
    .coordinates (rewrite_coordinates),
    .carry_out   (rewrite_result)
  );

  // mark the taps that share a tile (P10)
  tap_merge #(
    .CARRY_W ($bits(result_t))
  ) u_tap_merge (
    .clk             (tclk),
    .rst_n           (rst_n),
    .cg_test_en      (cg_test_en),
    .in_valid        (rewrite_valid),
    .coordinates_in  (rewrite_coordinates),
    .carry_in        (rewrite_result),
    .out_valid       (merge_valid),
    .coordinates_out (merge_coordinates),
    .first           (merge_first),
    .carry_out       (merge_result)
  );

  // register the quad at the pins (P11)
  quad_output u_quad_output (
    .clk         (tclk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .in_valid    (merge_valid),
    .coordinates (merge_coordinates),
    .first       (merge_first),
    .result      (merge_result),
    .qout_valid  (qout_valid),
    .qout_data   (qout_data)
  );

  // write fills, invalidations and the reset sweep
  fill_writer u_fill_writer (
    .clk           (tclk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_op       (fill_op),
    .fill_entry    (fill_entry),
    .fill_key      (fill_key),
    .fill_min_lod  (fill_min_lod),
    .fill_resident (fill_resident),
    .way_entry     (way_entry),
    .way_of_entry  (way_of_entry),
    .wr_en         (fill_write),
    .wr_set        (fill_set),
    .wr_word       (fill_word),
    .wr_mask       (fill_mask),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .sweep_done    (sweep_done)
  );

  // test the four banks
  pipe_bist u_pipe_bist (
    .clk     (tclk),
    .rst_n   (rst_n),
    .start   (mbist_start),
    .active  (bist_active),
    .done    (mbist_done),
    .fail    (mbist_fail),
    .rd_en   (bist_read),
    .rd_set  (bist_read_set),
    .rd_word (bank_word),
    .wr_en   (bist_write),
    .wr_set  (bist_write_set),
    .wr_word (bist_word),
    .wr_mask (bist_mask)
  );

endmodule
