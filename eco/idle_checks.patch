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
