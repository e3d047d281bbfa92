// Residency cache bank

module residency_bank (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_set,
  output logic [63:0] rd_word,
  input  logic        wr_en,
  input  logic [6:0]  wr_set,
  input  logic [63:0] wr_word,
  input  logic [63:0] wr_mask
);

  logic [63:0] macro_word;
  logic        read_pending;
  logic        collision;
  logic [63:0] forward_mask;
  logic [63:0] forward_word;
  logic [1:0]  hidden_way;
  logic [63:0] hidden_valid;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_set),
    .rdata_out (macro_word),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_set),
    .wdata_in  (wr_word),
    .wmask_in  (wr_mask)
  );

  // A read and a write of one set at the same edge must return the new word
  // whatever the macro does, so the masked write data is kept for a cycle and
  // laid over the macro's word.
  assign collision = rd_en & wr_en & (rd_set == wr_set);

  always_ff @(posedge clk) begin
    read_pending <= rd_en;
    forward_mask <= collision ? wr_mask : '0;
    forward_word <= wr_word;
  end

  // The macro's word is unknown there too, so a way whose valid bit the
  // write leaves out reads as invalid; its region then misses once more.
  always_ff @(posedge clk) begin
    hidden_way[0] <= collision & ~wr_mask[31];
    hidden_way[1] <= collision & ~wr_mask[63];
  end

  assign hidden_valid = {hidden_way[1], 31'd0, hidden_way[0], 31'd0};

  // register the read word
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_word <= ((macro_word & ~forward_mask) | (forward_word & forward_mask)) & ~hidden_valid;
    end
  end

endmodule
