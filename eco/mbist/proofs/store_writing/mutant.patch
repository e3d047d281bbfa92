Deliberate mutant for the proof: sweeping stuck at 1 in the store's write enable (top mutant 13)
--- a/rtl/top/residency_store.sv
+++ b/rtl/top/residency_store.sv
@@ -138,7 +138,7 @@
   // choose one operation: sweep, then update, then fill read
   assign read_ready = ~sweeping & ~update_pending;
   assign read_issued = read_valid & read_ready;
-  assign writing = sweeping | update_pending;
+  assign writing = 1'b1 | update_pending;
   assign issued = writing | read_valid;
 
   always_comb begin
