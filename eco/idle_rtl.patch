--- a/rtl/ssr_control.sv
+++ b/rtl/ssr_control.sv
@@ -35,6 +35,7 @@
   input  logic              core_rst_n,
   input  logic              rail_pgood,
   input  logic [31:0]       tile_count,
+  input  logic              idle,
 
   output logic              tile_clock_enable,
   output logic              tile_rst_n,
@@ -173,7 +174,7 @@
       case (read_addr_q[3:2])
         REG_CTRL:       read_value[0]          = iso;
         REG_BAND:       read_value[BAND_W-1:0] = band;
-        REG_STATUS:     read_value[3:0]        = {clamp_en, rail_lost, ready, pgood};
+        REG_STATUS:     read_value[4:0]        = {idle, clamp_en, rail_lost, ready, pgood};
         REG_TILE_COUNT: read_value             = tile_count;
       endcase
     end
--- a/rtl/ssr_flush_seq.sv
+++ b/rtl/ssr_flush_seq.sv
@@ -11,6 +11,7 @@
 
   input  logic        flush_now,
   input  logic        flush_after_slot,
+  input  logic        surfel_taken,
 
   output logic        cmd_valid,
   output logic [5:0]  cmd_pixel,
@@ -18,7 +19,8 @@
   output logic        pixel_valid,
   output logic        pixel_first,
   output logic        pixel_last,
-  output logic [31:0] tile_count
+  output logic [31:0] tile_count,
+  output logic        idle
 );
 
   // Edges from a command in the trunk to the pixel port register. The flags
@@ -106,4 +108,33 @@
     end
   end
 
+  // ==========================================================================
+  // Idle state
+  // ==========================================================================
+
+  // A screen tile is open from its first processed surfel until its flush
+  // sends the first command. The flag delay line then holds every command
+  // until its pixel is in the port register, so the line, the commands and
+  // the open tile cover all that is in flight in the top and the tiles.
+  logic open_q;
+  logic idle_q;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      open_q <= 1'b0;
+    end else begin
+      open_q <= surfel_taken || (open_q && !cmd_valid);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      idle_q <= 1'b1;
+    end else begin
+      idle_q <= !(surfel_taken || open_q || cmd_valid || (|valid_line_q));
+    end
+  end
+
+  assign idle = idle_q;
+
 endmodule
--- a/rtl/ssr_surfel_input.sv
+++ b/rtl/ssr_surfel_input.sv
@@ -20,6 +20,7 @@
 
   output logic                   flush_now,
   output logic                   flush_after_slot,
+  output logic                   surfel_taken,
   input  logic                   cmd_valid,
   input  logic [5:0]             cmd_pixel,
 
@@ -135,6 +136,9 @@
     end
   end
 
+  // A surfel was processed at the last edge
+  assign surfel_taken = geom_select_q;
+
   // ==========================================================================
   // Trunk register
   // ==========================================================================
--- a/rtl/ssr_top.sv
+++ b/rtl/ssr_top.sv
@@ -110,6 +110,7 @@
   logic              tile_rst_n;
   logic              clamp_en;
   logic              clamp_next;
+  logic              idle;
 
   ssr_control u_control (
     .clk_cfg           (clk_cfg_root),
@@ -137,6 +138,7 @@
     .core_rst_n        (core_sync_rst_n),
     .rail_pgood        (rail_pgood),
     .tile_count        (tile_count),
+    .idle              (idle),
     .tile_clock_enable (tile_clock_enable),
     .tile_rst_n        (tile_rst_n),
     .clamp_en          (clamp_en),
@@ -159,6 +161,7 @@
   logic              pixel_valid;
   logic              pixel_first;
   logic              pixel_last;
+  logic              surfel_taken;
 
   ssr_surfel_input u_input (
     .clk                  (clk_core_root),
@@ -173,6 +176,7 @@
     .band_in_use          (band_in_use),
     .flush_now            (flush_now),
     .flush_after_slot     (flush_after_slot),
+    .surfel_taken         (surfel_taken),
     .cmd_valid            (cmd_valid),
     .cmd_pixel            (cmd_pixel),
     .trunk_valid          (trunk_valid),
@@ -187,12 +191,14 @@
     .aborting         (clamp_next),
     .flush_now        (flush_now),
     .flush_after_slot (flush_after_slot),
+    .surfel_taken     (surfel_taken),
     .cmd_valid        (cmd_valid),
     .cmd_pixel        (cmd_pixel),
     .pixel_valid      (pixel_valid),
     .pixel_first      (pixel_first),
     .pixel_last       (pixel_last),
-    .tile_count       (tile_count)
+    .tile_count       (tile_count),
+    .idle             (idle)
   );
 
   // ==========================================================================
