IDLE is read at the CTRL address as well.
Runs: registers
--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -172,7 +172,7 @@
     read_value = '0;
     if (read_mapped) begin
       case (read_addr_q[3:2])
-        REG_CTRL:       read_value[0]          = iso;
+        REG_CTRL:       read_value[4:0]        = {idle, 3'd0, iso};
         REG_BAND:       read_value[BAND_W-1:0] = band;
         REG_STATUS:     read_value[4:0]        = {idle, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
