Mutant that changes an output, for the case: bank 2 loads its read word at the edge of the read request instead of the edge after, so it takes the word of the previous read
--- a/rtl/pipe/residency_bank.sv
+++ b/rtl/pipe/residency_bank.sv
@@ -1,6 +1,8 @@
 // Residency cache bank
 
-module residency_bank (
+module residency_bank #(
+  parameter bit MUTANT = 1'b0
+) (
   input  logic        clk,
   input  logic        rd_en,
   input  logic [6:0]  rd_set,
@@ -53,7 +55,7 @@
 
   // register the read word
   always_ff @(posedge clk) begin
-    if (read_pending) begin
+    if (MUTANT ? rd_en : read_pending) begin
       rd_word <= ((macro_word & ~forward_mask) | (forward_word & forward_mask)) & ~hidden_valid;
     end
   end
--- a/rtl/pipe/srr_pipe.sv
+++ b/rtl/pipe/srr_pipe.sv
@@ -226,7 +226,9 @@
   end
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    residency_bank u_bank (
+    residency_bank #(
+      .MUTANT (bank == 2)
+    ) u_bank (
       .clk     (tclk),
       .rd_en   (bank_rd_en[bank]),
       .rd_set  (bank_rd_set[bank]),
