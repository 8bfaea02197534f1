--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -250,9 +250,10 @@
     .level_sync  (pgood)
   );
 
+  // The previous value takes no reset, so that a fall at the last edge of a
+  // core reset is still seen at the first edge after it.
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) pgood_prev_q <= 1'b0;
-    else             pgood_prev_q <= pgood;
+    pgood_prev_q <= pgood;
   end
 
   // RAIL_LOST
