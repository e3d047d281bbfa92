// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic synced_n;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first <= 1'b1;
      synced_n <= first;
    end
  end

  // bypass the flops in test mode
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
