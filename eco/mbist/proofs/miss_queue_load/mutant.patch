Deliberate mutant for the proof: 'free_index == ENTRY_W'(entry)' stuck at 1 in the load enable of entry 28 only (pipe mutant 91)
--- a/rtl/pipe/miss_queue.sv
+++ b/rtl/pipe/miss_queue.sv
@@ -119,7 +119,7 @@
   // its key is new, and a key loaded in vain sits in a free entry.
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     assign entry_write[entry] = allocate & (free_index == ENTRY_W'(entry));
-    assign entry_load[entry] = ~entry_valid[entry] & (free_index == ENTRY_W'(entry)) & (request_valid != 4'd0);
+    assign entry_load[entry] = ~entry_valid[entry] & ((free_index == ENTRY_W'(entry)) | (entry == 28)) & (request_valid != 4'd0);
 
     clock_gate u_gate (
       .clk     (clk),
