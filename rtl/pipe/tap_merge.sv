// Tap merge

module tap_merge
  import srr_pkg::*;
#(
  parameter int CARRY_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               in_valid,
  input  footprint_t [3:0]   coordinates_in,
  input  logic [CARRY_W-1:0] carry_in,
  output logic               out_valid,
  output footprint_t [3:0]   coordinates_out,
  output logic [15:0][3:0]   first,
  output logic [CARRY_W-1:0] carry_out
);

  localparam int PAIRS = 120;

  logic [15:0][17:0]  tile;
  logic [PAIRS-1:0]   same_tile;
  logic [PAIRS-1:0]   held_same_tile;
  logic               held_clock;

  // number the pairs of a later tap and an earlier one
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // name each tap's tile by its mip and tile position
  always_comb begin
    logic [6:0] tile_x;
    logic [6:0] tile_y;
    for (int tap = 0; tap < 16; tap++) begin
      tile_x = (tap % 2 == 1) ? coordinates_in[tap / 4].x1[13:7] : coordinates_in[tap / 4].x0[13:7];
      tile_y = ((tap / 2) % 2 == 1) ? coordinates_in[tap / 4].y1[13:7] : coordinates_in[tap / 4].y0[13:7];
      tile[tap] = {coordinates_in[tap / 4].mip, tile_y, tile_x};
    end
  end

  // compare every pair of taps
  always_comb begin
    for (int later = 1; later < 16; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same_tile[pair(later, earlier)] = tile[later] == tile[earlier];
      end
    end
  end

  // register the matches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_same_tile <= same_tile;
    coordinates_out <= coordinates_in;
    carry_out <= carry_in;
  end

  // point each tap at the lowest tap with its tile
  always_comb begin
    for (int later = 0; later < 16; later++) begin
      first[later] = 4'(later);
      for (int earlier = later - 1; earlier >= 0; earlier--) begin
        if (held_same_tile[pair(later, earlier)]) begin
          first[later] = 4'(earlier);
        end
      end
    end
  end

endmodule
