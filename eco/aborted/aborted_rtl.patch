--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -57,6 +57,7 @@
   logic pgood;
   logic ready;
   logic rail_lost;
+  logic aborted;
   logic iso;
 
   // ==========================================================================
@@ -121,11 +122,14 @@
   logic write_ctrl;
   logic write_band;
   logic status_clear_request;
+  logic abort_clear_request;
 
   assign write_ctrl           = write_fire && write_mapped && write_index == REG_CTRL;
   assign write_band           = write_fire && write_mapped && write_index == REG_BAND;
   assign status_clear_request = write_fire && write_mapped && write_index == REG_STATUS
                                 && write_strb_q[0] && write_data_q[2];
+  assign abort_clear_request  = write_fire && write_mapped && write_index == REG_STATUS
+                                && write_strb_q[0] && write_data_q[5];
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
@@ -174,7 +178,7 @@
       case (read_addr_q[3:2])
         REG_CTRL:       read_value[0]          = iso;
         REG_BAND:       read_value[BAND_W-1:0] = band;
-        REG_STATUS:     read_value[4:0]        = {idle, clamp_en, rail_lost, ready, pgood};
+        REG_STATUS:     read_value[5:0]        = {aborted, idle, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
       endcase
     end
@@ -204,6 +208,14 @@
     else            rail_clear_q <= status_clear_request;
   end
 
+  // ABORTED clear request
+  logic abort_clear_q;
+
+  always_ff @(posedge clk_cfg) begin
+    if (!cfg_rst_n) abort_clear_q <= 1'b0;
+    else            abort_clear_q <= abort_clear_request;
+  end
+
   // clk_cfg phase marker
   logic cfg_phase_q;
 
@@ -225,8 +237,8 @@
   end
 
   // A clk_cfg signal lasts two clk_core cycles. The marker is 1 only in the
-  // second, so that the RAIL_LOST clear is taken once, at the first clk_core
-  // edge after the write.
+  // second, so that the RAIL_LOST and ABORTED clears are taken once, at the
+  // first clk_core edge after the write.
   assign cfg_edge_next = cfg_phase_seen_q == cfg_phase_q;
 
   // Power-good
@@ -256,6 +268,22 @@
     else if (rail_clear) rail_lost <= 1'b0;
   end
 
+  // ABORTED
+  // IDLE is loaded with 1 at every edge that loads the clamp enable with 1,
+  // so the flag can set only at the edge at which the clamps engage. Core
+  // reset takes priority, so an abort by core reset is not flagged.
+  logic abort_set;
+  logic abort_clear;
+
+  assign abort_set   = clamp_next && !idle;
+  assign abort_clear = abort_clear_q && !cfg_edge_next;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n)      aborted <= 1'b0;
+    else if (abort_set)   aborted <= 1'b1;
+    else if (abort_clear) aborted <= 1'b0;
+  end
+
   // Tile reset counter
   logic                tile_hold;
   logic [COUNT_W-1:0]  reset_count_q;
