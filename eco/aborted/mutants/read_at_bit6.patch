ABORTED is read at STATUS bit 6.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -178,7 +178,7 @@
       case (read_addr_q[3:2])
         REG_CTRL:       read_value[0]          = iso;
         REG_BAND:       read_value[BAND_W-1:0] = band;
-        REG_STATUS:     read_value[5:0]        = {aborted, idle, clamp_en, rail_lost, ready, pgood};
+        REG_STATUS:     read_value[6:0]        = {aborted, 1'b0, idle, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
       endcase
     end
