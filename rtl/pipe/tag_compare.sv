// Tag compare

module tag_compare
  import srr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cg_test_en,
  input  logic                      in_valid,
  input  pass_t                     pass_in,
  input  logic [3:0]                bank_read,
  input  logic [3:0][REGION_W-1:0]  bank_region,
  input  logic [3:0][63:0]          bank_word,
  input  logic [3:0]                lookup,
  input  logic [15:0][1:0]          tap_bank,
  input  logic [15:0][3:0]          tap_bit,
  input  logic [15:0]               same_region,
  input  logic [15:0]               near,
  output logic [3:0]                request_valid,
  output logic [3:0][KEY_W-1:0]     request_key,
  output logic [3:0]                request_way,
  output logic                      out_valid,
  output pass_t                     pass_out,
  output logic [15:0]               resident,
  output logic [3:0]                missing,
  output logic [3:0][3:0]           level
);

  logic [3:0][TAG_W-1:0] tag;
  logic [3:0]            hit;
  logic [3:0][3:0]       bank_level;
  logic [3:0][15:0]      bank_resident;
  logic [15:0]           tap_resident;
  logic [15:0][3:0]      tap_level;
  logic [3:0]            pixel_missing;
  logic [3:0][3:0]       pixel_level;
  logic                  out_clock;

  // compare both ways of each bank
  always_comb begin
    cache_way_t way0;
    cache_way_t way1;
    logic [3:0] chosen_level;
    logic       hit0;
    logic       hit1;
    for (int bank = 0; bank < 4; bank++) begin
      way0 = cache_way_t'(bank_word[bank][31:0]);
      way1 = cache_way_t'(bank_word[bank][63:32]);
      tag[bank] = {pass_in.slot, bank_region[bank][REGION_W-1:SET_W]};
      hit0 = way0.valid & (way0.tag == tag[bank]);
      hit1 = way1.valid & (way1.tag == tag[bank]);
      chosen_level = hit0 ? way0.min_lod : way1.min_lod;
      hit[bank] = bank_read[bank] & (hit0 | hit1);
      bank_level[bank] = (chosen_level == MIN_LOD_TAIL) ? pass_in.entry.tail : chosen_level;
      bank_resident[bank] = hit0 ? way0.resident : way1.resident;
      request_valid[bank] = in_valid & bank_read[bank] & ~(hit0 | hit1);
      request_key[bank] = {pass_in.slot, bank_region[bank]};
      if (!way0.valid) begin
        request_way[bank] = 1'b0;
      end else if (!way1.valid) begin
        request_way[bank] = 1'b1;
      end else begin
        request_way[bank] = tag[bank][0];
      end
    end
  end

  // A tap outside its bank's region is not resident. It takes that region's
  // level only when the bank hit and the tap lies near the region, and the
  // tail level otherwise, with no fill.
  always_comb begin
    logic [1:0] bank;
    for (int tap = 0; tap < 16; tap++) begin
      bank = tap_bank[tap];
      if (!lookup[tap / 4]) begin
        tap_resident[tap] = 1'b1;
        tap_level[tap] = 4'd0;
      end else if (same_region[tap]) begin
        tap_resident[tap] = hit[bank] & bank_resident[bank][tap_bit[tap]];
        tap_level[tap] = hit[bank] ? bank_level[bank] : pass_in.entry.tail;
      end else begin
        tap_resident[tap] = 1'b0;
        tap_level[tap] = (hit[bank] & near[tap]) ? bank_level[bank] : pass_in.entry.tail;
      end
    end
  end

  // gather each pixel's taps
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel_missing[p] = ~&tap_resident[4*p +: 4];
      pixel_level[p] = 4'd0;
      for (int j = 0; j < 4; j++) begin
        if (tap_level[4*p+j] > pixel_level[p]) begin
          pixel_level[p] = tap_level[4*p+j];
        end
      end
    end
  end

  // register the lookup results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    pass_out <= pass_in;
    resident <= tap_resident;
    missing <= pixel_missing;
    level <= pixel_level;
  end

endmodule
