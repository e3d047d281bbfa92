// Slot table copy

module slot_table
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cg_test_en,
  input  logic              write_valid,
  input  logic [5:0]        write_index,
  input  logic [SLOT_W-1:0] write_data,
  input  logic [5:0]        read_index,
  output slot_t             read_entry
);

  logic              pending;
  logic              pending_clock;
  logic [5:0]        pending_index;
  slot_t             pending_entry;
  slot_t [SLOTS-1:0] entries;

  // register the write from the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= write_valid;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_valid),
    .test_en (cg_test_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_index <= write_index;
    pending_entry <= slot_t'(write_data);
  end

  // write one slot behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic  slot_clock;
    slot_t stored;

    clock_gate u_gate (
      .clk     (clk),
      .en      (pending & (pending_index == 6'(slot))),
      .test_en (cg_test_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= pending_entry;
    end

    assign entries[slot] = stored;
  end

  // read the slot of the quad in the input register
  assign read_entry = entries[read_index];

endmodule
