Deliberate mutant for the proof: '~sweeping' stuck at 1 in the store's read_ready (top mutant 99)
--- a/rtl/top/residency_store.sv
+++ b/rtl/top/residency_store.sv
@@ -136,7 +136,7 @@
   assign swept = ~sweeping;
 
   // choose one operation: sweep, then update, then fill read
-  assign read_ready = ~sweeping & ~update_pending;
+  assign read_ready = 1'b1 & ~update_pending;
   assign read_issued = read_valid & read_ready;
   assign writing = sweeping | update_pending;
   assign issued = writing | read_valid;
