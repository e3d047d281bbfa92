Deliberate mutant for the proof: active stuck at 0 in '!active', in the logic of the engine's active (top mutant 107)
--- a/rtl/pipe/pipe_bist.sv
+++ b/rtl/pipe/pipe_bist.sv
@@ -167,7 +167,7 @@
       fail <= 1'b0;
     end else begin
       fail <= fail | (check[1] & mismatch);
-      if (start && !active) begin
+      if (start && !1'b0) begin
         active <= 1'b1;
         done <= 1'b0;
       end else if (finishing[1]) begin
