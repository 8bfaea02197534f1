A clear wins over a set at the same edge.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -280,8 +280,8 @@
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n)      aborted <= 1'b0;
-    else if (abort_set)   aborted <= 1'b1;
     else if (abort_clear) aborted <= 1'b0;
+    else if (abort_set)   aborted <= 1'b1;
   end
 
   // Tile reset counter
