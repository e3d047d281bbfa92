diff -ruN a/models/fakeram_256x128.v b/models/fakeram_256x128.v
--- a/models/fakeram_256x128.v
+++ b/models/fakeram_256x128.v
@@ -8,11 +8,13 @@
   localparam int STUCK = 1;
   localparam int COUPLING = 2;
   localparam int DECODER = 3;
+  localparam int INVERTING = 4;
 
   int kind = NONE;
   int way = 0;
 
-  // stuck cell, or the victim of a coupling fault, and its value
+  // Stuck cell, or the victim of a coupling fault, and the value that it
+  // holds or is forced to. An inverting coupling fault ignores the value.
   int word = 0;
   int cell_bit = 0;
   bit value = 1'b0;
@@ -70,6 +72,11 @@
     return address;
   endfunction
 
+  // take a victim cell to its forced value, or invert it
+  function automatic logic coupled(input logic victim);
+    return ram_fault_pkg::kind == ram_fault_pkg::INVERTING ? ~victim : ram_fault_pkg::value;
+  endfunction
+
   // apply a stuck cell to a word
   function automatic [127:0] held(input [7:0] address, input [127:0] data);
     if (faulty() && ram_fault_pkg::kind == ram_fault_pkg::STUCK && address == ram_fault_pkg::word) begin
@@ -84,14 +91,17 @@
     if (ce_in && we_in) begin
       written = wd_in;
 
