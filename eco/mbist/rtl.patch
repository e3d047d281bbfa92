diff --git a/rtl/pipe/pipe_bist.sv b/rtl/pipe/pipe_bist.sv
index 7ee69f6..d2326a3 100644
--- a/rtl/pipe/pipe_bist.sv
+++ b/rtl/pipe/pipe_bist.sv
@@ -18,90 +18,124 @@ module pipe_bist
   output logic [63:0]       wr_mask
 );
 
-  // number the March C- elements, named by direction and written value
-  localparam logic [2:0] WRITE_ZERO = 3'd0;
-  localparam logic [2:0] UP_ONE     = 3'd1;
-  localparam logic [2:0] UP_ZERO    = 3'd2;
-  localparam logic [2:0] DOWN_ONE   = 3'd3;
-  localparam logic [2:0] DOWN_ZERO  = 3'd4;
-  localparam logic [2:0] READ_ZERO  = 3'd5;
+  // March C- on the all-zero background, then one short element for each
+  // column background (interface specification, section Memory BIST)
+  localparam logic [2:0] WRITE_ZERO  = 3'd0;  // up (w0)
+  localparam logic [2:0] UP_ONE      = 3'd1;  // up (r0, w1)
+  localparam logic [2:0] UP_ZERO     = 3'd2;  // up (r1, w0)
+  localparam logic [2:0] DOWN_ONE    = 3'd3;  // down (r0, w1)
+  localparam logic [2:0] DOWN_ZERO   = 3'd4;  // down (r1, w0)
+  localparam logic [2:0] READ_ZERO   = 3'd5;  // up (r0)
+  localparam logic [2:0] BACKGROUND  = 3'd6;  // up (wD, w~D, r~D, wD, rD)
+
+  // column backgrounds 1 to 6: bit b of background k is bit k-1 of b
+  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
 
   logic             issuing;
-  logic             gap;
   logic [2:0]       element;
+  logic [2:0]       step;
+  logic [2:0]       background;
   logic [SET_W-1:0] address;
   logic             descending;
   logic             last_address;
-  logic             issue;
-  logic             issue_read;
-  logic             issue_write;
+  logic             last_step;
+  logic             op_read;
+  logic             op_invert;
   logic             last_read;
 
-  logic             write_value;
   logic [1:0]       check;
-  logic [1:0]       expected;
   logic [1:0]       finishing;
+  logic [1:0][2:0]  expected_background;
+  logic [1:0]       expected_invert;
+  logic [63:0]      expected_word;
   logic             mismatch;
 
