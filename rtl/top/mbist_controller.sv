// Memory BIST controller

module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,

  output logic [3:0] pipe_start,
  input  logic [3:0] pipe_done,
  input  logic [3:0] pipe_fail,
  output logic       store_start,
  input  logic       store_done,
  input  logic       store_fail,

  output logic       done,
  output logic       fail,
  output logic [4:0] engine_fail
);

  logic       started;
  logic       launch;
  logic [3:0] pipe_done_seen;
  logic [3:0] pipe_fail_seen;

  // launch the engines once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      launch <= 1'b0;
      pipe_start <= '0;
      store_start <= 1'b0;
    end else begin
      started <= mbist_mode;
      launch <= mbist_mode & ~started;
      pipe_start <= {4{launch}};
      store_start <= launch;
    end
  end

  // gather the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_done_seen <= '0;
      pipe_fail_seen <= '0;
      engine_fail <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      pipe_done_seen <= pipe_done;
      pipe_fail_seen <= pipe_fail;
      engine_fail <= {store_fail, pipe_fail_seen};
      done <= (&pipe_done_seen) & store_done;
      fail <= (|pipe_fail_seen) | store_fail;
    end
  end

endmodule
