// Cache fill writer

module fill_writer
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fill_valid,
  input  logic                    fill_op,
  input  logic [ENTRY_W-1:0]      fill_entry,
  input  logic [KEY_W-1:0]        fill_key,
  input  logic [3:0]              fill_min_lod,
  input  logic [63:0]             fill_resident,
  output logic [ENTRY_W-1:0]      way_entry,
  input  logic                    way_of_entry,
  output logic                    wr_en,
  output logic [SET_W-1:0]        wr_set,
  output logic [3:0][63:0]        wr_word,
  output logic [3:0][63:0]        wr_mask,
  output logic                    free_valid,
  output logic [ENTRY_W-1:0]      free_entry,
  output logic                    sweep_done
);

  logic                    message_valid;
  logic                    message_op;
  logic [ENTRY_W-1:0]      message_entry;
  logic [KEY_W-1:0]        message_key;
  logic [3:0]              message_min_lod;
  logic [63:0]             message_resident;

  logic                    sweeping;
  logic [SET_W-1:0]        sweep_set;

  logic                    way_valid;
  logic [TAG_W-1:0]        way_tag;
  logic [3:0]              way_min_lod;
  logic [63:0]             way_resident;
  logic                    mask_low;
  logic                    mask_high;
  logic                    mask_low_valid;
  logic                    mask_high_valid;

  // register the message from the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_op <= fill_op;
    message_entry <= fill_entry;
    message_key <= fill_key;
    message_min_lod <= fill_min_lod;
    message_resident <= fill_resident;
  end

  // ask the miss queue for the entry's victim way
  assign way_entry = message_entry;

  // sweep every set once after reset, then write messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      sweep_done <= 1'b0;
      wr_en <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      sweep_done <= ~sweeping;
      if (sweeping) begin
        wr_en <= 1'b1;
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == SET_W'(127)) begin
          sweeping <= 1'b0;
        end
        free_valid <= 1'b0;
      end else begin
        wr_en <= message_valid;
        free_valid <= message_valid & ~message_op;
      end
    end
  end

  // form the write of the sweep, a fill or an invalidation
  always_ff @(posedge clk) begin
    if (sweeping) begin
      wr_set <= sweep_set;
      way_valid <= 1'b0;
      way_tag <= '0;
      way_min_lod <= '0;
      way_resident <= '0;
      mask_low <= 1'b1;
      mask_high <= 1'b1;
      mask_low_valid <= 1'b1;
      mask_high_valid <= 1'b1;
    end else begin
      wr_set <= cache_set(message_key);
      way_valid <= ~message_op;
      way_tag <= message_key[KEY_W-1:SET_W];
      way_min_lod <= message_min_lod;
      way_resident <= message_resident;
      mask_low <= ~message_op & ~way_of_entry;
      mask_high <= ~message_op & way_of_entry;
      mask_low_valid <= message_op | ~way_of_entry;
      mask_high_valid <= message_op | way_of_entry;
    end
    free_entry <= message_entry;
  end

  // build each bank's word and mask
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [31:0] way;

    assign way = {way_valid, way_tag, way_min_lod, parity_bits(way_resident, 2'(bank))};
    assign wr_word[bank] = {way, way};
    assign wr_mask[bank] = {mask_high_valid, {31{mask_high}}, mask_low_valid, {31{mask_low}}};
  end

endmodule
