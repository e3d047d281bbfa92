// Mode rule at the BIST controller

// The mode pins change only while trst_n is asserted (interface
// specification, section Clocks and modes). The controller's reset follows
// trst_n at once, so a new mbist_mode is first sampled with rst_n low.
module bist_mode_rule (
  input logic clk,
  input logic rst_n,
  input logic mbist_mode
);

  logic mode_before;

  always_ff @(posedge clk) begin
    mode_before <= mbist_mode;
  end

  always_comb begin
    if (mbist_mode != mode_before) begin
      assume (!rst_n);
    end
  end

endmodule

bind mbist_controller bist_mode_rule u_mode_rule (.*);