-      // force the victim when the aggressor changes to its trigger value
-      if (faulty() && ram_fault_pkg::kind == ram_fault_pkg::COUPLING && address == ram_fault_pkg::aggressor_word
+      // force or invert the victim when the aggressor changes to its trigger value
+      if (faulty() && (ram_fault_pkg::kind == ram_fault_pkg::COUPLING
+                        || ram_fault_pkg::kind == ram_fault_pkg::INVERTING)
+          && address == ram_fault_pkg::aggressor_word
           && written[ram_fault_pkg::aggressor_bit] == ram_fault_pkg::trigger
           && memory[address][ram_fault_pkg::aggressor_bit] != ram_fault_pkg::trigger) begin
         if (ram_fault_pkg::word == address) begin
-          written[ram_fault_pkg::cell_bit] = ram_fault_pkg::value;
+          written[ram_fault_pkg::cell_bit] = coupled(written[ram_fault_pkg::cell_bit]);
         end else begin
-          memory[ram_fault_pkg::word][ram_fault_pkg::cell_bit] <= ram_fault_pkg::value;
+          memory[ram_fault_pkg::word][ram_fault_pkg::cell_bit]
+            <= coupled(memory[ram_fault_pkg::word][ram_fault_pkg::cell_bit]);
         end
       end
       memory[address] <= held(address, written);
diff -ruN a/models/fakeregfile_128x64.v b/models/fakeregfile_128x64.v
--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -8,12 +8,14 @@
   localparam int STUCK = 1;
   localparam int COUPLING = 2;
   localparam int DECODER = 3;
+  localparam int INVERTING = 4;
 
   int kind = NONE;
   int pipe = 0;
   int bank = 0;
 
-  // stuck cell, or the victim of a coupling fault, and its value
+  // Stuck cell, or the victim of a coupling fault, and the value that it
+  // holds or is forced to. An inverting coupling fault ignores the value.
   int word = 0;
   int cell_bit = 0;
   bit value = 1'b0;
@@ -77,6 +79,11 @@
     return address;
   endfunction
 
+  // take a victim cell to its forced value, or invert it
+  function automatic logic coupled(input logic victim);
+    return regfile_fault_pkg::kind == regfile_fault_pkg::INVERTING ? ~victim : regfile_fault_pkg::value;
+  endfunction
+
   // apply a stuck cell to a word
   function automatic [63:0] held(input [6:0] address, input [63:0] data);
     if (faulty() && regfile_fault_pkg::kind == regfile_fault_pkg::STUCK && address == regfile_fault_pkg::word) begin
@@ -91,15 +98,17 @@
       write_address = decoded(waddr_in);
       written = (memory[write_address] & ~wmask_in) | (wdata_in & wmask_in);
 
-      // force the victim when the aggressor changes to its trigger value
-      if (faulty() && regfile_fault_pkg::kind == regfile_fault_pkg::COUPLING
+      // force or invert the victim when the aggressor changes to its trigger value
+      if (faulty() && (regfile_fault_pkg::kind == regfile_fault_pkg::COUPLING
+                        || regfile_fault_pkg::kind == regfile_fault_pkg::INVERTING)
           && write_address == regfile_fault_pkg::aggressor_word
           && written[regfile_fault_pkg::aggressor_bit] == regfile_fault_pkg::trigger
           && memory[write_address][regfile_fault_pkg::aggressor_bit] != regfile_fault_pkg::trigger) begin
         if (regfile_fault_pkg::word == write_address) begin
-          written[regfile_fault_pkg::cell_bit] = regfile_fault_pkg::value;
+          written[regfile_fault_pkg::cell_bit] = coupled(written[regfile_fault_pkg::cell_bit]);
         end else begin
-          memory[regfile_fault_pkg::word][regfile_fault_pkg::cell_bit] <= regfile_fault_pkg::value;
+          memory[regfile_fault_pkg::word][regfile_fault_pkg::cell_bit]
+            <= coupled(memory[regfile_fault_pkg::word][regfile_fault_pkg::cell_bit]);
         end
       end
       memory[write_address] <= held(write_address, written);
diff -ruN a/tb/umber_srr_tb.sv b/tb/umber_srr_tb.sv
--- a/tb/umber_srr_tb.sv
+++ b/tb/umber_srr_tb.sv
@@ -2530,10 +2530,13 @@
     check_counters();
   endtask
 
-  // The store engine spends a cycle on each of the ten March C- operations
-  // on each of its 256 words.
-  localparam int BIST_LEAST_CYCLES = 2560;
-  localparam int BIST_MOST_CYCLES = 2700;
+  // Time from the release of trst_n in bist mode to mbist_done (interface
+  // specification, section Sweep): the store engine spends a cycle on each
+  // operation, ten of March C- and five of each of the seven column
+  // backgrounds on each of its 256 words, 11,520 cycles, plus the reset,
+  // start and result registers.
+  localparam int BIST_LEAST_CYCLES = 11520;
+  localparam int BIST_MOST_CYCLES = 11660;
 
   // Both counts include the two edges of the tclk reset synchronizer, which
   // test mode bypasses.
@@ -2581,9 +2584,9 @@
     if (mbist_done !== 1'b1) begin
       bench.fail("mbist_done did not rise");
     end
-    bench.note($sformatf("BIST done after %0d cycles", cycle - start));
-    $display("FIGURE bist_cycles %0d", cycle - start);
     bist_cycles = cycle - bench.tclk_released_at;
+    bench.note($sformatf("BIST done %0d cycles after trst_n was released", bist_cycles));
+    $display("FIGURE bist_cycles %0d", bist_cycles);
     if (bist_cycles < BIST_LEAST_CYCLES || bist_cycles > BIST_MOST_CYCLES) begin
       bench.fail($sformatf("mbist_done rose %0d cycles after trst_n was released, expected %0d to %0d", bist_cycles,
                            BIST_LEAST_CYCLES, BIST_MOST_CYCLES));
@@ -2677,39 +2680,101 @@
     wait_quads();
   endtask
 
-  // Faults that March C- finds, each in one memory: stuck cells, coupling
-  // faults between words and decoder inputs held at one value. The pipe
-  // engines read each word in the cycle in which they write the word before,
-  // so they miss a coupling fault between neighbouring words and a decoder
-  // fault that joins them. Those faults are a known miss of the design and
-  // run only with +neighbour_faults, where the run fails.
+  // Faults that the memory test finds, each in one memory (interface
+  // specification, section Memory BIST), so that every part of the test is
+  // needed in each engine:
+  // - stuck cells and decoder inputs held at one value (March C-);
+  // - coupling faults between words, one for each of M1 to M4 in each engine,
+  //   whose aggressor lies below or above the victim and rises or falls, so
+  //   that each element finds it only in its own direction; some of them
+  //   between neighbouring words, whose reads follow the write that disturbs
+  //   them (design review T1);
+  // - coupling faults inside one word whose victim is forced to the value
+  //   being written to its aggressor (design review T2), one for each column
+  //   background of each engine and two in each pipe: the two bits differ in
+  //   only one bit k-1 of their indices, so only background k separates them,
+  //   and the aggressor's value in D decides whether the read of ~D (step 3
+  //   of Bk) or the read of D (step 5) finds the fault; each pipe has one of
+  //   each;
+  // - inverting coupling faults, one in a pipe between neighbouring words and
+  //   one in the store inside one word, each found by the first read of the
+  //   victim after the aggressor's transition.
   function automatic void list_memory_faults(ref memory_fault_t faults[$]);
-    if ($test$plusargs("neighbour_faults")) begin
-      faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 21 bit 7)", 1, 2,
-                         regfile_fault_pkg::COUPLING, 21, 7, 1'b1, 20, 7, 1'b1, 0});
-      faults.push_back('{"a coupling fault in pipe 3, bank 1 (word 21 bit 9 falling clears word 20 bit 9)", 3, 1,
-                         regfile_fault_pkg::COUPLING, 20, 9, 1'b0, 21, 9, 1'b0, 0});
-      faults.push_back('{"a decoder fault in pipe 2, bank 0 (address bit 0 held at 1)", 2, 0, regfile_fault_pkg::DECODER,
-                         0, 0, 1'b1, 0, 0, 1'b0, 0});
-    end
+    // pipe engines: March C-
+    faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 21 bit 7, M1)", 1, 2,
+                       regfile_fault_pkg::COUPLING, 21, 7, 1'b1, 20, 7, 1'b1, 0});
+    faults.push_back('{"a coupling fault in pipe 3, bank 1 (word 21 bit 9 falling clears word 20 bit 9, M4)", 3, 1,
+                       regfile_fault_pkg::COUPLING, 20, 9, 1'b0, 21, 9, 1'b0, 0});
+    faults.push_back('{"a decoder fault in pipe 2, bank 0 (address bit 0 held at 1)", 2, 0, regfile_fault_pkg::DECODER,
+                       0, 0, 1'b1, 0, 0, 1'b0, 0});
     faults.push_back('{"a cell stuck at 1 in pipe 0, bank 1 (word 77, bit 45)", 0, 1, regfile_fault_pkg::STUCK,
                        77, 45, 1'b1, 0, 0, 1'b0, 0});
     faults.push_back('{"a cell stuck at 0 in pipe 3, bank 0 (word 5, bit 63)", 3, 0, regfile_fault_pkg::STUCK,
                        5, 63, 1'b0, 0, 0, 1'b0, 0});
