IDLE reads inverted.
Runs: idle
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -135,6 +135,6 @@
     end
   end
 
-  assign idle = idle_q;
+  assign idle = !idle_q;
 
 endmodule
