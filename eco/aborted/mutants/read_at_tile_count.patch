ABORTED is read at the TILE_COUNT address as well.
Runs: aborted
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -179,7 +179,7 @@
         REG_CTRL:       read_value[0]          = iso;
         REG_BAND:       read_value[BAND_W-1:0] = band;
         REG_STATUS:     read_value[5:0]        = {aborted, idle, clamp_en, rail_lost, ready, pgood};
-        REG_TILE_COUNT: read_value             = tile_count;
+        REG_TILE_COUNT: read_value             = tile_count | {26'd0, aborted, 5'd0};
       endcase
     end
   end
