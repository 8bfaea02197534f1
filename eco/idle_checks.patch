--- a/tests/ssr_iso_tb.sv
+++ b/tests/ssr_iso_tb.sv
@@ -118,7 +118,8 @@
     if (starts(label, "u_control.") || starts(label, "u_core_reset_sync.")
         || starts(label, "u_cfg_reset_sync.") || starts(label, "u_flush.cmd_valid")
         || starts(label, "u_flush.cmd_pixel[") || starts(label, "u_flush.launch_count_q[")
-        || starts(label, "u_flush.tile_count["))
+        || starts(label, "u_flush.tile_count[") || starts(label, "u_flush.open_q")
+        || starts(label, "u_flush.idle_q"))
       return CONTROL;
     if (starts(label, "u_input.") || starts(label, "u_spine."))
       return INPUT;
--- a/tests/ssr_xprop_tb.sv
+++ b/tests/ssr_xprop_tb.sv
@@ -112,7 +112,7 @@
     // Registers
     host.expect_write(host.BAND, 32'h0000_0123);
     host.expect_read(host.BAND, 32'hFFFF_FFFF, 32'h0000_0123);
-    host.expect_read(host.STATUS, 32'hFFFF_FFFF, 32'h0000_0003);
+    host.expect_read(host.STATUS, 32'hFFFF_FFFF, 32'h0000_0013);
     host.read(8'h40, data, response);
     if (response !== 2'b10)
       host.fail($sformatf("unmapped read gave resp %b", response));