-    faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 90 bit 7)", 1, 2,
+    faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 90 bit 7, M1)", 1, 2,
                        regfile_fault_pkg::COUPLING, 90, 7, 1'b1, 20, 7, 1'b1, 0});
-    faults.push_back('{"a coupling fault in pipe 0, bank 3 (word 100 bit 0 falling clears word 10 bit 32)", 0, 3,
+    faults.push_back('{"a coupling fault in pipe 0, bank 3 (word 100 bit 0 falling clears word 10 bit 32, M4)", 0, 3,
                        regfile_fault_pkg::COUPLING, 10, 32, 1'b0, 100, 0, 1'b0, 0});
     faults.push_back('{"a decoder fault in pipe 2, bank 3 (address bit 3 held at 0)", 2, 3, regfile_fault_pkg::DECODER,
                        0, 0, 1'b0, 0, 0, 1'b0, 3});
     faults.push_back('{"a decoder fault in pipe 0, bank 0 (address bit 6 held at 1)", 0, 0, regfile_fault_pkg::DECODER,
                        0, 0, 1'b1, 0, 0, 1'b0, 6});
+    faults.push_back('{"a coupling fault in pipe 3, bank 2 (word 5 bit 50 falling clears word 110 bit 13, M2)", 3, 2,
+                       regfile_fault_pkg::COUPLING, 110, 13, 1'b0, 5, 50, 1'b0, 0});
+    faults.push_back('{"a coupling fault in pipe 1, bank 0 (word 120 bit 2 rising sets word 33 bit 61, M3)", 1, 0,
+                       regfile_fault_pkg::COUPLING, 33, 61, 1'b1, 120, 2, 1'b1, 0});
+    faults.push_back('{"an inverting coupling fault in pipe 3, bank 3 (word 64 bit 5 falling inverts word 63 bit 5, M3)",
+                       3, 3, regfile_fault_pkg::INVERTING, 63, 5, 1'b0, 64, 5, 1'b0, 0});
+
+    // pipe engines: column backgrounds
+    faults.push_back('{"an in-word coupling fault in pipe 0, bank 3 (word 0 bit 11 falling clears bit 10, B1)", 0, 3,
+                       regfile_fault_pkg::COUPLING, 0, 10, 1'b0, 0, 11, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 0, bank 2 (word 127 bit 16 rising sets bit 0, B5)", 0, 2,
+                       regfile_fault_pkg::COUPLING, 127, 0, 1'b1, 127, 16, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 1, bank 1 (word 64 bit 1 falling clears bit 3, B2)", 1, 1,
+                       regfile_fault_pkg::COUPLING, 64, 3, 1'b0, 64, 1, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 1, bank 3 (word 9 bit 40 falling clears bit 32, B4)", 1, 3,
+                       regfile_fault_pkg::COUPLING, 9, 32, 1'b0, 9, 40, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 2, bank 1 (word 63 bit 4 rising sets bit 36, B6)", 2, 1,
+                       regfile_fault_pkg::COUPLING, 63, 36, 1'b1, 63, 4, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 2, bank 2 (word 100 bit 62 rising sets bit 58, B3)", 2, 2,
+                       regfile_fault_pkg::COUPLING, 100, 58, 1'b1, 100, 62, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 3, bank 0 (word 31 bit 63 rising sets bit 31, B6)", 3, 0,
+                       regfile_fault_pkg::COUPLING, 31, 31, 1'b1, 31, 63, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in pipe 3, bank 2 (word 1 bit 45 rising sets bit 47, B2)", 3, 2,
+                       regfile_fault_pkg::COUPLING, 1, 47, 1'b1, 1, 45, 1'b1, 0});
+
+    // store engine: March C-
     faults.push_back('{"a cell stuck at 0 in store way 0 (word 200, bit 100)", 4, 0, ram_fault_pkg::STUCK,
                        200, 100, 1'b0, 0, 0, 1'b0, 0});
