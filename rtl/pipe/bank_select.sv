// Bank select and region match

module bank_select
  import srr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cg_test_en,
  input  logic                      in_valid,
  input  footprint_t [3:0]          coordinates,
  input  pass_t                     pass_in,
  output logic [3:0]                read_enable,
  output logic [3:0][SET_W-1:0]     read_set,
  output logic                      out_valid,
  output pass_t                     pass_out,
  output logic [3:0]                bank_read,
  output logic [3:0][REGION_W-1:0]  bank_region,
  output logic [3:0]                lookup,
  output logic [15:0][1:0]          tap_bank,
  output logic [15:0][3:0]          tap_bit,
  output logic [15:0]               same_region,
  output logic [15:0]               near
);

  logic [3:0]                      needs_lookup;
  logic [3:0][3:0]                 has_tile;
  logic [3:0][3:0][REGION_W-1:0]   tile_region;
  logic [3:0]                      read_valid;
  logic [3:0][REGION_W-1:0]        read_region;

  logic                            select_valid;
  logic                            select_clock;
  logic [3:0]                      select_read;
  logic [3:0][REGION_W-1:0]        select_region;
  logic [3:0]                      select_lookup;
  logic [3:0][3:0]                 select_mip;
  logic [3:0][1:0][6:0]            select_tile_x;
  logic [3:0][1:0][6:0]            select_tile_y;
  pass_t                           select_pass;

  logic [3:0][6:0]                 tile_mask_x;
  logic [3:0][6:0]                 tile_mask_y;
  logic [3:0][3:0]                 near_pixel;
  logic [15:0][1:0]                match_bank;
  logic [15:0][3:0]                match_bit;
  logic [15:0]                     match_region;
  logic [15:0]                     match_near;
  logic                            out_clock;

  // find the pixels below the tail level
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      needs_lookup[p] = coordinates[p].mip < pass_in.entry.tail;
    end
  end

  // find each pixel's tile of each parity
  always_comb begin
    logic [1:0] parity;
    logic [3:0] region_x;
    logic [3:0] region_y;
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 4; bank++) begin
        parity = 2'(bank);
        region_x = (coordinates[p].x0[7] == parity[0]) ? coordinates[p].x0[13:10] : coordinates[p].x1[13:10];
        region_y = (coordinates[p].y0[7] == parity[1]) ? coordinates[p].y0[13:10] : coordinates[p].y1[13:10];
        has_tile[p][bank] = needs_lookup[p]
                          & ((coordinates[p].x0[7] == parity[0]) | (coordinates[p].x1[7] == parity[0]))
                          & ((coordinates[p].y0[7] == parity[1]) | (coordinates[p].y1[7] == parity[1]));
        tile_region[p][bank] = {coordinates[p].mip, region_y, region_x};
      end
    end
  end

  // give each bank the region of the lowest pixel with a tile there
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_valid[bank] = 1'b0;
      read_region[bank] = '0;
      for (int p = 3; p >= 0; p--) begin
        if (has_tile[p][bank]) begin
          read_valid[bank] = 1'b1;
          read_region[bank] = tile_region[p][bank];
        end
      end
    end
  end

  // read the set of each bank's region
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = in_valid & read_valid[bank];
      read_set[bank] = cache_set({pass_in.slot, read_region[bank]});
    end
  end

  // register the reads beside the memory's own address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_read <= read_valid;
    select_region <= read_region;
    select_lookup <= needs_lookup;
    for (int p = 0; p < 4; p++) begin
      select_mip[p] <= coordinates[p].mip;
      select_tile_x[p][0] <= coordinates[p].x0[13:7];
      select_tile_x[p][1] <= coordinates[p].x1[13:7];
      select_tile_y[p][0] <= coordinates[p].y0[13:7];
      select_tile_y[p][1] <= coordinates[p].y1[13:7];
    end
    select_pass <= pass_in;
  end

  // mask the tile index to the texture's tiles at each bank's read mip
  always_comb begin
    logic [4:0] reach;
    logic [4:0] tiles_x;
    logic [4:0] tiles_y;
    for (int bank = 0; bank < 4; bank++) begin
      reach = {1'b0, select_region[bank][11:8]} + 5'd7;
      tiles_x = ({1'b0, select_pass.entry.log2_width} > reach) ? {1'b0, select_pass.entry.log2_width} - reach : 5'd0;
      tiles_y = ({1'b0, select_pass.entry.log2_height} > reach) ? {1'b0, select_pass.entry.log2_height} - reach : 5'd0;
      tile_mask_x[bank] = ~(7'h7f << tiles_x);
      tile_mask_y[bank] = ~(7'h7f << tiles_y);
    end
  end

  // A pixel is near a bank's region when its sample point at the region's
  // mip lies within four tiles of the region. The bounds are signed and do
  // not wrap, so the lower one is compared with four added to the tile.
  always_comb begin
    logic [3:0] read_mip;
    logic [6:0] column;
    logic [6:0] row;
    logic [7:0] left;
    logic [7:0] top;
    logic       near_x;
    logic       near_y;
    for (int p = 0; p < 4; p++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_mip = select_region[bank][11:8];
        column = 7'(select_pass.pixels[p].u[23:15] >> read_mip) & tile_mask_x[bank];
        row = 7'(select_pass.pixels[p].v[23:15] >> read_mip) & tile_mask_y[bank];
        left = {1'b0, select_region[bank][3:0], 3'b000};
        top = {1'b0, select_region[bank][7:4], 3'b000};
        near_x = ({1'b0, column} + 8'd4 >= left) & ({1'b0, column} <= left + 8'd11);
        near_y = ({1'b0, row} + 8'd4 >= top) & ({1'b0, row} <= top + 8'd11);
        near_pixel[p][bank] = near_x & near_y;
      end
    end
  end

  // match each tap against the region its bank read
  always_comb begin
    logic [6:0] column;
    logic [6:0] row;
    logic [1:0] bank;
    for (int tap = 0; tap < 16; tap++) begin
      column = select_tile_x[tap / 4][tap % 2];
      row = select_tile_y[tap / 4][(tap / 2) % 2];
      bank = {row[0], column[0]};
      match_bank[tap] = bank;
      match_bit[tap] = {row[2:1], column[2:1]};
      match_region[tap] = select_read[bank] & ({select_mip[tap / 4], row[6:3], column[6:3]} == select_region[bank]);
      match_near[tap] = near_pixel[tap / 4][bank];
    end
  end

  // register the matches beside the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= select_valid;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (cg_test_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    bank_read <= select_read;
    bank_region <= select_region;
    lookup <= select_lookup;
    tap_bank <= match_bank;
    tap_bit <= match_bit;
    same_region <= match_region;
    near <= match_near;
    pass_out <= select_pass;
  end

endmodule
