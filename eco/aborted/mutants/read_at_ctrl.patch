ABORTED is read at the CTRL address as well.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -176,7 +176,7 @@
     read_value = '0;
     if (read_mapped) begin
       case (read_addr_q[3:2])
-        REG_CTRL:       read_value[0]          = iso;
+        REG_CTRL:       read_value[5:0]        = {aborted, 4'd0, iso};
         REG_BAND:       read_value[BAND_W-1:0] = band;
         REG_STATUS:     read_value[5:0]        = {aborted, idle, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
