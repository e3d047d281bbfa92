// Mode and BIST start rules at the pipe

// mbist_mode is static outside reset, so a new value is first sampled with
// rst_n low. mbist_start is a one-cycle pulse that the top sends once after
// reset, and only in bist mode (interface specification, sections Ports and
// Memory BIST).
module pipe_mode_rules (
  input  logic tclk,
  input  logic rst_n,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic start_seen
);

  logic mode_before;

  always_ff @(posedge tclk) begin
    mode_before <= mbist_mode;
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else if (mbist_start) begin
      start_seen <= 1'b1;
    end
  end

  always_comb begin
    if (mbist_mode != mode_before) begin
      assume (!rst_n);
    end
    if (mbist_start) begin
      assume (mbist_mode && !start_seen);
    end
  end

endmodule
