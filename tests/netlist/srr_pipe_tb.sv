// Netlist testbench of the pipe

`timescale 1ns/1ps

module srr_pipe_tb;

  logic         tclk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
  logic         qin_valid;
  logic [229:0] qin_data;
  logic         qout_valid;
  logic [639:0] qout_data;
  logic         miss_valid;
  logic [17:0]  miss_key;
  logic [4:0]   miss_entry;
  logic         miss_ready;
  logic         fill_valid;
  logic         fill_op;
  logic [4:0]   fill_entry;
  logic [17:0]  fill_key;
  logic [3:0]   fill_min_lod;
  logic [63:0]  fill_resident;
  logic         slot_valid;
  logic [5:0]   slot_index;
  logic [12:0]  slot_data;
  logic         event_quad_dropped;
  logic         event_miss_dropped;

  srr_pipe dut (.*);

  scan_shift #(.CHAINS(32)) u_shift (
    .clk      (tclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // control outputs, which reset at the first edge with rst_n low
  localparam int WATCHED = 6;
  logic [WATCHED-1:0] control;
  string name [WATCHED];
  int known_after [WATCHED];

`define WATCH(index, signal, edges) \
  assign control[index] = signal; \
  initial begin \
    name[index] = `"signal`"; \
    known_after[index] = edges; \
  end

  `WATCH(0, qout_valid, 1)
  `WATCH(1, miss_valid, 1)
  `WATCH(2, event_quad_dropped, 1)
  `WATCH(3, event_miss_dropped, 1)
  `WATCH(4, mbist_done, 1)
  `WATCH(5, mbist_fail, 1)

  // start every input unknown but the modes and strobes
  initial begin
    tclk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    qin_valid = 1'b0;
    qin_data = 'x;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_op = 1'bx;
    fill_entry = 'x;
    fill_key = 'x;
    fill_min_lod = 'x;
    fill_resident = 'x;
    slot_valid = 1'b0;
    slot_index = 'x;
    slot_data = 'x;
  end

  // run the check that +test names
  initial begin
    string test;
    string table_path;
    int failures;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "srr_pipe_tb: no +test given");
    end
    case (test)
      "scan": begin
        if (!$value$plusargs("chains=%s", table_path)) begin
          $fatal(1, "srr_pipe_tb: no +chains table given");
        end
        u_shift.load(table_path);
        run_clock(10.0);

        // hold the reset for test and open the chains
        rst_n = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        miss_ready = 1'bx;
        fill_valid = 1'bx;
        slot_valid = 1'bx;
        qin_valid = 1'bx;
        mbist_start = 1'bx;
        u_shift.shift(failures);
      end
      "reset": begin
        run_clock(1.0);
        reset_check(failures);
      end
      default: begin
        $fatal(1, "srr_pipe_tb: unknown test %s", test);
      end
    endcase

    if (failures == 0) begin
      $display("srr_pipe_tb: PASS %s", test);
    end else begin
      $display("srr_pipe_tb: FAIL %s, %0d failures", test, failures);
      $error("srr_pipe_tb: the %s check failed", test);
    end
    $finish;
  end

  // clock with its first rising edge half a period in
  task automatic run_clock(real period);
    $display("srr_pipe_tb: tclk period %0.1f ns", period);
    fork
      forever begin
        #(period / 2.0) tclk = ~tclk;
      end
    join_none
  endtask

  // reset from an unknown state and watch the control outputs
  task automatic reset_check(output int failures);
    int edges;
    int first_bad [WATCHED];

    foreach (first_bad[index]) begin
      first_bad[index] = -1;
    end

    // run a few edges from the unknown state
    repeat (3) @(negedge tclk);
    $display("srr_pipe_tb: control outputs %b before the reset", control);
    rst_n = 1'b0;
    $display("srr_pipe_tb: rst_n asserted at %0t", $time);

    // hold it for the top's 30 cycles, then run through the sweep
    edges = 0;
    repeat (230) begin
      @(negedge tclk);
      edges++;
      if (edges == 30) begin
        rst_n = 1'b1;
        $display("srr_pipe_tb: rst_n released at %0t", $time);
      end
      for (int index = 0; index < WATCHED; index++) begin
        if (edges >= known_after[index] && $isunknown(control[index]) && first_bad[index] < 0) begin
          first_bad[index] = edges;
          $display("srr_pipe_tb: %s is %b after edge %0d of the reset", name[index], control[index], edges);
        end
      end
    end

    failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (first_bad[index] >= 0) begin
        failures++;
      end else begin
        $display("srr_pipe_tb: %s known from edge %0d of the reset on", name[index], known_after[index]);
      end
    end
  endtask

endmodule
