ABORTED never sets.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -280,7 +280,6 @@
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n)      aborted <= 1'b0;
-    else if (abort_set)   aborted <= 1'b1;
     else if (abort_clear) aborted <= 1'b0;
   end
 
