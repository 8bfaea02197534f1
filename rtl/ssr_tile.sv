// ============================================================================
// ssr_tile.sv    Pitcairn-SSR tile, one pixel row
// ============================================================================

module ssr_tile
  import ssr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [1:0]           in_type,
  input  logic                 in_pass2,
  input  logic [GEOM_W-1:0]    in_data,
  input  logic [BAND_W-1:0]    cfg_band,
  input  logic [2:0]           row_id,
  output logic [ACC_W-1:0]     out_pixel,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam int PIX_W = $clog2(SLOT);

  // Scan is stitched by the flow
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  // The reset arrives across the spine and fans out to every flop, so it is
  // registered once here to give its buffer tree a whole cycle.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Input register and surfel holds
  // --------------------------------------------------------------------------

  logic                geom_valid;
  logic                attr_valid;
  logic [11:0]         geom_cx;
  logic                step_valid;
  logic                eval_valid;
  logic                eval_pass2;
  logic [PIX_W-1:0]    eval_pixel;
  logic [PIX_W-1:0]    update_pixel;
  logic signed [12:0]  hold_dy;
  logic signed [15:0]  hold_zx;
  logic [15:0]         hold_ca;
  logic signed [15:0]  hold_cb;
  logic [15:0]         hold_z0;
  logic signed [22:0]  hold_zy_high;
  logic signed [22:0]  hold_zy_low;
  logic [26:0]         hold_form_c_high;
  logic [15:0]         hold_form_c_low;
  logic [7:0]          hold_conf;
  logic [23:0]         hold_normal;
  logic [23:0]         hold_color;
  logic                clear_valid;
  logic [2:0]          clear_pixel;

  ssr_tile_input u_input (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .in_valid    (in_valid),
    .in_type     (in_type),
    .in_pass2    (in_pass2),
    .in_data     (in_data),
    .row_id      (row_id),
    .geom_valid  (geom_valid),
    .attr_valid  (attr_valid),
    .geom_cx     (geom_cx),
    .step_valid       (step_valid),
    .eval_valid       (eval_valid),
    .eval_pass2       (eval_pass2),
    .eval_pixel       (eval_pixel),
    .update_pixel     (update_pixel),
    .hold_dy          (hold_dy),
    .hold_zx          (hold_zx),
    .hold_ca          (hold_ca),
    .hold_cb          (hold_cb),
    .hold_z0          (hold_z0),
    .hold_zy_high     (hold_zy_high),
    .hold_zy_low      (hold_zy_low),
    .hold_form_c_high (hold_form_c_high),
    .hold_form_c_low  (hold_form_c_low),
    .hold_conf   (hold_conf),
    .hold_normal (hold_normal),
    .hold_color  (hold_color),
    .clear_valid (clear_valid),
    .clear_pixel (clear_pixel)
  );

  // --------------------------------------------------------------------------
  // Evaluation lanes
  // --------------------------------------------------------------------------

  logic [PIXELS*NEAR_W-1:0]          near_depth;
  logic [LANES-1:0]                  upd_near;
  logic [LANES-1:0]                  upd_sum;
  logic [LANES-1:0][NEAR_W-1:0]      upd_depth;
  logic [LANES-1:0][7:0]             upd_weight;
  logic [LANES-1:0][11:0]            upd_offset;
  logic [LANES-1:0][26:0]            upd_normal;
  logic [LANES-1:0][23:0]            upd_color;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ssr_tile_lane #(
      .LANE (j)
    ) u_lane (
      .clk         (clk),
      .rst_n       (reset_n_q),
      .geom_valid  (geom_valid),
      .geom_cx     (geom_cx),
      .step_valid       (step_valid),
      .eval_valid       (eval_valid),
      .eval_pass2       (eval_pass2),
      .eval_pixel       (eval_pixel),
      .hold_dy          (hold_dy),
      .hold_zx          (hold_zx),
      .hold_ca          (hold_ca),
      .hold_cb          (hold_cb),
      .hold_z0          (hold_z0),
      .hold_zy_high     (hold_zy_high),
      .hold_zy_low      (hold_zy_low),
      .hold_form_c_high (hold_form_c_high),
      .hold_form_c_low  (hold_form_c_low),
      .hold_conf   (hold_conf),
      .hold_normal (hold_normal),
      .hold_color  (hold_color),
      .cfg_band    (cfg_band),
      .near_depth  (near_depth[j*SLOT*NEAR_W +: SLOT*NEAR_W]),
      .upd_near    (upd_near[j]),
      .upd_sum     (upd_sum[j]),
      .upd_depth   (upd_depth[j]),
      .upd_weight  (upd_weight[j]),
      .upd_offset  (upd_offset[j]),
      .upd_normal  (upd_normal[j]),
      .upd_color   (upd_color[j])
    );
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  ssr_tile_accum u_accum (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .upd_near    (upd_near),
    .upd_sum     (upd_sum),
    .upd_pixel   (update_pixel),
    .upd_depth   (upd_depth),
    .upd_weight  (upd_weight),
    .upd_offset  (upd_offset),
    .upd_normal  (upd_normal),
    .upd_color   (upd_color),
    .clear_valid (clear_valid),
    .clear_pixel (clear_pixel),
    .read_data   (out_pixel),
    .near_depth  (near_depth)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks wait 20 ns, because gate-level runs start from an arbitrary
  // state and the testbench holds both resets for the first 10 cycles. They
  // also wait for the reset pin, since the tile clock can first run at a
  // power-up, with its register still arbitrary.

  // Beat types
  beat_type_defined: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
    !(in_valid && (in_type == 2'd3)));

  // Surfel spacing and beat order
  attr_follows_geom: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
    attr_valid == $past(geom_valid));

  for (genvar d = 1; d < SLOT; d++) begin : g_spacing
    geom_spacing: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
      !(geom_valid && $past(geom_valid, d)));
  end

  // Update latency. Pixel p of a lane is written 7 + p edges after its
  // geometry beat was captured, and the last one must land within 14 - 2S,
  // the share of the farthest row.
  latency_budget: assert property (@(posedge clk) disable iff ($realtime < 20ns)
    7 + SLOT - 1 <= 14 - 2 * SPINE_STAGES);

  for (genvar j = 0; j < LANES; j++) begin : g_latency
    for (genvar p = 0; p < SLOT; p++) begin : g_pixel
      update_latency: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
        !((upd_near[j] || upd_sum[j]) && (update_pixel == PIX_W'(p))
          && !$past(geom_valid, 6 + p)));
    end
  end

  // A clear at edge c must follow every update of its pixel by a surfel that
  // entered before the command, and precede the NEAR read of every surfel
  // that entered after it. d counts cycles back from the clear to the cycle
  // in which the surfel's geometry beat sat in the input register.
  logic [PIX_W-1:0] clear_index;

  assign clear_index = clear_pixel[PIX_W-1:0];

  for (genvar d = 7; d <= SLOT + 5; d++) begin : g_overtake
    clear_after_update: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
      !(clear_valid && (32'(clear_index) >= d - 6) && $past(geom_valid, d)));
  end

  for (genvar d = 3; d <= 5; d++) begin : g_read
    clear_before_read: assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1 || reset_n_q !== 1'b1)
      !(clear_valid && (32'(clear_index) <= d - 3) && $past(geom_valid, d)));
  end

endmodule
