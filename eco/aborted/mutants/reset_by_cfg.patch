cfg_rst_n clears ABORTED as well.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -279,7 +279,7 @@
   assign abort_clear = abort_clear_q && !cfg_edge_next;
 
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n)      aborted <= 1'b0;
+    if (!core_rst_n || !cfg_rst_n) aborted <= 1'b0;
     else if (abort_set)   aborted <= 1'b1;
     else if (abort_clear) aborted <= 1'b0;
   end
