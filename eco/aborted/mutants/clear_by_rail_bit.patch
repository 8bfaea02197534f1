Writing 1 to RAIL_LOST also clears ABORTED.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -129,7 +129,7 @@
   assign status_clear_request = write_fire && write_mapped && write_index == REG_STATUS
                                 && write_strb_q[0] && write_data_q[2];
   assign abort_clear_request  = write_fire && write_mapped && write_index == REG_STATUS
-                                && write_strb_q[0] && write_data_q[5];
+                                && write_strb_q[0] && (write_data_q[5] || write_data_q[2]);
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
