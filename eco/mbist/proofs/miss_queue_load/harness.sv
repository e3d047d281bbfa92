// Fill rule and queue state

// A fill answers the entry of a miss that the top has taken and not yet
// answered (interface specification, sections Ports, Miss and fill messages,
// and Store and fills). The entry, the message and the free slot hold such an
// entry in turn.
module miss_queue_load_harness (
  input  logic             tclk,
  input  logic             rst_n,
  input  logic             miss_valid,
  input  logic [4:0]       miss_entry,
  input  logic             miss_ready,
  input  logic             fill_valid,
  input  logic             fill_op,
  input  logic [4:0]       fill_entry,
  input  logic [4:0]       way_entry,
  input  logic             free_valid,
  input  logic [4:0]       free_entry,
  input  logic             message_valid,
  input  logic             message_op,
  input  logic [31:0]      entry_valid,
  input  logic [31:0]      entry_waiting
);

  logic [31:0] outstanding;
  logic        message_fill;

  // follow the misses that the top has taken
  always_ff @(posedge tclk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (fill_valid && !fill_op) begin
        outstanding[fill_entry] <= 1'b0;
      end
      if (miss_valid && miss_ready) begin
        outstanding[miss_entry] <= 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n && fill_valid && !fill_op) begin
      assume (outstanding[fill_entry]);
    end
  end

  // check where each answered entry stands
  assign message_fill = message_valid & ~message_op;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      assert (!outstanding[entry] || (entry_valid[entry] && !entry_waiting[entry]));
      assert (!entry_waiting[entry] || entry_valid[entry]);
    end
    if (miss_valid) begin
      assert (entry_valid[miss_entry] && !entry_waiting[miss_entry] && !outstanding[miss_entry]);
    end
    if (message_fill) begin
      assert (entry_valid[way_entry] && !entry_waiting[way_entry] && !outstanding[way_entry]);
    end
    if (free_valid) begin
      assert (entry_valid[free_entry] && !entry_waiting[free_entry] && !outstanding[free_entry]);
      assert (!message_fill || free_entry != way_entry);
    end
  end

endmodule

bind srr_pipe miss_queue_load_harness u_harness (
  .tclk          (tclk),
  .rst_n         (rst_n),
  .miss_valid    (miss_valid),
  .miss_entry    (miss_entry),
  .miss_ready    (miss_ready),
  .fill_valid    (fill_valid),
  .fill_op       (fill_op),
  .fill_entry    (fill_entry),
  .way_entry     (way_entry),
  .free_valid    (free_valid),
  .free_entry    (free_entry),
  .message_valid (),
  .message_op    (),
  .entry_valid   (),
  .entry_waiting ()
);