-    faults.push_back('{"a coupling fault in store way 2 (word 7 bit 0 falling sets word 150 bit 0)", 4, 2,
+    faults.push_back('{"a coupling fault in store way 2 (word 7 bit 0 falling sets word 150 bit 0, M4)", 4, 2,
                        ram_fault_pkg::COUPLING, 150, 0, 1'b1, 7, 0, 1'b0, 0});
+    faults.push_back('{"a coupling fault in store way 3 (word 40 bit 90 rising sets word 41 bit 90, M1)", 4, 3,
+                       ram_fault_pkg::COUPLING, 41, 90, 1'b1, 40, 90, 1'b1, 0});
+    faults.push_back('{"a coupling fault in store way 0 (word 12 bit 127 falling clears word 250 bit 64, M2)", 4, 0,
+                       ram_fault_pkg::COUPLING, 250, 64, 1'b0, 12, 127, 1'b0, 0});
+    faults.push_back('{"a coupling fault in store way 1 (word 201 bit 33 rising sets word 200 bit 33, M3)", 4, 1,
+                       ram_fault_pkg::COUPLING, 200, 33, 1'b1, 201, 33, 1'b1, 0});
     faults.push_back('{"a decoder fault in store way 3 (address bit 5 held at 1)", 4, 3, ram_fault_pkg::DECODER,
                        0, 0, 1'b1, 0, 0, 1'b0, 5});
+    faults.push_back('{"an inverting coupling fault in store way 2 (word 99 bit 10 rising inverts bit 11, M2)", 4, 2,
+                       ram_fault_pkg::INVERTING, 99, 11, 1'b0, 99, 10, 1'b1, 0});
+
+    // store engine: column backgrounds
+    faults.push_back('{"an in-word coupling fault in store way 2 (word 0 bit 126 rising sets bit 127, B1)", 4, 2,
+                       ram_fault_pkg::COUPLING, 0, 127, 1'b1, 0, 126, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in store way 3 (word 17 bit 2 rising sets bit 0, B2)", 4, 3,
+                       ram_fault_pkg::COUPLING, 17, 0, 1'b1, 17, 2, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in store way 0 (word 128 bit 100 falling clears bit 96, B3)", 4, 0,
+                       ram_fault_pkg::COUPLING, 128, 96, 1'b0, 128, 100, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in store way 1 (word 77 bit 7 falling clears bit 15, B4)", 4, 1,
+                       ram_fault_pkg::COUPLING, 77, 15, 1'b0, 77, 7, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in store way 2 (word 254 bit 112 falling clears bit 96, B5)", 4, 2,
+                       ram_fault_pkg::COUPLING, 254, 96, 1'b0, 254, 112, 1'b0, 0});
+    faults.push_back('{"an in-word coupling fault in store way 3 (word 128 bit 32 rising sets bit 0, B6)", 4, 3,
+                       ram_fault_pkg::COUPLING, 128, 0, 1'b1, 128, 32, 1'b1, 0});
+    faults.push_back('{"an in-word coupling fault in store way 1 (word 255 bit 64 falling clears bit 0, B7)", 4, 1,
+                       ram_fault_pkg::COUPLING, 255, 0, 1'b0, 255, 64, 1'b0, 0});
   endfunction
 
   function automatic void clear_faults();
