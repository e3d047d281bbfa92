// Quad input register

module quad_input
  import srr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test_en,
  input  logic         accept,
  input  logic         qin_valid,
  // The bits of u and v below half a texel never move a tap, so they are not
  // registered.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [QIN_W-1:0] qin_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   slot_index,
  input  slot_t        slot_entry,
  output logic         pass_valid,
  output pass_t        pass,
  output logic         quad_dropped
);

  pixel_t [3:0] arriving;
  logic         repeat_pass;
  logic         take;

  logic         input_valid;
  logic         input_beat;
  logic         input_clock;
  logic [5:0]   input_slot;
  pixel_t [3:0] input_pixels;

  slot_t        entry;
  logic         pass_clock;

  // split the pixels
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arriving[p].u = qin_data[PIXEL_W*p+7 +: COORD_W-7];
      arriving[p].v = qin_data[PIXEL_W*p+COORD_W+7 +: COORD_W-7];
      arriving[p].lod = qin_data[PIXEL_W*p+2*COORD_W +: LOD_W];
    end
  end

  // A trilinear quad holds the input register for one more cycle to send its
  // upper mip, so a quad arriving in that cycle is dropped and counted.
  assign repeat_pass = input_valid & ~input_beat & slot_entry.trilinear;
  assign take = qin_valid & accept & ~repeat_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_beat <= 1'b0;
      quad_dropped <= 1'b0;
    end else begin
      input_valid <= take | repeat_pass;
      input_beat <= repeat_pass;
      quad_dropped <= qin_valid & accept & repeat_pass;
    end
  end

  // register the quad
  clock_gate u_input_gate (
    .clk     (clk),
    .en      (take),
    .test_en (cg_test_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_slot <= qin_data[QIN_W-1 -: 6];
    input_pixels <= arriving;
  end

  // read the slot table
  assign slot_index = input_slot;

  // give pass B the slot entry that pass A read
  assign entry = input_beat ? pass.entry : slot_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= input_valid;
    end
  end

  clock_gate u_pass_gate (
    .clk     (clk),
    .en      (input_valid),
    .test_en (cg_test_en),
    .gclk    (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass.beat <= input_beat;
    pass.slot <= input_slot;
    pass.entry <= entry;
    pass.pixels <= input_pixels;
  end

endmodule
