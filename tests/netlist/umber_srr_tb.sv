// Netlist testbench of the top

`timescale 1ns/1ps

module umber_srr_tb;

  logic         tclk;
  logic         pclk;
  logic         trst_n;
  logic         prst_n;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_mode;
  logic [143:0] scan_in;
  logic [143:0] scan_out;
  logic         mbist_done;
  logic         mbist_fail;
  logic         qin0_valid;
  logic [229:0] qin0_data;
  logic         qin1_valid;
  logic [229:0] qin1_data;
  logic         qin2_valid;
  logic [229:0] qin2_data;
  logic         qin3_valid;
  logic [229:0] qin3_data;
  logic         qout0_valid;
  logic [639:0] qout0_data;
  logic         qout1_valid;
  logic [639:0] qout1_data;
  logic         qout2_valid;
  logic [639:0] qout2_data;
  logic         qout3_valid;
  logic [639:0] qout3_data;
  logic         upd_valid;
  logic [127:0] upd_data;
  logic         upd_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  umber_srr dut (.*);

  scan_shift #(.CHAINS(144)) u_shift (
    .clk      (tclk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // reset timing of the specification, section Reset
  localparam realtime RESET_LENGTH = 30.0;
  localparam int SETTLED = 30;
  localparam int READY_EDGES = 260;
  localparam int BIST_FIRST = 2560;
  localparam int BIST_LAST = 2700;

  // control outputs and the tclk edge after which each must be known
  localparam int WATCHED = 45;
  logic [WATCHED-1:0] control;
  string name [WATCHED];
  int known_after [WATCHED];

`define WATCH(index, signal, edges) \
  assign control[index] = signal; \
  initial begin \
    name[index] = `"signal`"; \
    known_after[index] = edges; \
  end

  // ready outputs fall as the reset is asserted
  `WATCH(0, upd_ready, 0)
  `WATCH(1, apb_pready, 0)

  // pipe outputs reset one edge after the pipe reset register falls
  `WATCH(2, qout0_valid, 2)
  `WATCH(3, qout1_valid, 2)
  `WATCH(4, qout2_valid, 2)
  `WATCH(5, qout3_valid, 2)
  `WATCH(6, dut.u_pipe0.miss_valid, 2)
  `WATCH(7, dut.u_pipe1.miss_valid, 2)
  `WATCH(8, dut.u_pipe2.miss_valid, 2)
  `WATCH(9, dut.u_pipe3.miss_valid, 2)
  `WATCH(10, dut.u_pipe0.event_quad_dropped, 2)
  `WATCH(11, dut.u_pipe1.event_quad_dropped, 2)
  `WATCH(12, dut.u_pipe2.event_quad_dropped, 2)
  `WATCH(13, dut.u_pipe3.event_quad_dropped, 2)
  `WATCH(14, dut.u_pipe0.event_miss_dropped, 2)
  `WATCH(15, dut.u_pipe1.event_miss_dropped, 2)
  `WATCH(16, dut.u_pipe2.event_miss_dropped, 2)
  `WATCH(17, dut.u_pipe3.event_miss_dropped, 2)
  `WATCH(18, dut.u_pipe0.mbist_done, 2)
  `WATCH(19, dut.u_pipe1.mbist_done, 2)
  `WATCH(20, dut.u_pipe2.mbist_done, 2)
  `WATCH(21, dut.u_pipe3.mbist_done, 2)
  `WATCH(22, dut.u_pipe0.mbist_fail, 2)
  `WATCH(23, dut.u_pipe1.mbist_fail, 2)
  `WATCH(24, dut.u_pipe2.mbist_fail, 2)
  `WATCH(25, dut.u_pipe3.mbist_fail, 2)

  // the rest within the minimum reset
  `WATCH(26, dut.u_pipe0.fill_valid, SETTLED)
  `WATCH(27, dut.u_pipe1.fill_valid, SETTLED)
  `WATCH(28, dut.u_pipe2.fill_valid, SETTLED)
  `WATCH(29, dut.u_pipe3.fill_valid, SETTLED)
  `WATCH(30, dut.u_pipe0.slot_valid, SETTLED)
  `WATCH(31, dut.u_pipe1.slot_valid, SETTLED)
  `WATCH(32, dut.u_pipe2.slot_valid, SETTLED)
  `WATCH(33, dut.u_pipe3.slot_valid, SETTLED)
  `WATCH(34, dut.u_pipe0.miss_ready, SETTLED)
  `WATCH(35, dut.u_pipe1.miss_ready, SETTLED)
  `WATCH(36, dut.u_pipe2.miss_ready, SETTLED)
  `WATCH(37, dut.u_pipe3.miss_ready, SETTLED)
  `WATCH(38, dut.u_pipe0.mbist_start, SETTLED)
  `WATCH(39, dut.u_pipe1.mbist_start, SETTLED)
  `WATCH(40, dut.u_pipe2.mbist_start, SETTLED)
  `WATCH(41, dut.u_pipe3.mbist_start, SETTLED)
  `WATCH(42, mbist_done, SETTLED)
  `WATCH(43, mbist_fail, SETTLED)
  `WATCH(44, apb_pslverr, SETTLED)

  // start every input unknown but the modes and strobes
  initial begin
    tclk = 1'b0;
    pclk = 1'b0;
    trst_n = 1'b1;
    prst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    qin0_valid = 1'b0;
    qin1_valid = 1'b0;
    qin2_valid = 1'b0;
    qin3_valid = 1'b0;
    qin0_data = 'x;
    qin1_data = 'x;
    qin2_data = 'x;
    qin3_data = 'x;
    upd_valid = 1'b0;
    upd_data = 'x;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  end

  // run the check that +test names
  initial begin
    string test;
    string table_path;
    int failures;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "umber_srr_tb: no +test given");
    end
    case (test)
      "scan": begin
        if (!$value$plusargs("chains=%s", table_path)) begin
          $fatal(1, "umber_srr_tb: no +chains table given");
        end
        u_shift.load(table_path);
        run_clocks(10.0, 0);

        // hold both resets for test and open the chains
        trst_n = 1'b0;
        prst_n = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        pclk = 1'bx;
        qin0_valid = 1'bx;
        qin1_valid = 1'bx;
        qin2_valid = 1'bx;
        qin3_valid = 1'bx;
        upd_valid = 1'bx;
        apb_psel = 1'bx;
        apb_penable = 1'bx;
        u_shift.shift(failures);
      end
      "reset": begin
        run_clocks(1.0, 1);
        reset_check(failures);
      end
      "bist": begin
        run_clocks(1.0, 1);
        bist_check(failures);
      end
      default: begin
        $fatal(1, "umber_srr_tb: unknown test %s", test);
      end
    endcase

    if (failures == 0) begin
      $display("umber_srr_tb: PASS %s", test);
    end else begin
      $display("umber_srr_tb: FAIL %s, %0d failures", test, failures);
      $error("umber_srr_tb: the %s check failed", test);
    end
    $finish;
  end

  // tclk with its first rising edge half a period in, pclk at 100 MHz out of phase
  task automatic run_clocks(real period, bit with_pclk);
    $display("umber_srr_tb: tclk period %0.1f ns%s", period, with_pclk ? ", pclk 10 ns" : ", pclk unknown");
    fork
      forever begin
        #(period / 2.0) tclk = ~tclk;
      end
      if (with_pclk) begin
        #3.3;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  // assert both resets from an unknown state and watch the control outputs
  task automatic reset_check(output int failures);
    int edges;
    int first_bad [WATCHED];
    int ready_edge;

    foreach (first_bad[index]) begin
      first_bad[index] = -1;
    end

    // run a few edges from the unknown state, then assert between two edges
    repeat (5) @(negedge tclk);
    #0.25;
    $display("umber_srr_tb: control outputs %b before the reset", control);
    trst_n = 1'b0;
    prst_n = 1'b0;
    $display("umber_srr_tb: trst_n and prst_n asserted at %0t", $realtime);
    #0.05;
    check_known(0, first_bad);

    // hold them for the minimum length, then run past the sweep
    edges = 0;
    ready_edge = -1;
    fork
      begin
        #(RESET_LENGTH - 0.05);
        trst_n = 1'b1;
        prst_n = 1'b1;
        $display("umber_srr_tb: trst_n and prst_n released at %0t", $realtime);
      end
    join_none
    repeat (SETTLED + READY_EDGES + 150) begin
      @(negedge tclk);
      edges++;
      check_known(edges, first_bad);
      if (ready_edge < 0 && upd_ready === 1'b1) begin
        ready_edge = edges - SETTLED;
      end
    end
    if (ready_edge >= 0) begin
      $display("umber_srr_tb: upd_ready rose at edge %0d after the release", ready_edge);
    end else begin
      $display("umber_srr_tb: upd_ready %b at the end", upd_ready);
    end

    failures = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (first_bad[index] >= 0) begin
        failures++;
      end
    end
    $display("umber_srr_tb: %0d of %0d control outputs known from their edge on", WATCHED - failures, WATCHED);
  endtask

  // report each watched output that is unknown past its edge, once
  task automatic check_known(int edges, ref int first_bad [WATCHED]);
    for (int index = 0; index < WATCHED; index++) begin
      if (edges >= known_after[index] && $isunknown(control[index]) && first_bad[index] < 0) begin
        first_bad[index] = edges;
        $display("umber_srr_tb: %s is %b after edge %0d of the reset, due known after edge %0d",
                 name[index], control[index], edges, known_after[index]);
      end
    end
  endtask

  // run the memory BIST from reset and wait for its result
  task automatic bist_check(output int failures);
    int edges;
    int done_edge;
    int pipe_done [4];
    logic [3:0] pipes_done;
    logic [3:0] pipes_fail;

    failures = 0;
    trst_n = 1'b0;
    prst_n = 1'b0;
    mbist_mode = 1'b1;
    #(RESET_LENGTH + 0.25);
    trst_n = 1'b1;
    prst_n = 1'b1;
    $display("umber_srr_tb: bist mode, resets released at %0t", $realtime);

    edges = 0;
    done_edge = -1;
    pipe_done = '{default: -1};
    while (edges < BIST_LAST + 1000 && (done_edge < 0 || edges < done_edge + 100)) begin
      @(negedge tclk);
      edges++;
      pipes_done = {dut.u_pipe3.mbist_done, dut.u_pipe2.mbist_done, dut.u_pipe1.mbist_done, dut.u_pipe0.mbist_done};
      pipes_fail = {dut.u_pipe3.mbist_fail, dut.u_pipe2.mbist_fail, dut.u_pipe1.mbist_fail, dut.u_pipe0.mbist_fail};
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pipe_done[pipe] < 0 && pipes_done[pipe] === 1'b1) begin
          pipe_done[pipe] = edges;
          $display("umber_srr_tb: pipe %0d engine done at edge %0d, fail %b", pipe, edges, pipes_fail[pipe]);
        end
      end
      if (mbist_fail === 1'b1 && failures == 0) begin
        $display("umber_srr_tb: mbist_fail high at edge %0d, engines failed: pipes %b", edges, pipes_fail);
        failures++;
      end
      if (done_edge < 0 && mbist_done === 1'b1) begin
        done_edge = edges;
        $display("umber_srr_tb: mbist_done rose at edge %0d after the release, mbist_fail %b", edges, mbist_fail);
      end
      if (done_edge >= 0 && (mbist_done !== 1'b1 || mbist_fail !== 1'b0) && failures == 0) begin
        $display("umber_srr_tb: after done, mbist_done %b and mbist_fail %b at edge %0d", mbist_done, mbist_fail, edges);
        failures++;
      end
      if (edges % 500 == 0) begin
        $display("umber_srr_tb: edge %0d, pipe engines done %b, mbist_done %b", edges, pipes_done, mbist_done);
      end
    end

    if (done_edge < 0) begin
      $display("umber_srr_tb: mbist_done not high after %0d edges", edges);
      failures++;
    end else if (done_edge < BIST_FIRST || done_edge > BIST_LAST) begin
      $display("umber_srr_tb: mbist_done at edge %0d, outside %0d to %0d", done_edge, BIST_FIRST, BIST_LAST);
      failures++;
    end
  endtask

endmodule
