Deliberate mutant for the proof: bit 1 of the rank of pipe 0 stuck at 1 where pipe 2 is compared with it (top mutant 12)
--- a/rtl/top/fill_router.sv
+++ b/rtl/top/fill_router.sv
@@ -92,6 +92,7 @@
         ahead[p][q] = (2'(q) - last_grant - 2'd1) < (2'(p) - last_grant - 2'd1);
       end
     end
+    ahead[0][2] = (2'(2) - last_grant - 2'd1) < ((2'(0) - last_grant - 2'd1) | 2'b10);
   end
 
   // pick the first eligible pipe in that order
