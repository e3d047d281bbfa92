Mutant that changes an output, for the case: entry 0 is loaded while it is valid, so a queued miss can leave with another key
--- a/rtl/pipe/miss_queue.sv
+++ b/rtl/pipe/miss_queue.sv
@@ -119,7 +119,7 @@
   // its key is new, and a key loaded in vain sits in a free entry.
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     assign entry_write[entry] = allocate & (free_index == ENTRY_W'(entry));
-    assign entry_load[entry] = ~entry_valid[entry] & (free_index == ENTRY_W'(entry)) & (request_valid != 4'd0);
+    assign entry_load[entry] = (~entry_valid[entry] | (entry == 0)) & ((free_index == ENTRY_W'(entry)) | (entry == 0)) & (request_valid != 4'd0);
 
     clock_gate u_gate (
       .clk     (clk),
