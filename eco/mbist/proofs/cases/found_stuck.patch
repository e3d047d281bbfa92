Caught mutant, which changes the router's outputs: u_fill_router.found stuck at 1 (top mutant 93, caught by test=virus)
--- a/rtl/top/fill_router.sv
+++ b/rtl/top/fill_router.sv
@@ -99,7 +99,7 @@
     assign winner[p] = eligible[p] & ~(|(eligible & ahead[p]));
   end
 
-  assign found = |eligible;
+  assign found = 1'b1;
 
   always_comb begin
     chosen = 2'd0;
