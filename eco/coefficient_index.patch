Crossbar coefficient index as an unsigned 2-bit value, the RTL change of the coefficient index ECO.

diff --git a/rtl/sce_xbar.sv b/rtl/sce_xbar.sv
index 97fb833..4a6b5ec 100644
--- a/rtl/sce_xbar.sv
+++ b/rtl/sce_xbar.sv
@@ -138,7 +138,7 @@ module sce_xbar (
   // Coefficient broadcast
   always_comb begin
     for (int c = 0; c < 4; c++) begin
-      challenge_coefficient[c] = challenge[2'(c - int'(lane_step[c]))];
+      challenge_coefficient[c] = challenge[2'(c) - lane_step[c]];
     end
   end
 
