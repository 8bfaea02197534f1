ABORTED sets at every edge that loads the clamp enable with 1.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -275,7 +275,7 @@
   logic abort_set;
   logic abort_clear;
 
-  assign abort_set   = clamp_next && !idle;
+  assign abort_set   = clamp_next;
   assign abort_clear = abort_clear_q && !cfg_edge_next;
 
   always_ff @(posedge clk_core) begin
