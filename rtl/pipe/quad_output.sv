// Quad output register

module quad_output
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               in_valid,
  input  footprint_t [3:0]   coordinates,
  input  logic [15:0][3:0]   first,
  input  result_t            result,
  output logic               qout_valid,
  output logic [QOUT_W-1:0]  qout_data
);

  quad_out_t quad;
  logic      out_clock;

  // check the layout against the package widths
  if ($bits(tap_t) != TAP_W || $bits(quad_out_t) != QOUT_W) begin : g_layout_error
    $error("quad output layout does not match its width");
  end

  // lay out the taps
  always_comb begin
    logic [13:0] column;
    logic [13:0] row;
    for (int tap = 0; tap < 16; tap++) begin
      column = (tap % 2 == 1) ? coordinates[tap / 4].x1 : coordinates[tap / 4].x0;
      row = ((tap / 2) % 2 == 1) ? coordinates[tap / 4].y1 : coordinates[tap / 4].y0;
      quad.taps[tap].first = first[tap];
      quad.taps[tap].resident = result.resident[tap];
      quad.taps[tap].mip = coordinates[tap / 4].mip;
      quad.taps[tap].tile_y = row[13:7];
      quad.taps[tap].tile_x = column[13:7];
      quad.taps[tap].texel_y = row[6:0];
      quad.taps[tap].texel_x = column[6:0];
    end
  end

  // lay out the pixel and quad fields
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      quad.tail_flags[p] = coordinates[p].mip >= result.tail;
    end
    quad.trilinear = result.trilinear;
    quad.beat = result.beat;
    quad.slot = result.slot;
    quad.clamped = result.clamped;
    quad.lod = result.lod;
  end

  // register the quad at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qout_valid <= 1'b0;
    end else begin
      qout_valid <= in_valid;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    qout_data <= quad;
  end

endmodule