@@ -2747,12 +2812,16 @@
   // Run the BIST from a reset of both clocks once for each fault, which must
   // raise mbist_fail with mbist_done and set exactly its engine's bit in
   // STATUS. +no_faults leaves the memories clean, so that every pass fails.
+  // A fault has escaped when its own engine does not report it.
   task automatic test_bist_faults();
     memory_fault_t faults[$];
     apb_response_t response;
     longint start;
     bit [4:0] engines;
+    bit reported;
+    int escaped;
     list_memory_faults(faults);
+    escaped = 0;
     foreach (faults[index]) begin
       bench.note($sformatf("BIST with %s", faults[index].name));
       align_to_tclk();
@@ -2767,13 +2836,21 @@
       prst_n = 1'b1;
       bench.tclk_released_at = cycle;
 
-      // wait for the engines, then for the result to hold
+      // wait for the engines, which take the same time with a fault, then
+      // for the result to hold
       start = cycle;
       while (mbist_done !== 1'b1 && cycle < start + BIST_MOST_CYCLES + 100) begin
         @(negedge tclk);
       end
+      if (mbist_done === 1'b1 && (cycle - bench.tclk_released_at < BIST_LEAST_CYCLES
+                                  || cycle - bench.tclk_released_at > BIST_MOST_CYCLES)) begin
+        bench.fail($sformatf("BIST with %s: mbist_done rose %0d cycles after trst_n was released, expected %0d to %0d",
+                             faults[index].name, cycle - bench.tclk_released_at, BIST_LEAST_CYCLES,
+                             BIST_MOST_CYCLES));
+      end
       wait_cycles(20);
-      if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
+      reported = mbist_done === 1'b1 && mbist_fail === 1'b1;
+      if (!reported) begin
         bench.fail($sformatf("BIST with %s: mbist_done %b, mbist_fail %b, expected both high", faults[index].name,
                              mbist_done, mbist_fail));
       end
