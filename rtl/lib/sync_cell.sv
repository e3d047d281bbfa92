// Bit synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // sample the foreign signal, then resolve in the second stage
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
