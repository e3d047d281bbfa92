// APB bridge

module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        tclk,
  input  logic        tclk_reset_n,
  input  logic        test_enable,
  input  logic        tclk_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        ready_pclk;
  logic        acknowledge_pclk;
  logic        acknowledge_seen;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        request_clock;
  logic        busy;
  logic        pready_held;
  logic        pslverr_held;
  logic        start;
  logic        forward;
  logic        refuse;
  logic        answered;
  logic        completed;

  logic        request_tclk;
  logic        request_seen;
  logic        request_arrived;
  logic        access_clock;
  logic        acknowledge_toggle;

  // bring the tclk state into pclk
  sync_cell u_ready_sync (
    .clk (pclk),
    .d   (tclk_ready),
    .q   (ready_pclk)
  );

  sync_cell u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_pclk)
  );

  // classify the bus cycle
  // A transfer starts on psel alone, so one whose setup phase fell in a reset is still answered.
  assign start = apb_psel & ~busy & ~pready_held;
  assign forward = start & ready_pclk;
  assign refuse = start & ~ready_pclk;
  assign answered = busy & (acknowledge_pclk != acknowledge_seen);
  assign completed = apb_psel & apb_penable & pready_held;

  // hold the request for tclk
  clock_gate u_request_gate (
    .clk     (pclk),
    .en      (forward),
    .test_en (test_enable),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr;
    request_data <= apb_pwdata;
  end

  // run the pclk handshake
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      busy <= 1'b0;
      pready_held <= 1'b0;
      pslverr_held <= 1'b0;
    end else begin
      if (forward) begin
        request_toggle <= ~request_toggle;
        busy <= 1'b1;
      end

      if (answered) begin
        acknowledge_seen <= acknowledge_pclk;
        busy <= 1'b0;
        pready_held <= 1'b1;
        pslverr_held <= response_error;
      end

      if (refuse) begin
        pready_held <= 1'b1;
        pslverr_held <= 1'b1;
      end

      if (completed) begin
        pready_held <= 1'b0;
        pslverr_held <= 1'b0;
      end
    end
  end

  // drive the APB response
  assign apb_pready = pready_held & pclk_reset_n;
  assign apb_pslverr = pslverr_held;
  assign apb_prdata = response_data;

  // bring the request toggle into tclk
  sync_cell u_request_sync (
    .clk (tclk),
    .d   (request_toggle),
    .q   (request_tclk)
  );

  assign request_arrived = request_tclk != request_seen;

  // take the request into tclk
  clock_gate u_access_gate (
    .clk     (tclk),
    .en      (request_arrived),
    .test_en (test_enable),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // run the tclk handshake
  always_ff @(posedge tclk) begin
    if (!tclk_reset_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_tclk;
      access_valid <= request_arrived;
      if (response_valid) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

endmodule
