// Residency store bank

module store_bank (
  input  logic         clk,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_data;
  logic         read_pending;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= en & ~write;
  end

  // register the read word
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_data;
    end
  end

endmodule
