STATUS bit 4 reads the clamp enable register.
Runs: idle
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -174,7 +174,7 @@
       case (read_addr_q[3:2])
         REG_CTRL:       read_value[0]          = iso;
         REG_BAND:       read_value[BAND_W-1:0] = band;
-        REG_STATUS:     read_value[4:0]        = {idle, clamp_en, rail_lost, ready, pgood};
+        REG_STATUS:     read_value[4:0]        = {clamp_en, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
       endcase
     end
