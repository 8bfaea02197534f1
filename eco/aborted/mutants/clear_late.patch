The clear acts at the second clk_core edge after the write.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -276,7 +276,7 @@
   logic abort_clear;
 
   assign abort_set   = clamp_next && !idle;
-  assign abort_clear = abort_clear_q && !cfg_edge_next;
+  assign abort_clear = abort_clear_q && cfg_edge_next;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n)      aborted <= 1'b0;
