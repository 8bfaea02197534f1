A write of 1 to ABORTED does not clear it.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -276,7 +276,7 @@
   logic abort_clear;
 
   assign abort_set   = clamp_next && !idle;
-  assign abort_clear = abort_clear_q && !cfg_edge_next;
+  assign abort_clear = 1'b0;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n)      aborted <= 1'b0;
