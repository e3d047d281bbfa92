// Cache bank memory test

module pipe_bist
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              active,
  output logic              done,
  output logic              fail,
  output logic              rd_en,
  output logic [SET_W-1:0]  rd_set,
  input  logic [3:0][63:0]  rd_word,
  output logic              wr_en,
  output logic [SET_W-1:0]  wr_set,
  output logic [63:0]       wr_word,
  output logic [63:0]       wr_mask
);

  // number the March C- elements, named by direction and written value
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ONE     = 3'd1;
  localparam logic [2:0] UP_ZERO    = 3'd2;
  localparam logic [2:0] DOWN_ONE   = 3'd3;
  localparam logic [2:0] DOWN_ZERO  = 3'd4;
  localparam logic [2:0] READ_ZERO  = 3'd5;

  logic             issuing;
  logic             gap;
  logic [2:0]       element;
  logic [SET_W-1:0] address;
  logic             descending;
  logic             last_address;
  logic             issue;
  logic             issue_read;
  logic             issue_write;
  logic             last_read;

  logic             write_value;
  logic [1:0]       check;
  logic [1:0]       expected;
  logic [1:0]       finishing;
  logic             mismatch;

  assign descending = (element == DOWN_ONE) | (element == DOWN_ZERO);
  assign last_address = descending ? (address == '0) : (address == '1);
  assign issue = issuing & ~gap;
  assign issue_read = issue & (element != WRITE_ZERO);
  assign issue_write = issue & (element != READ_ZERO);
  assign last_read = issue_read & (element == READ_ZERO) & last_address;

  // Each address is read in one cycle and written in the next, while the read
  // port moves on. A gap cycle ends each element, so that the first read of
  // the next element never meets the last write of this one at one set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      gap <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (start && !active) begin
      issuing <= 1'b1;
      gap <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (issuing && gap) begin
      gap <= 1'b0;
      if (element == READ_ZERO) begin
        issuing <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
      end
    end else if (issuing) begin
      if (last_address) begin
        gap <= 1'b1;
      end else if (descending) begin
        address <= address - 1'b1;
      end else begin
        address <= address + 1'b1;
      end
    end
  end

  // drive the read port
  assign rd_en = issue_read;
  assign rd_set = address;

  // write each address one cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_set <= address;
    write_value <= (element == UP_ONE) | (element == DOWN_ONE);
  end

  assign wr_word = {64{write_value}};
  assign wr_mask = '1;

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
  assign mismatch = |(rd_word ^ {256{expected[1]}});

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
