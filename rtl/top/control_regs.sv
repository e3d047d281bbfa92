// Control registers

module control_regs
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              response_valid,
  output logic [31:0]       response_data,
  output logic              response_error,

  input  logic              store_swept,
  input  logic              table_sent,
  output logic              ready,

  input  logic [3:0]        quad_dropped,
  input  logic [3:0]        miss_dropped,

  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [4:0]        engine_fail,

  output logic              slot_write,
  output logic [5:0]        slot_index,
  output logic [SLOT_W-1:0] slot_data
);

  localparam logic [31:0] IDENTITY = 32'h5352_0001;

  logic              aligned;
  logic              low_page;
  logic              identity_selected;
  logic              status_selected;
  logic              quad_drops_selected;
  logic              miss_drops_selected;
  logic              slot_selected;
  logic              mapped;
  logic              writable;
  logic [1:0]        counter_index;
  logic              error;

  logic [3:0]        new_width;
  logic [3:0]        new_height;
  logic [3:0]        new_tail;
  logic [3:0]        last_level;
  logic              slot_refused;

  logic              decoded_valid;
  logic              decoded_write;
  logic              decoded_error;
  logic              decoded_identity;
  logic              decoded_status;
  logic              decoded_quad_drops;
  logic              decoded_miss_drops;
  logic              decoded_slot;
  logic [SLOT_W-1:0] decoded_slot_value;
  logic              write_taken;
  logic [31:0]       read_data;

  logic [3:0]        quad_event;
  logic [3:0]        miss_event;
  logic [7:0]        drop_event;
  logic [7:0][15:0]  drops;

  logic [SLOTS-1:0]  slot_load;
  logic [SLOTS-1:0]  slot_clock;
  logic [SLOT_W-1:0] slot_next;
  logic [SLOT_W-1:0] slots [SLOTS];

  // decode the address
  assign aligned = access_address[1:0] == 2'b00;
  assign low_page = access_address[11:8] == 4'h0;
  assign identity_selected = low_page & (access_address[7:2] == 6'h00);
  assign status_selected = low_page & (access_address[7:2] == 6'h01);
  assign quad_drops_selected = low_page & (access_address[7:4] == 4'h1);
  assign miss_drops_selected = low_page & (access_address[7:4] == 4'h2);
  assign slot_selected = access_address[11:8] == 4'h1;
  assign counter_index = access_address[3:2];
  assign mapped = identity_selected | status_selected | quad_drops_selected | miss_drops_selected | slot_selected;
  assign writable = quad_drops_selected | miss_drops_selected | slot_selected;

  // check a new slot value
  assign new_width = access_data[3:0];
  assign new_height = access_data[7:4];
  assign new_tail = access_data[11:8];
  assign last_level = (new_width > new_height) ? new_width : new_height;
  assign slot_refused = (new_width > 4'd14) | (new_height > 4'd14) | (new_tail > last_level) | (new_tail > 4'd8);

  // refuse bad accesses
  assign error = ~ready | ~aligned | ~mapped | (access_write & ~writable) | (access_write & slot_selected & slot_refused);

  // The bridge holds the access fields until it is answered, so the decode
  // and the slot read take a cycle of their own before the access is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_write <= access_write;
    decoded_error <= error;
    decoded_identity <= identity_selected;
    decoded_status <= status_selected;
    decoded_quad_drops <= quad_drops_selected;
    decoded_miss_drops <= miss_drops_selected;
    decoded_slot <= slot_selected;
    decoded_slot_value <= slots[access_address[7:2]];
  end

  assign write_taken = decoded_valid & decoded_write & ~decoded_error;

  // select the read data
  always_comb begin
    read_data = '0;
    if (decoded_identity) begin
      read_data = IDENTITY;
    end
    if (decoded_status) begin
      read_data[7:0] = {engine_fail, bist_fail, bist_done, ready};
    end
    if (decoded_quad_drops) begin
      read_data[15:0] = drops[{1'b0, counter_index}];
    end
    if (decoded_miss_drops) begin
      read_data[15:0] = drops[{1'b1, counter_index}];
    end
    if (decoded_slot) begin
      read_data[SLOT_W-1:0] = decoded_slot_value;
    end
  end

  // hold the response until the next access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      response_valid <= decoded_valid;
      if (decoded_valid) begin
        response_data <= read_data;
        response_error <= decoded_error;
      end
    end
  end

  // track readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= store_swept & table_sent;
    end
  end

  // take the pipe events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_event <= '0;
      miss_event <= '0;
    end else begin
      quad_event <= quad_dropped;
      miss_event <= miss_dropped;
    end
  end

  // count dropped quads and misses
  assign drop_event = {miss_event, quad_event};

  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic [15:0] count;
    logic        low_full;
    logic        saturated;
    logic        cleared;

    // The count steps in two bytes, so no carry runs through all sixteen bits.
    assign low_full = &count[7:0];
    assign saturated = low_full & (&count[15:8]);
    assign cleared = write_taken & (c < 4 ? decoded_quad_drops : decoded_miss_drops) & (counter_index == 2'(c % 4));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (cleared) begin
        count <= '0;
      end else if (drop_event[c] & ~saturated) begin
        count[7:0] <= count[7:0] + 8'd1;
        if (low_full) begin
          count[15:8] <= count[15:8] + 8'd1;
        end
      end
    end

    assign drops[c] = count;
  end

  // forward slot writes
  assign slot_write = write_taken & decoded_slot;
  assign slot_index = access_address[7:2];
  assign slot_data = access_data[SLOT_W-1:0];

  // Clear every slot while in reset, with the gates open, so the copy needs no reset mux per bit.
  assign slot_next = {SLOT_W{rst_n}} & slot_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_W-1:0] slot_value;

    assign slot_load[s] = ~rst_n | (slot_write & (slot_index == 6'(s)));

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (test_enable),
      .gclk    (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      slot_value <= slot_next;
    end

    assign slots[s] = slot_value;
  end

endmodule
