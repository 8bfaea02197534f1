A clear of the flush sequencer loads IDLE with 0.
Runs: idle
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -129,7 +129,7 @@
 
   always_ff @(posedge clk) begin
     if (clear) begin
-      idle_q <= 1'b1;
+      idle_q <= 1'b0;
     end else begin
       idle_q <= !(surfel_taken || open_q || cmd_valid || (|valid_line_q));
     end
