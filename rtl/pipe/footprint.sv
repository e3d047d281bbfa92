// Bilinear footprint

module footprint
  import srr_pkg::*;
#(
  parameter int CARRY_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               in_valid,
  input  logic               upper_mip,
  input  logic [3:0]         log2_width,
  input  logic [3:0]         log2_height,
  input  logic [3:0][3:0]    level,
  input  logic [3:0][23:7]   u,
  input  logic [3:0][23:7]   v,
  input  logic [CARRY_W-1:0] carry_in,
  output logic               out_valid,
  output footprint_t [3:0]   coordinates,
  output logic [CARRY_W-1:0] carry_out
);

  logic [3:0]         last_level;
  logic [3:0][4:0]    requested;
  logic [3:0][3:0]    mip;
  logic [3:0][3:0]    width_bits;
  logic [3:0][3:0]    height_bits;

  logic               scale_valid;
  logic               scale_clock;
  logic [3:0][3:0]    scale_mip;
  logic [3:0][3:0]    scale_width_bits;
  logic [3:0][3:0]    scale_height_bits;
  logic [3:0][23:7]   scale_u;
  logic [3:0][23:7]   scale_v;
  logic [CARRY_W-1:0] scale_carry;

  logic [3:0][14:0]   scaled_u;
  logic [3:0][14:0]   scaled_v;
  logic [3:0][13:0]   mask_x;
  logic [3:0][13:0]   mask_y;
  footprint_t [3:0]   columns_rows;
  logic               out_clock;

  // choose each pixel's mip, limited to the last level
  assign last_level = (log2_width > log2_height) ? log2_width : log2_height;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      requested[p] = {1'b0, level[p]} + {4'd0, upper_mip};
      mip[p] = (requested[p] > {1'b0, last_level}) ? last_level : requested[p][3:0];
      width_bits[p] = (log2_width > mip[p]) ? log2_width - mip[p] : 4'd0;
      height_bits[p] = (log2_height > mip[p]) ? log2_height - mip[p] : 4'd0;
    end
  end

  // register the mips and coordinates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  clock_gate u_scale_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_mip <= mip;
    scale_width_bits <= width_bits;
    scale_height_bits <= height_bits;
    scale_u <= u;
    scale_v <= v;
    scale_carry <= carry_in;
  end

  // Shift the coordinates to the mip. Bit 0 of a shifted coordinate is then
  // the half texel, and bits 14:1 are its integer texel before the wrap.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      scaled_u[p] = 15'(scale_u[p] >> scale_mip[p]);
      scaled_v[p] = 15'(scale_v[p] >> scale_mip[p]);
      mask_x[p] = ~(14'h3fff << scale_width_bits[p]);
      mask_y[p] = ~(14'h3fff << scale_height_bits[p]);
    end
  end

  // find the two columns and rows around the sample point and wrap them
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      columns_rows[p].mip = scale_mip[p];
      if (scaled_u[p][0]) begin
        columns_rows[p].x0 = scaled_u[p][14:1] & mask_x[p];
        columns_rows[p].x1 = (scaled_u[p][14:1] + 14'd1) & mask_x[p];
      end else begin
        columns_rows[p].x0 = (scaled_u[p][14:1] - 14'd1) & mask_x[p];
        columns_rows[p].x1 = scaled_u[p][14:1] & mask_x[p];
      end
      if (scaled_v[p][0]) begin
        columns_rows[p].y0 = scaled_v[p][14:1] & mask_y[p];
        columns_rows[p].y1 = (scaled_v[p][14:1] + 14'd1) & mask_y[p];
      end else begin
        columns_rows[p].y0 = (scaled_v[p][14:1] - 14'd1) & mask_y[p];
        columns_rows[p].y1 = scaled_v[p][14:1] & mask_y[p];
      end
    end
  end

  // register the footprint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= scale_valid;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (scale_valid),
    .test_en (cg_test_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    coordinates <= columns_rows;
    carry_out <= scale_carry;
  end

endmodule
