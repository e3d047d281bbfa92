// Slot broadcast

module slot_broadcast
  import srr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   write_valid,
  input  logic [5:0]             write_index,
  input  logic [SLOT_W-1:0]      write_data,
  output logic                   sent,

  output logic [3:0]             slot_valid,
  output logic [3:0][5:0]        slot_index,
  output logic [3:0][SLOT_W-1:0] slot_data
);

  logic [5:0]        sweep_index;
  logic              send;
  logic [5:0]        next_index;
  logic [SLOT_W-1:0] next_data;
  logic [3:0]        pipe_clock;

  // walk the cleared table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sent <= 1'b0;
    end else if (!sent) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63) begin
        sent <= 1'b1;
      end
    end
  end

  // choose the sweep or a register write
  assign send = ~sent | write_valid;
  assign next_index = sent ? write_index : sweep_index;
  assign next_data = {SLOT_W{sent}} & write_data;

  // register the copy at each pipe's channel
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    logic [5:0]        index_held;
    logic [SLOT_W-1:0] data_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[p] <= 1'b0;
      end else begin
        slot_valid[p] <= send;
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (send),
      .test_en (test_enable),
      .gclk    (pipe_clock[p])
    );

    always_ff @(posedge pipe_clock[p]) begin
      index_held <= next_index;
      data_held <= next_data;
    end

    assign slot_index[p] = index_held;
    assign slot_data[p] = data_held;
  end

endmodule
