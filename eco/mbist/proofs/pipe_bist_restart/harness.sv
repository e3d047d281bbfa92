// Pipe rules and engine state

// The engine is active only after a start since the last reset.
module pipe_bist_restart_harness (
  input logic tclk,
  input logic rst_n,
  input logic mbist_mode,
  input logic mbist_start,
  input logic bist_active
);

  logic start_seen;

  pipe_mode_rules u_rules (.*);

  always_comb begin
    assert (!bist_active || start_seen);
  end

endmodule

bind srr_pipe pipe_bist_restart_harness u_harness (.*);
