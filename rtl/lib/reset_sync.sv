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

  // Bypass the flops in test mode. The second flop is clear whenever the raw
  // reset is asserted, so an OR gives the mux's function with the raw reset
  // behind test_mode alone, and no path around the flops in functional mode.
  assign rst_out_n = synced_n | (test_mode & rst_in_n);

endmodule