+  // one word of a background: bit b is bit k-1 of b, inverted on request
+  function automatic logic [63:0] pattern(input logic [2:0] k, input logic invert);
+    logic [63:0] word;
+    for (int b = 0; b < 64; b++) begin
+      word[b] = invert ^ ((k != 3'd0) && (((b >> (k - 3'd1)) & 1) != 0));
+    end
+    return word;
+  endfunction
+
+  // The operation of each step: one read or one write a cycle, never both.
+  always_comb begin
+    op_read = 1'b0;
+    op_invert = 1'b0;
+    last_step = 1'b1;
+    case (element)
+      WRITE_ZERO: begin
+      end
+      UP_ONE, DOWN_ONE: begin
+        op_read = (step == 3'd0);
+        op_invert = (step != 3'd0);
+        last_step = (step == 3'd1);
+      end
+      UP_ZERO, DOWN_ZERO: begin
+        op_read = (step == 3'd0);
+        op_invert = (step == 3'd0);
+        last_step = (step == 3'd1);
+      end
+      READ_ZERO: begin
+        op_read = 1'b1;
+      end
+      default: begin
+        op_read = (step == 3'd2) | (step == 3'd4);
+        op_invert = (step == 3'd1) | (step == 3'd2);
+        last_step = (step == 3'd4);
+      end
+    endcase
+  end
+
   assign descending = (element == DOWN_ONE) | (element == DOWN_ZERO);
   assign last_address = descending ? (address == '0) : (address == '1);
-  assign issue = issuing & ~gap;
-  assign issue_read = issue & (element != WRITE_ZERO);
-  assign issue_write = issue & (element != READ_ZERO);
-  assign last_read = issue_read & (element == READ_ZERO) & last_address;
+  assign last_read = issuing & op_read & last_step & last_address & (element == BACKGROUND)
+                     & (background == LAST_BACKGROUND);
 
-  // Each address is read in one cycle and written in the next, while the read
-  // port moves on. A gap cycle ends each element, so that the first read of
-  // the next element never meets the last write of this one at one set.
+  // Each step of an element takes one cycle. A write drives the write port
+  // in its own cycle and lands at the edge that ends it, so the next read of
+  // any word, this one or a neighbour, comes at a later edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issuing <= 1'b0;
-      gap <= 1'b0;
       element <= WRITE_ZERO;
+      step <= '0;
+      background <= '0;
       address <= '0;
     end else if (start && !active) begin
       issuing <= 1'b1;
-      gap <= 1'b0;
       element <= WRITE_ZERO;
+      step <= '0;
+      background <= '0;
       address <= '0;
-    end else if (issuing && gap) begin
-      gap <= 1'b0;
-      if (element == READ_ZERO) begin
-        issuing <= 1'b0;
-      end else begin
-        element <= element + 3'd1;
-        address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
-      end
     end else if (issuing) begin
-      if (last_address) begin
-        gap <= 1'b1;
-      end else if (descending) begin
-        address <= address - 1'b1;
+      if (!last_step) begin
+        step <= step + 3'd1;
       end else begin
-        address <= address + 1'b1;
+        step <= '0;
+        if (!last_address) begin
+          address <= descending ? address - 1'b1 : address + 1'b1;
+        end else if (element == BACKGROUND && background == LAST_BACKGROUND) begin
+          issuing <= 1'b0;
+        end else if (element == BACKGROUND) begin
+          background <= background + 3'd1;
+          address <= '0;
+        end else begin
+          element <= element + 3'd1;
+          background <= (element == READ_ZERO) ? 3'd1 : 3'd0;
+          address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
+        end
       end
     end
   end
 
-  // drive the read port
-  assign rd_en = issue_read;
+  // drive the ports from the step
+  assign rd_en = issuing & op_read;
   assign rd_set = address;
-
-  // write each address one cycle after its read
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      wr_en <= 1'b0;
-    end else begin
-      wr_en <= issue_write;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    wr_set <= address;
-    write_value <= (element == UP_ONE) | (element == DOWN_ONE);
-  end
-
-  assign wr_word = {64{write_value}};
+  assign wr_en = issuing & ~op_read;
+  assign wr_set = address;
+  assign wr_word = pattern(background, op_invert);
   assign wr_mask = '1;
 
   // follow each read to its data two cycles later
@@ -110,18 +144,20 @@ module pipe_bist
       check <= '0;
       finishing <= '0;
     end else begin
-      check <= {check[0], issue_read};
+      check <= {check[0], issuing & op_read};
       finishing <= {finishing[0], last_read};
     end
   end
 
   always_ff @(posedge clk) begin
-    expected <= {expected[0], (element == UP_ZERO) | (element == DOWN_ZERO)};
+    expected_background <= {expected_background[0], background};
+    expected_invert <= {expected_invert[0], op_invert};
   end
 
-  // Compare all four banks with the expected background. The reduction lets
-  // an unknown read word reach fail in a four-state simulation.
-  assign mismatch = |(rd_word ^ {256{expected[1]}});
+  // Compare all four banks with the expected word. The reduction lets an
+  // unknown read word reach fail in a four-state simulation.
+  assign expected_word = pattern(expected_background[1], expected_invert[1]);
+  assign mismatch = |(rd_word ^ {4{expected_word}});
 
   // report the result
   always_ff @(posedge clk) begin
diff --git a/rtl/top/store_bist.sv b/rtl/top/store_bist.sv
index d236b1f..e8fa406 100644
--- a/rtl/top/store_bist.sv
+++ b/rtl/top/store_bist.sv
@@ -16,75 +16,124 @@ module store_bist
   input  logic [3:0][127:0]             rdata
 );
 
-  // number the March C- elements, named by direction and written value
-  localparam logic [2:0] WRITE_ZERO = 3'd0;
-  localparam logic [2:0] UP_ONE     = 3'd1;
-  localparam logic [2:0] UP_ZERO    = 3'd2;
-  localparam logic [2:0] DOWN_ONE   = 3'd3;
-  localparam logic [2:0] DOWN_ZERO  = 3'd4;
-  localparam logic [2:0] READ_ZERO  = 3'd5;
+  // March C- on the all-zero background, then one short element for each
+  // column background (interface specification, section Memory BIST)
+  localparam logic [2:0] WRITE_ZERO  = 3'd0;  // up (w0)
+  localparam logic [2:0] UP_ONE      = 3'd1;  // up (r0, w1)
+  localparam logic [2:0] UP_ZERO     = 3'd2;  // up (r1, w0)
+  localparam logic [2:0] DOWN_ONE    = 3'd3;  // down (r0, w1)
+  localparam logic [2:0] DOWN_ZERO   = 3'd4;  // down (r1, w0)
+  localparam logic [2:0] READ_ZERO   = 3'd5;  // up (r0)
+  localparam logic [2:0] BACKGROUND  = 3'd6;  // up (wD, w~D, r~D, wD, rD)
+
+  // column backgrounds 1 to 7: bit b of background k is bit k-1 of b
+  localparam logic [2:0] LAST_BACKGROUND = 3'd7;
 
   logic                   issuing;
-  logic                   writing;
   logic [2:0]             element;
+  logic [2:0]             step;
+  logic [2:0]             background;
   logic [STORE_SET_W-1:0] address;
   logic                   descending;
   logic                   last_address;
-  logic                   reads;
-  logic                   writes;
-  logic                   issue_read;
-  logic                   issue_write;
-  logic                   step;
+  logic                   last_step;
+  logic                   op_read;
+  logic                   op_invert;
   logic                   last_read;
 
   logic [1:0]             check;
-  logic [1:0]             expected;
   logic [1:0]             finishing;
+  logic [1:0][2:0]        expected_background;
+  logic [1:0]             expected_invert;
+  logic [127:0]           expected_word;
   logic                   mismatch;
 
+  // one word of a background: bit b is bit k-1 of b, inverted on request
+  function automatic logic [127:0] pattern(input logic [2:0] k, input logic invert);
+    logic [127:0] word;
+    for (int b = 0; b < 128; b++) begin
+      word[b] = invert ^ ((k != 3'd0) && (((b >> (k - 3'd1)) & 1) != 0));
+    end
+    return word;
+  endfunction
+
+  // The operation of each step: one read or one write a cycle on the single
+  // port.
+  always_comb begin
+    op_read = 1'b0;
+    op_invert = 1'b0;
+    last_step = 1'b1;
+    case (element)
+      WRITE_ZERO: begin
+      end
+      UP_ONE, DOWN_ONE: begin
+        op_read = (step == 3'd0);
+        op_invert = (step != 3'd0);
+        last_step = (step == 3'd1);
+      end
+      UP_ZERO, DOWN_ZERO: begin
+        op_read = (step == 3'd0);
+        op_invert = (step == 3'd0);
+        last_step = (step == 3'd1);
+      end
+      READ_ZERO: begin
+        op_read = 1'b1;
+      end
+      default: begin
+        op_read = (step == 3'd2) | (step == 3'd4);
+        op_invert = (step == 3'd1) | (step == 3'd2);
+        last_step = (step == 3'd4);
+      end
+    endcase
+  end
+
   assign descending = (element == DOWN_ONE) | (element == DOWN_ZERO);
   assign last_address = descending ? (address == '0) : (address == '1);
-  assign reads = element != WRITE_ZERO;
-  assign writes = element != READ_ZERO;
-  assign issue_read = issuing & reads & ~writing;
-  assign issue_write = issuing & writes & (writing | ~reads);
-  assign step = issuing & (writing | ~reads | ~writes);
-  assign last_read = issue_read & (element == READ_ZERO) & last_address;
+  assign last_read = issuing & op_read & last_step & last_address & (element == BACKGROUND)
+                     & (background == LAST_BACKGROUND);
 
-  // The port is single, so an element that reads and writes spends a read
-  // cycle and then a write cycle on each address.
+  // Each step of an element takes one cycle. A write lands at the edge that
+  // ends its cycle, so the next read of any word comes at a later edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issuing <= 1'b0;
-      writing <= 1'b0;
       element <= WRITE_ZERO;
+      step <= '0;
+      background <= '0;
       address <= '0;
     end else if (start && !active) begin
       issuing <= 1'b1;
-      writing <= 1'b0;
       element <= WRITE_ZERO;
+      step <= '0;
+      background <= '0;
       address <= '0;
-    end else if (issuing && !step) begin
-      writing <= 1'b1;
-    end else if (step) begin
-      writing <= 1'b0;
-      if (!last_address) begin
-        address <= descending ? address - 1'b1 : address + 1'b1;
-      end else if (element == READ_ZERO) begin
-        issuing <= 1'b0;
+    end else if (issuing) begin
+      if (!last_step) begin
+        step <= step + 3'd1;
       end else begin
-        element <= element + 3'd1;
-        address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
+        step <= '0;
+        if (!last_address) begin
+          address <= descending ? address - 1'b1 : address + 1'b1;
+        end else if (element == BACKGROUND && background == LAST_BACKGROUND) begin
+          issuing <= 1'b0;
+        end else if (element == BACKGROUND) begin
+          background <= background + 3'd1;
+          address <= '0;
+        end else begin
+          element <= element + 3'd1;
+          background <= (element == READ_ZERO) ? 3'd1 : 3'd0;
+          address <= (element == UP_ZERO || element == DOWN_ONE) ? '1 : '0;
+        end
       end
     end
   end
 
   // drive every bank alike
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    assign en[bank] = issue_read | issue_write;
-    assign write[bank] = issue_write;
+    assign en[bank] = issuing;
+    assign write[bank] = issuing & ~op_read;
     assign addr[bank] = address;
-    assign wdata[bank] = {128{(element == UP_ONE) | (element == DOWN_ONE)}};
+    assign wdata[bank] = pattern(background, op_invert);
   end
 
   // follow each read to its data two cycles later
@@ -93,18 +142,20 @@ module store_bist
       check <= '0;
       finishing <= '0;
     end else begin
-      check <= {check[0], issue_read};
+      check <= {check[0], issuing & op_read};
       finishing <= {finishing[0], last_read};
     end
   end
 
   always_ff @(posedge clk) begin
-    expected <= {expected[0], (element == UP_ZERO) | (element == DOWN_ZERO)};
+    expected_background <= {expected_background[0], background};
+    expected_invert <= {expected_invert[0], op_invert};
   end
 
-  // Compare all four banks with the expected background. The reduction lets
-  // an unknown read word reach fail in a four-state simulation.
-  assign mismatch = |(rdata ^ {512{expected[1]}});
+  // Compare all four banks with the expected word. The reduction lets an
+  // unknown read word reach fail in a four-state simulation.
+  assign expected_word = pattern(expected_background[1], expected_invert[1]);
+  assign mismatch = |(rdata ^ {4{expected_word}});
 
   // report the result
   always_ff @(posedge clk) begin
