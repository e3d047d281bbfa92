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

  // March C- on the all-zero background, then one short element for each
  // column background (interface specification, section Memory BIST)
  localparam logic [2:0] WRITE_ZERO  = 3'd0;  // up (w0)
  localparam logic [2:0] UP_ONE      = 3'd1;  // up (r0, w1)
  localparam logic [2:0] UP_ZERO     = 3'd2;  // up (r1, w0)
  localparam logic [2:0] DOWN_ONE    = 3'd3;  // down (r0, w1)
  localparam logic [2:0] DOWN_ZERO   = 3'd4;  // down (r1, w0)
  localparam logic [2:0] READ_ZERO   = 3'd5;  // up (r0)
  localparam logic [2:0] BACKGROUND  = 3'd6;  // up (wD, w~D, r~D, wD, rD)

  // column backgrounds 1 to 7: bit b of background k is bit k-1 of b
  localparam logic [2:0] LAST_BACKGROUND = 3'd7;

  logic                   issuing;
  logic [2:0]             element;
  logic [2:0]             step;
  logic [2:0]             background;
  logic [STORE_SET_W-1:0] address;
  logic                   descending;
  logic                   last_address;
  logic                   last_step;
  logic                   op_read;
  logic                   op_invert;
  logic                   last_read;

  logic [1:0]             check;
  logic [1:0]             finishing;
  logic [1:0][2:0]        expected_background;
  logic [1:0]             expected_invert;
  logic [127:0]           expected_word;
  logic                   mismatch;

  // one word of a background: bit b is bit k-1 of b, inverted on request
  function automatic logic [127:0] pattern(input logic [2:0] k, input logic invert);
    logic [127:0] word;
    for (int b = 0; b < 128; b++) begin
      word[b] = invert ^ ((k != 3'd0) && (((b >> (k - 3'd1)) & 1) != 0));
    end
    return word;
  endfunction

  // The operation of each step: one read or one write a cycle on the single
  // port.
  always_comb begin
    op_read = 1'b0;
    op_invert = 1'b0;
    last_step = 1'b1;
    case (element)
      WRITE_ZERO: begin
      end
      UP_ONE, DOWN_ONE: begin
        op_read = (step == 3'd0);
        op_invert = (step != 3'd0);
        last_step = (step == 3'd1);
      end
      UP_ZERO, DOWN_ZERO: begin
        op_read = (step == 3'd0);
        op_invert = (step == 3'd0);
        last_step = (step == 3'd1);
      end
      READ_ZERO: begin
        op_read = 1'b1;
      end
      default: begin
        op_read = (step == 3'd2) | (step == 3'd4);
        op_invert = (step == 3'd1) | (step == 3'd2);
        last_step = (step == 3'd4);
      end
    endcase
  end

  assign descending = (element == DOWN_ONE) | (element == DOWN_ZERO);
  assign last_address = descending ? (address == '0) : (address == '1);
  assign last_read = issuing & op_read & last_step & last_address & (element == BACKGROUND)
                     & (background == LAST_BACKGROUND);

  // Each step of an element takes one cycle. A write lands at the edge that
  // ends its cycle, so the next read of any word comes at a later edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= WRITE_ZERO;
      step <= '0;
      background <= '0;
      address <= '0;
    end else if (start && !active) begin
      issuing <= 1'b1;
      element <= WRITE_ZERO;
      step <= '0;
      background <= '0;
      address <= '0;
    end else if (issuing) begin
      if (!last_step) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == BACKGROUND && background == LAST_BACKGROUND) begin
          issuing <= 1'b0;
        end else if (element == BACKGROUND) begin
          background <= background + 3'd1;
          address <= '0;
        end else begin
          element <= element + 3'd1;
          background <= (element == READ_ZERO) ? 3'd1 : 3'd0;
          address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
        end
      end
    end
  end

  // drive every bank alike
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign en[bank] = issuing;
    assign write[bank] = issuing & ~op_read;
    assign addr[bank] = address;
    assign wdata[bank] = pattern(background, op_invert);
  end

  // follow each read to its data two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
      finishing <= '0;
    end else begin
      check <= {check[0], issuing & op_read};
      finishing <= {finishing[0], last_read};
    end
  end

  always_ff @(posedge clk) begin
    expected_background <= {expected_background[0], background};
    expected_invert <= {expected_invert[0], op_invert};
  end

  // Compare all four banks with the expected word. The reduction lets an
  // unknown read word reach fail in a four-state simulation.
  assign expected_word = pattern(expected_background[1], expected_invert[1]);
  assign mismatch = |(rdata ^ {4{expected_word}});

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
