Deliberate mutant for the proof: mbist_mode stuck at 1 in the logic of started (top mutant 21)
--- a/rtl/top/mbist_controller.sv
+++ b/rtl/top/mbist_controller.sv
@@ -30,7 +30,7 @@
       pipe_start <= '0;
       store_start <= 1'b0;
     end else begin
-      started <= mbist_mode;
+      started <= 1'b1;
       launch <= mbist_mode & ~started;
       pipe_start <= {4{launch}};
       store_start <= launch;
