// Miss queue

module miss_queue
  import srr_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cg_test_en,
  input  logic [3:0]            req_valid,
  input  logic [3:0][KEY_W-1:0] req_key,
  input  logic [3:0]            req_way,
  output logic                  miss_valid,
  output logic [KEY_W-1:0]      miss_key,
  output logic [ENTRY_W-1:0]    miss_entry,
  input  logic                  miss_ready,
  input  logic                  free_valid,
  input  logic [ENTRY_W-1:0]    free_entry,
  input  logic [ENTRY_W-1:0]    way_entry,
  output logic                  way_of_entry,
  output logic                  event_miss_dropped
);

  logic [3:0]                  request_valid;
  logic [3:0][KEY_W-1:0]       request_key;
  logic [3:0]                  request_way;

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_waiting;
  logic [DEPTH-1:0][KEY_W-1:0] entry_key;
  logic [DEPTH-1:0]            entry_way;

  logic [3:0]                  queued;
  logic [3:0]                  repeated;
  logic [3:0]                  fresh;
  logic [1:0]                  taken_bank;
  logic                        full;
  logic [ENTRY_W-1:0]          free_index;
  logic                        allocate;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_clock;

  logic                        send_open;
  logic                        any_waiting;
  logic [ENTRY_W-1:0]          send_index;
  logic                        send;
  logic                        send_clock;

  // register the requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_key <= req_key;
    request_way <= req_way;
  end

  // match each request against the queue and the lower banks
  always_comb begin
    queued = '0;
    repeated = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_valid[entry] && entry_key[entry] == request_key[bank]) begin
          queued[bank] = 1'b1;
        end
      end
      for (int lower = 0; lower < bank; lower++) begin
        if (request_valid[lower] && request_key[lower] == request_key[bank]) begin
          repeated[bank] = 1'b1;
        end
      end
    end
  end

  assign fresh = request_valid & ~queued & ~repeated;

  // pick the lowest bank with a new key
  always_comb begin
    taken_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (fresh[bank]) begin
        taken_bank = 2'(bank);
      end
    end
  end

  // pick the lowest free entry
  always_comb begin
    free_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_W'(entry);
      end
    end
  end

  assign full = &entry_valid;
  assign allocate = (fresh != 4'd0) & ~full;

  // count a cycle in which a new key is left out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_miss_dropped <= 1'b0;
    end else begin
      event_miss_dropped <= ((fresh & (fresh - 4'd1)) != 4'd0) | ((fresh != 4'd0) & full);
    end
  end

  // Load the lowest free entry whenever a request is present, so that the
  // clock gate does not wait for the match. The entry only becomes valid when
  // its key is new, and a key loaded in vain sits in a free entry.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = allocate & (free_index == ENTRY_W'(entry));
    assign entry_load[entry] = ~entry_valid[entry] & (free_index == ENTRY_W'(entry)) & (request_valid != 4'd0);

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[entry]),
      .test_en (cg_test_en),
      .gclk    (entry_clock[entry])
    );

    logic [KEY_W-1:0] stored_key;
    logic             stored_way;

    always_ff @(posedge entry_clock[entry]) begin
      stored_key <= request_key[taken_bank];
      stored_way <= request_way[taken_bank];
    end

    assign entry_key[entry] = stored_key;
    assign entry_way[entry] = stored_way;
  end

  // pick the lowest waiting entry
  always_comb begin
    any_waiting = 1'b0;
    send_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (entry_waiting[entry]) begin
        any_waiting = 1'b1;
        send_index = ENTRY_W'(entry);
      end
    end
  end

  assign send_open = ~miss_valid | miss_ready;
  assign send = send_open & any_waiting;

  // track entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (free_valid && free_entry == ENTRY_W'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
        if (send && send_index == ENTRY_W'(entry)) begin
          entry_waiting[entry] <= 1'b0;
        end
        if (entry_write[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_waiting[entry] <= 1'b1;
        end
      end
    end
  end

  // hold the request to the top until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (send_open) begin
      miss_valid <= any_waiting;
    end
  end

  clock_gate u_send_gate (
    .clk     (clk),
    .en      (send),
    .test_en (cg_test_en),
    .gclk    (send_clock)
  );

  always_ff @(posedge send_clock) begin
    miss_key <= entry_key[send_index];
    miss_entry <= send_index;
  end

  // look up the victim way of an entry
  always_comb begin
    way_of_entry = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (way_entry == ENTRY_W'(entry)) begin
        way_of_entry = entry_way[entry];
      end
    end
  end

endmodule
