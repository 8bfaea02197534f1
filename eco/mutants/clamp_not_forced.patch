IDLE is loaded with 1 in core reset only, not when the clamps engage.
Runs: idle_power
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -128,7 +128,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (clear) begin
+    if (!rst_n) begin
       idle_q <= 1'b1;
     end else begin
       idle_q <= !(surfel_taken || open_q || cmd_valid || (|valid_line_q));
