A processed surfel does not open a screen tile.
Runs: idle
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -123,7 +123,7 @@
     if (clear) begin
       open_q <= 1'b0;
     end else begin
-      open_q <= surfel_taken || (open_q && !cmd_valid);
+      open_q <= (surfel_taken && open_q) || (open_q && !cmd_valid);
     end
   end
 
