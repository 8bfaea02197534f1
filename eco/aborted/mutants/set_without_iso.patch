An abort by ISO does not set ABORTED.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -275,7 +275,7 @@
   logic abort_set;
   logic abort_clear;
 
-  assign abort_set   = clamp_next && !idle;
+  assign abort_set   = (!core_rst_n || rail_lost || !ready) && !idle;
   assign abort_clear = abort_clear_q && !cfg_edge_next;
 
   always_ff @(posedge clk_core) begin
