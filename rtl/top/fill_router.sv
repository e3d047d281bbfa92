// Fill router

module fill_router
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    enable,

  input  logic [3:0]              miss_valid,
  input  logic [3:0][KEY_W-1:0]   miss_key,
  input  logic [3:0][ENTRY_W-1:0] miss_entry,
  output logic [3:0]              miss_ready,

  output logic                    read_valid,
  output logic [1:0]              read_pipe,
  output logic [KEY_W-1:0]        read_key,
  output logic [ENTRY_W-1:0]      read_entry,
  input  logic                    read_ready,

  input  logic                    message_valid,
  input  logic                    message_invalidate,
  input  logic [1:0]              message_pipe,
  input  logic [ENTRY_W-1:0]      message_entry,
  input  logic [KEY_W-1:0]        message_key,
  input  logic [3:0]              message_min_lod,
  input  logic [63:0]             message_resident,

  output logic [3:0]              fill_valid,
  output logic [3:0]              fill_op,
  output logic [3:0][ENTRY_W-1:0] fill_entry,
  output logic [3:0][KEY_W-1:0]   fill_key,
  output logic [3:0][3:0]         fill_min_lod,
  output logic [3:0][63:0]        fill_resident
);

  logic [3:0]              request_valid;
  logic [3:0]              request_clock;
  logic [3:0][KEY_W-1:0]   request_key;
  logic [3:0][ENTRY_W-1:0] request_entry;
  logic [3:0][2:0]         holdoff;
  logic [3:0]              eligible;
  logic [1:0]              last_grant;
  logic [3:0][3:0]         ahead;
  logic [3:0]              winner;
  logic                    found;
  logic [1:0]              chosen;
  logic                    open;
  logic [3:0]              granted;
  logic                    read_clock;
  logic [KEY_W-1:0]        chosen_key;
  logic [ENTRY_W-1:0]      chosen_entry;
  logic [3:0]              deliver;
  logic [3:0]              channel_clock;

  // take each pipe's miss request
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic [KEY_W-1:0]   key_held;
    logic [ENTRY_W-1:0] entry_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[p] <= 1'b0;
      end else begin
        request_valid[p] <= miss_valid[p];
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (miss_valid[p]),
      .test_en (test_enable),
      .gclk    (request_clock[p])
    );

    always_ff @(posedge request_clock[p]) begin
      key_held <= miss_key[p];
      entry_held <= miss_entry[p];
    end

    assign request_key[p] = key_held;
    assign request_entry[p] = entry_held;

    assign eligible[p] = request_valid[p] & ~holdoff[p][0];
  end

  // rank the pipes from the one after the last grant
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = (2'(q) - last_grant - 2'd1) < (2'(p) - last_grant - 2'd1);
      end
    end
  end

  // pick the first eligible pipe in that order
  for (genvar p = 0; p < 4; p++) begin : g_winner
    assign winner[p] = eligible[p] & ~(|(eligible & ahead[p]));
  end

  assign found = |eligible;

  always_comb begin
    chosen = 2'd0;
    chosen_key = '0;
    chosen_entry = '0;
    for (int p = 0; p < 4; p++) begin
      chosen = chosen | ({2{winner[p]}} & 2'(p));
      chosen_key = chosen_key | ({KEY_W{winner[p]}} & request_key[p]);
      chosen_entry = chosen_entry | ({ENTRY_W{winner[p]}} & request_entry[p]);
    end
  end

  // hold the granted request until the store takes it
  assign open = enable & (~read_valid | read_ready);
  assign granted = {4{open}} & winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (open & found) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (open & found),
    .test_en (test_enable),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_pipe <= chosen;
    read_key <= chosen_key;
    read_entry <= chosen_entry;
  end

  // Answer with a one-cycle ready, then ignore the pipe for three cycles: its registered copy
  // of the request stays visible here until the pipe has seen the ready and moved on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready <= '0;
      holdoff <= '0;
      last_grant <= 2'd3;
    end else begin
      miss_ready <= granted;
      for (int p = 0; p < 4; p++) begin
        if (granted[p]) begin
          holdoff[p] <= 3'b111;
        end else begin
          holdoff[p] <= {1'b0, holdoff[p][2:1]};
        end
      end
      if (open & found) begin
        last_grant <= chosen;
      end
    end
  end

  // send fills to their pipe and invalidations to all
  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic               op_held;
    logic [ENTRY_W-1:0] entry_held;
    logic [KEY_W-1:0]   key_held;
    logic [3:0]         min_lod_held;
    logic [63:0]        resident_held;

    assign deliver[p] = message_valid & (message_invalidate | (message_pipe == 2'(p)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[p] <= 1'b0;
      end else begin
        fill_valid[p] <= deliver[p];
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (deliver[p]),
      .test_en (test_enable),
      .gclk    (channel_clock[p])
    );

    always_ff @(posedge channel_clock[p]) begin
      op_held <= message_invalidate;
      entry_held <= message_entry;
      key_held <= message_key;
      min_lod_held <= message_min_lod;
      resident_held <= message_resident;
    end

    assign fill_op[p] = op_held;
    assign fill_entry[p] = entry_held;
    assign fill_key[p] = key_held;
    assign fill_min_lod[p] = min_lod_held;
    assign fill_resident[p] = resident_held;
  end

endmodule