@@ -2783,12 +2860,24 @@
       apb_do(1'b0, 12'h004, '0, response);
       if (response.outcome != APB_DONE || response.error) begin
         bench.fail($sformatf("BIST with %s: STATUS read failed", faults[index].name));
-      end else if (response.data[7:1] !== {engines, 2'b11}) begin
-        bench.fail($sformatf("BIST with %s: STATUS reads %h, expected %h", faults[index].name, response.data[7:0],
-                             {engines, 2'b11, response.data[0]}));
+        reported = 1'b0;
+      end else begin
+        if (response.data[7:1] !== {engines, 2'b11}) begin
+          bench.fail($sformatf("BIST with %s: STATUS reads %h, expected %h", faults[index].name, response.data[7:0],
+                               {engines, 2'b11, response.data[0]}));
+        end
+        if (response.data[3 + faults[index].engine] !== 1'b1) begin
+          reported = 1'b0;
+        end
+      end
+      if (!reported) begin
+        bench.note($sformatf("BIST with %s: the fault escaped", faults[index].name));
+        escaped++;
       end
       clear_faults();
     end
+    bench.note($sformatf("%0d of %0d faults escaped their engines", escaped, faults.size()));
+    $display("FIGURE faults_escaped %0d", escaped);
   endtask
 
   // Run one APB transfer with tclk as the bus clock, as in test mode, where
@@ -3102,7 +3191,8 @@
     stimulus = bench.stimulus;
     bench.tclk_reset_started();
 
-    watchdog_ns = test_name == "saturate" ? 2000000.0 : 400000.0;
+    // The BIST run spends about 11.6 us on each of its memory faults.
+    watchdog_ns = test_name == "saturate" ? 2000000.0 : test_name == "bist" ? 500000.0 : 400000.0;
     fork
       begin
         #(watchdog_ns);
diff -ruN a/tests/netlist/srr_pipe_tb.sv b/tests/netlist/srr_pipe_tb.sv
--- a/tests/netlist/srr_pipe_tb.sv
+++ b/tests/netlist/srr_pipe_tb.sv
@@ -62,6 +62,14 @@
   `WATCH(4, mbist_done, 1)
   `WATCH(5, mbist_fail, 1)
 
+  // Edges from the rise of mbist_start to mbist_done (interface
+  // specification, section Memory BIST). The engine takes mbist_start at the
+  // edge that ends its cycle, then spends one cycle on each of the 5,120
+  // operations of a bank. The data of the last read reach the compare two
+  // cycles after the read, and mbist_done and mbist_fail are loaded at the
+  // edge that ends the second of them.
+  localparam int BIST_EDGES = 1 + 5120 + 2;
+
   // start every input unknown but the modes and strobes
   initial begin
     tclk = 1'b0;
@@ -117,6 +125,10 @@
         run_clock(1.0);
         reset_check(failures);
       end
+      "bist": begin
+        run_clock(1.0);
+        bist_check(failures);
+      end
       default: begin
         $fatal(1, "srr_pipe_tb: unknown test %s", test);
       end
@@ -183,4 +195,111 @@
     end
   endtask
 
+  // Run the memory test of the four banks on clean memories, which must
+  // pass, then with an inverting coupling fault in one bank, which must fail.
+  task automatic bist_check(output int failures);
+    int pass_failures;
+
+    failures = 0;
+    bist_pass("clean banks", 1'b0, pass_failures);
+    failures += pass_failures;
+
+    // Word 100 bit 40 rising inverts word 101 bit 40, which M1 finds. The
+    // pipe alone has no pipe number in its instance path, so the model
+    // matches it as pipe -1.
+    regfile_fault_pkg::pipe = -1;
+    regfile_fault_pkg::bank = 2;
+    regfile_fault_pkg::word = 101;
+    regfile_fault_pkg::cell_bit = 40;
+    regfile_fault_pkg::aggressor_word = 100;
+    regfile_fault_pkg::aggressor_bit = 40;
+    regfile_fault_pkg::trigger = 1'b1;
+    bist_pass("an inverting coupling fault in bank 2 (word 100 bit 40 rising inverts word 101 bit 40)", 1'b1,
+              pass_failures, regfile_fault_pkg::INVERTING);
+    failures += pass_failures;
+
+    // Word 20 bit 7 rising sets word 21 bit 7, which M1 finds only where the
+    // read of word 21 follows the write of word 20 by an edge.
+    regfile_fault_pkg::bank = 1;
+    regfile_fault_pkg::word = 21;
+    regfile_fault_pkg::cell_bit = 7;
+    regfile_fault_pkg::value = 1'b1;
+    regfile_fault_pkg::aggressor_word = 20;
+    regfile_fault_pkg::aggressor_bit = 7;
+    regfile_fault_pkg::trigger = 1'b1;
+    bist_pass("a coupling fault in bank 1 (word 20 bit 7 rising sets word 21 bit 7)", 1'b1, pass_failures,
+              regfile_fault_pkg::COUPLING);
+    failures += pass_failures;
+    regfile_fault_pkg::kind = regfile_fault_pkg::NONE;
+  endtask
+
+  // Reset the pipe in bist mode with the fault kind armed, pulse mbist_start
+  // for one cycle, count the edges to mbist_done and judge mbist_fail with it
+  // and for a while after.
+  task automatic bist_pass(input string what, input bit expect_fail, output int failures,
+                           input int regfile_kind = regfile_fault_pkg::NONE);
+    int edges;
+
+    failures = 0;
+
+    // hold the reset for 30 edges and set the mode under it
+    @(negedge tclk);
+    rst_n = 1'b0;
+    mbist_mode = 1'b1;
+    regfile_fault_pkg::kind = regfile_kind;
+    repeat (30) @(negedge tclk);
+    rst_n = 1'b1;
+    $display("srr_pipe_tb: BIST with %s, rst_n released at %0t", what, $time);
+
+    // start two cycles after the release, as the top does
+    repeat (2) @(negedge tclk);
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+      $display("srr_pipe_tb: mbist_done %b and mbist_fail %b before mbist_start", mbist_done, mbist_fail);
+      failures++;
+    end
+    mbist_start = 1'b1;
+    edges = 0;
+    while (mbist_done !== 1'b1 && edges < BIST_EDGES + 1000) begin
+      @(negedge tclk);
+      mbist_start = 1'b0;
+      edges++;
+      if ($isunknown({mbist_done, mbist_fail})) begin
+        $display("srr_pipe_tb: mbist_done %b, mbist_fail %b at edge %0d", mbist_done, mbist_fail, edges);
+        failures++;
+        break;
+      end
+      if (edges % 1000 == 0) begin
+        $display("srr_pipe_tb: edge %0d, mbist_fail %b", edges, mbist_fail);
+      end
+    end
+
+    if (mbist_done !== 1'b1) begin
+      $display("srr_pipe_tb: mbist_done %b after %0d edges", mbist_done, edges);
+      failures++;
+    end else begin
+      $display("srr_pipe_tb: mbist_done rose %0d edges after mbist_start, mbist_fail %b", edges, mbist_fail);
+      if (edges != BIST_EDGES) begin
+        $display("srr_pipe_tb: mbist_done due %0d edges after mbist_start", BIST_EDGES);
+        failures++;
+      end
+    end
+
+    // both results hold until reset
+    repeat (20) begin
+      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
+        $display("srr_pipe_tb: mbist_done %b, mbist_fail %b at %0t, expected 1 and %b", mbist_done, mbist_fail,
+                 $time, expect_fail);
+        failures++;
+        break;
+      end
+      @(negedge tclk);
+    end
+
+    if (failures == 0) begin
+      $display("srr_pipe_tb: BIST with %s %s, as it must", what, expect_fail ? "failed" : "passed");
+    end else begin
+      $display("srr_pipe_tb: BIST with %s: wrong result", what);
+    end
+  endtask
+
 endmodule
diff -ruN a/tests/netlist/umber_srr_tb.sv b/tests/netlist/umber_srr_tb.sv
--- a/tests/netlist/umber_srr_tb.sv
+++ b/tests/netlist/umber_srr_tb.sv
@@ -55,8 +55,9 @@
   localparam realtime RESET_LENGTH = 30.0;
   localparam int SETTLED = 30;
   localparam int READY_EDGES = 260;
-  localparam int BIST_FIRST = 2560;
-  localparam int BIST_LAST = 2700;
+  // time to mbist_done in bist mode, section Sweep
+  localparam int BIST_FIRST = 11520;
+  localparam int BIST_LAST = 11660;
 
   // control outputs and the tclk edge after which each must be known
   localparam int WATCHED = 45;
@@ -287,22 +288,94 @@
     end
   endtask
 
-  // run the memory BIST from reset and wait for its result
+  // Run the memory BIST from reset on clean memories, which must pass, then
+  // once for each fault in the memory models, which must fail (interface
+  // specification, section Memory BIST; design review T1 and T2). The faults
+  // are armed through the models' fault packages during the reset.
   task automatic bist_check(output int failures);
+    int pass_failures;
+
+    failures = 0;
+    bist_pass("clean memories", -1, pass_failures);
+    failures += pass_failures;
+
+    // a write of word 20 that sets a bit of its neighbour word 21, which a
+    // read of word 21 sampled before the write lands misses (T1)
+    regfile_fault_pkg::pipe = 1;
+    regfile_fault_pkg::bank = 2;
+    regfile_fault_pkg::word = 21;
+    regfile_fault_pkg::cell_bit = 7;
+    regfile_fault_pkg::value = 1'b1;
+    regfile_fault_pkg::aggressor_word = 20;
+    regfile_fault_pkg::aggressor_bit = 7;
+    regfile_fault_pkg::trigger = 1'b1;
+    bist_pass("a neighbour-word coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 21 bit 7)",
+              1, pass_failures, regfile_fault_pkg::COUPLING, ram_fault_pkg::NONE);
+    failures += pass_failures;
+
+    // a write that takes bit 4 of a word to 1 sets bit 36 of the same word,
+    // which only the sixth column background separates (T2)
+    regfile_fault_pkg::pipe = 2;
+    regfile_fault_pkg::bank = 1;
+    regfile_fault_pkg::word = 63;
+    regfile_fault_pkg::cell_bit = 36;
+    regfile_fault_pkg::value = 1'b1;
+    regfile_fault_pkg::aggressor_word = 63;
+    regfile_fault_pkg::aggressor_bit = 4;
+    regfile_fault_pkg::trigger = 1'b1;
+    bist_pass("an in-word coupling fault in pipe 2, bank 1 (word 63 bit 4 rising sets bit 36)",
+              2, pass_failures, regfile_fault_pkg::COUPLING, ram_fault_pkg::NONE);
+    failures += pass_failures;
+
+    // a write that takes bit 64 of a word to 0 clears bit 0 of the same word,
+    // which only the seventh column background separates (T2)
+    ram_fault_pkg::way = 1;
+    ram_fault_pkg::word = 255;
+    ram_fault_pkg::cell_bit = 0;
+    ram_fault_pkg::value = 1'b0;
+    ram_fault_pkg::aggressor_word = 255;
+    ram_fault_pkg::aggressor_bit = 64;
+    ram_fault_pkg::trigger = 1'b0;
+    bist_pass("an in-word coupling fault in store way 1 (word 255 bit 64 falling clears bit 0)",
+              4, pass_failures, regfile_fault_pkg::NONE, ram_fault_pkg::COUPLING);
+    failures += pass_failures;
+
+    regfile_fault_pkg::kind = regfile_fault_pkg::NONE;
+    ram_fault_pkg::kind = ram_fault_pkg::NONE;
+  endtask
+
+  // Run the BIST once from a reset of both clocks with the given fault kinds
+  // armed. engine is -1 for clean memories, which must pass, else the engine
+  // that must fail: 0 to 3 for a pipe, 4 for the store, whose failure shows
+  // only in mbist_fail.
+  task automatic bist_pass(input string what, input int engine, output int failures,
+                           input int regfile_kind = regfile_fault_pkg::NONE, input int ram_kind = ram_fault_pkg::NONE);
     int edges;
     int done_edge;
     int pipe_done [4];
     logic [3:0] pipes_done;
     logic [3:0] pipes_fail;
+    logic [3:0] pipes_fail_expected;
+    bit expect_fail;
 
     failures = 0;
+    expect_fail = engine >= 0;
+    pipes_fail_expected = engine >= 0 && engine < 4 ? 4'(1 << engine) : 4'b0000;
+
+    // assert both resets a quarter period after a falling edge, arm the fault
+    if (tclk !== 1'b0) begin
+      @(negedge tclk);
+    end
+    #0.25;
     trst_n = 1'b0;
     prst_n = 1'b0;
     mbist_mode = 1'b1;
-    #(RESET_LENGTH + 0.25);
+    regfile_fault_pkg::kind = regfile_kind;
+    ram_fault_pkg::kind = ram_kind;
+    #(RESET_LENGTH);
     trst_n = 1'b1;
     prst_n = 1'b1;
-    $display("umber_srr_tb: bist mode, resets released at %0t", $realtime);
+    $display("umber_srr_tb: BIST with %s, resets released at %0t", what, $realtime);
 
     edges = 0;
     done_edge = -1;
@@ -318,19 +391,22 @@
           $display("umber_srr_tb: pipe %0d engine done at edge %0d, fail %b", pipe, edges, pipes_fail[pipe]);
         end
       end
-      if (mbist_fail === 1'b1 && failures == 0) begin
+      if (!expect_fail && mbist_fail === 1'b1 && failures == 0) begin
         $display("umber_srr_tb: mbist_fail high at edge %0d, engines failed: pipes %b", edges, pipes_fail);
         failures++;
       end
       if (done_edge < 0 && mbist_done === 1'b1) begin
         done_edge = edges;
-        $display("umber_srr_tb: mbist_done rose at edge %0d after the release, mbist_fail %b", edges, mbist_fail);
+        $display("umber_srr_tb: mbist_done rose at edge %0d after the release, mbist_fail %b, pipe engines failed %b",
+                 edges, mbist_fail, pipes_fail);
       end
-      if (done_edge >= 0 && (mbist_done !== 1'b1 || mbist_fail !== 1'b0) && failures == 0) begin
-        $display("umber_srr_tb: after done, mbist_done %b and mbist_fail %b at edge %0d", mbist_done, mbist_fail, edges);
+      if (done_edge >= 0 && (mbist_done !== 1'b1 || mbist_fail !== expect_fail || pipes_fail !== pipes_fail_expected)
+          && failures == 0) begin
+        $display("umber_srr_tb: after done, mbist_done %b, mbist_fail %b and pipe engines failed %b at edge %0d, expected 1, %b and %b",
+                 mbist_done, mbist_fail, pipes_fail, edges, expect_fail, pipes_fail_expected);
         failures++;
       end
-      if (edges % 500 == 0) begin
+      if (edges % 2000 == 0) begin
         $display("umber_srr_tb: edge %0d, pipe engines done %b, mbist_done %b", edges, pipes_done, mbist_done);
       end
     end
@@ -342,6 +418,11 @@
       $display("umber_srr_tb: mbist_done at edge %0d, outside %0d to %0d", done_edge, BIST_FIRST, BIST_LAST);
       failures++;
     end
+    if (failures == 0) begin
+      $display("umber_srr_tb: BIST with %s %s, as it must", what, expect_fail ? "failed" : "passed");
+    end else begin
+      $display("umber_srr_tb: BIST with %s: wrong result", what);
+    end
   endtask
 
 endmodule
