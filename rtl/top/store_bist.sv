// Store bank memory test

module store_bist
  import srr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          active,
  output logic                          done,
  output logic                          fail,
  output logic [3:0]                    en,
  output logic [3:0]                    write,
  output logic [3:0][STORE_SET_W-1:0]   addr,
  output logic [3:0][127:0]             wdata,
  input  logic [3:0][127:0]             rdata
);

  // number the March C- elements, named by direction and written value
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ONE     = 3'd1;
  localparam logic [2:0] UP_ZERO    = 3'd2;
  localparam logic [2:0] DOWN_ONE   = 3'd3;
  localparam logic [2:0] DOWN_ZERO  = 3'd4;
  localparam logic [2:0] READ_ZERO  = 3'd5;

  logic                   issuing;
  logic                   writing;
  logic [2:0]             element;
  logic [STORE_SET_W-1:0] address;
  logic                   descending;
  logic                   last_address;
  logic                   reads;
  logic                   writes;
  logic                   issue_read;
  logic                   issue_write;
  logic                   step;
  logic                   last_read;

  logic [1:0]             check;
  logic [1:0]             expected;
  logic [1:0]             finishing;
  logic                   mismatch;

  assign descending = (element == DOWN_ONE) | (element == DOWN_ZERO);
  assign last_address = descending ? (address == '0) : (address == '1);
  assign reads = element != WRITE_ZERO;
  assign writes = element != READ_ZERO;
  assign issue_read = issuing & reads & ~writing;
  assign issue_write = issuing & writes & (writing | ~reads);
  assign step = issuing & (writing | ~reads | ~writes);
  assign last_read = issue_read & (element == READ_ZERO) & last_address;

  // The port is single, so an element that reads and writes spends a read
  // cycle and then a write cycle on each address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      writing <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (start && !active) begin
      issuing <= 1'b1;
      writing <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (issuing && !step) begin
      writing <= 1'b1;
    end else if (step) begin
      writing <= 1'b0;
      if (!last_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == READ_ZERO) begin
        issuing <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
      end
    end
  end

  // drive every bank alike
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign en[bank] = issue_read | issue_write;
    assign write[bank] = issue_write;
    assign addr[bank] = address;
    assign wdata[bank] = {128{(element == UP_ONE) | (element == DOWN_ONE)}};
  end

  // follow each read to its data two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
      finishing <= '0;
    end else begin
      check <= {check[0], issue_read};
      finishing <= {finishing[0], last_read};
    end
  end

  always_ff @(posedge clk) begin
    expected <= {expected[0], (element == UP_ZERO) | (element == DOWN_ZERO)};
  end

  // Compare all four banks with the expected background. The reduction lets
  // an unknown read word reach fail in a four-state simulation.
  assign mismatch = |(rdata ^ {512{expected[1]}});

  // report the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      fail <= fail | (check[1] & mismatch);
      if (start && !active) begin
        active <= 1'b1;
        done <= 1'b0;
      end else if (finishing[1]) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
