// Residency store

module residency_store
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               mbist_mode,
  input  logic               ready,
  output logic               swept,

  input  logic               update_valid,
  input  logic [88:0]        update_data,
  output logic               update_ready,

  input  logic               read_valid,
  input  logic [1:0]         read_pipe,
  input  logic [KEY_W-1:0]   read_key,
  input  logic [ENTRY_W-1:0] read_entry,
  output logic               read_ready,

  output logic               message_valid,
  output logic               message_invalidate,
  output logic [1:0]         message_pipe,
  output logic [ENTRY_W-1:0] message_entry,
  output logic [KEY_W-1:0]   message_key,
  output logic [3:0]         message_min_lod,
  output logic [63:0]        message_resident,

  input  logic               bist_start,
  output logic               bist_done,
  output logic               bist_fail
);

  logic                     update_open;
  logic                     update_accepted;
  logic                     update_pending;
  logic                     update_clock;
  logic                     update_word_valid;
  logic [1:0]               update_way;
  logic [KEY_W-1:0]         update_key;
  logic [3:0]               update_min_lod;
  logic [63:0]              update_resident;

  logic                     sweeping;
  logic [STORE_SET_W-1:0]   sweep_set;

  logic                     read_issued;
  logic                     writing;
  logic                     issued;
  logic [KEY_W-1:0]         key_next;
  logic [STORE_SET_W-1:0]   set_next;
  logic                     operation_clock;
  logic                     word_clock;
  logic                     operation_read;
  logic                     operation_update;
  logic                     operation_sweep;
  logic [STORE_SET_W-1:0]   operation_set;
  logic [KEY_W-1:0]         operation_key;
  logic [1:0]               operation_pipe;
  logic [ENTRY_W-1:0]       operation_entry;
  logic [1:0]               operation_way;
  logic                     operation_word_valid;
  logic [3:0]               operation_min_lod;
  logic [63:0]              operation_resident;

  logic [3:0]               function_en;
  logic                     function_write;
  logic [127:0]             function_wdata;
  logic [3:0]               bist_en;
  logic [3:0]               bist_write;
  logic [3:0][7:0]          bist_addr;
  logic [3:0][127:0]        bist_wdata;
  logic [3:0]               bank_en;
  logic [3:0]               bank_write;
  logic [3:0][7:0]          bank_addr;
  logic [3:0][127:0]        bank_wdata;
  logic [3:0][127:0]        bank_rdata;

  logic [2:1]               carry_valid;
  logic [2:1]               carry_read;
  logic [2:1]               carry_clock;
  logic [2:1][1:0]          carry_pipe;
  logic [2:1][ENTRY_W-1:0]  carry_entry;
  logic [2:1][KEY_W-1:0]    carry_key;

  logic [3:0]               way_hit;
  logic [3:0]               way_select;
  logic                     hit;
  logic [67:0]              hit_payload;
  logic                     message_clock;

  // accept an update beat every other cycle
  assign update_accepted = update_valid & update_ready;
  assign update_ready = update_open & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_open <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      update_open <= ready & ~mbist_mode & ~update_accepted;
      update_pending <= update_accepted;
    end
  end

  clock_gate u_update_gate (
    .clk     (clk),
    .en      (update_accepted),
    .test_en (test_enable),
    .gclk    (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_word_valid <= update_data[0];
    update_way <= update_data[2:1];
    update_key <= update_data[20:3];
    update_min_lod <= update_data[24:21];
    update_resident <= update_data[88:25];
  end

  // clear the store after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign swept = ~sweeping;

  // choose one operation: sweep, then update, then fill read
  assign read_ready = ~sweeping & ~update_pending;
  assign read_issued = read_valid & read_ready;
  assign writing = sweeping | update_pending;
  assign issued = writing | read_valid;

  always_comb begin
    key_next = read_key;
    if (update_pending) begin
      key_next = update_key;
    end
    if (sweeping) begin
      key_next = '0;
    end
  end

  assign set_next = sweeping ? sweep_set : store_set(key_next);

  // register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_read <= 1'b0;
      operation_update <= 1'b0;
      operation_sweep <= 1'b0;
    end else begin
      operation_read <= read_issued;
      operation_update <= update_pending & ~sweeping;
      operation_sweep <= sweeping;
    end
  end

  clock_gate u_operation_gate (
    .clk     (clk),
    .en      (issued),
    .test_en (test_enable),
    .gclk    (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation_set <= set_next;
    operation_key <= key_next;
    operation_pipe <= {2{read_issued}} & read_pipe;
    operation_entry <= {ENTRY_W{read_issued}} & read_entry;
    operation_way <= update_way;
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (writing),
    .test_en (test_enable),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    operation_word_valid <= ~sweeping & update_word_valid;
    operation_min_lod <= {4{~sweeping}} & update_min_lod;
    operation_resident <= {64{~sweeping}} & update_resident;
  end

  // address the ways
  assign function_write = operation_sweep | operation_update;
  assign function_wdata = {41'd0, operation_resident, operation_min_lod, operation_key, operation_word_valid};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign function_en[w] = operation_read | operation_sweep | (operation_update & (operation_way == w));

    // The banks follow mbist_mode rather than the engine's active flag, so the
    // functional path to the macro pins has a constant select in each mode.
    assign bank_en[w] = mbist_mode ? bist_en[w] : function_en[w];
    assign bank_write[w] = mbist_mode ? bist_write[w] : function_write;
    assign bank_addr[w] = mbist_mode ? bist_addr[w] : operation_set;
    assign bank_wdata[w] = mbist_mode ? bist_wdata[w] : function_wdata;

    store_bank u_bank (
      .clk   (clk),
      .en    (bank_en[w]),
      .write (bank_write[w]),
      .addr  (bank_addr[w]),
      .wdata (bank_wdata[w]),
      .rdata (bank_rdata[w])
    );
  end

  // test the banks
  store_bist u_bist (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (bist_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .active (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done   (bist_done),
    .fail   (bist_fail),
    .en     (bist_en),
    .write  (bist_write),
    .addr   (bist_addr),
    .wdata  (bist_wdata),
    .rdata  (bank_rdata)
  );

  // carry each message beside its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
      carry_read <= '0;
    end else begin
      carry_valid[1] <= operation_read | operation_update;
      carry_read[1] <= operation_read;
      carry_valid[2] <= carry_valid[1];
      carry_read[2] <= carry_read[1];
    end
  end

  clock_gate u_carry_gate_1 (
    .clk     (clk),
    .en      (operation_read | operation_update),
    .test_en (test_enable),
    .gclk    (carry_clock[1])
  );

  always_ff @(posedge carry_clock[1]) begin
    carry_pipe[1] <= operation_pipe;
    carry_entry[1] <= operation_entry;
    carry_key[1] <= operation_key;
  end

  clock_gate u_carry_gate_2 (
    .clk     (clk),
    .en      (carry_valid[1]),
    .test_en (test_enable),
    .gclk    (carry_clock[2])
  );

  always_ff @(posedge carry_clock[2]) begin
    carry_pipe[2] <= carry_pipe[1];
    carry_entry[2] <= carry_entry[1];
    carry_key[2] <= carry_key[1];
  end

  // compare the four ways
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_hit[w] = bank_rdata[w][0] & (bank_rdata[w][18:1] == carry_key[2]);
  end

  assign hit = |way_hit;

  // take the lowest way that hits
  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~(|way_hit[1:0]);
  assign way_select[3] = way_hit[3] & ~(|way_hit[2:0]);

  always_comb begin
    hit_payload = '0;
    for (int w = 0; w < 4; w++) begin
      hit_payload = hit_payload | ({68{way_select[w]}} & bank_rdata[w][86:19]);
    end
  end

  // register the message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_invalidate <= 1'b0;
    end else begin
      message_valid <= carry_valid[2];
      message_invalidate <= carry_valid[2] & ~carry_read[2];
    end
  end

  clock_gate u_message_gate (
    .clk     (clk),
    .en      (carry_valid[2]),
    .test_en (test_enable),
    .gclk    (message_clock)
  );

  // An absent region answers with the reserved tail code and no resident tile.
  always_ff @(posedge message_clock) begin
    message_pipe <= carry_pipe[2];
    message_entry <= carry_entry[2];
    message_key <= carry_key[2];
    message_min_lod <= {4{carry_read[2]}} & (hit_payload[3:0] | ({4{~hit}} & MIN_LOD_TAIL));
    message_resident <= {64{carry_read[2]}} & hit_payload[67:4];
  end

endmodule
