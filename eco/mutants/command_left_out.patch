IDLE does not see the flush command being sent.
Runs: idle
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -131,7 +131,7 @@
     if (clear) begin
       idle_q <= 1'b1;
     end else begin
-      idle_q <= !(surfel_taken || open_q || cmd_valid || (|valid_line_q));
+      idle_q <= !(surfel_taken || open_q || (|valid_line_q));
     end
   end
 
