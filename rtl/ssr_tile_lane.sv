// ============================================================================
// ssr_tile_lane.sv    Evaluation lane, one pixel a cycle
// ============================================================================

module ssr_tile_lane
  import ssr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Input register and pixel step
  input  logic                         geom_valid,
  input  logic [11:0]                  geom_cx,
  input  logic                         step_valid,
  input  logic                         eval_valid,
  input  logic                         eval_pass2,
  input  logic [$clog2(SLOT)-1:0]      eval_pixel,

  // Surfel holds
  input  logic signed [12:0]           hold_dy,
  input  logic signed [15:0]           hold_zx,
  input  logic [15:0]                  hold_ca,
  input  logic signed [15:0]           hold_cb,
  input  logic [15:0]                  hold_z0,
  input  logic signed [22:0]           hold_zy_high,
  input  logic signed [22:0]           hold_zy_low,
  input  logic [26:0]                  hold_form_c_high,
  input  logic [15:0]                  hold_form_c_low,
  input  logic [7:0]                   hold_conf,
  input  logic [23:0]                  hold_normal,
  input  logic [23:0]                  hold_color,
  input  logic [BAND_W-1:0]            cfg_band,

  // Stored NEAR of the lane's own pixels
  input  logic [SLOT*NEAR_W-1:0]       near_depth,

  // Update port
  output logic                         upd_near,
  output logic                         upd_sum,
  output logic [NEAR_W-1:0]            upd_depth,
  output logic [7:0]                   upd_weight,
  output logic [11:0]                  upd_offset,
  output logic [26:0]                  upd_normal,
  output logic [23:0]                  upd_color
);

  localparam logic signed [12:0] PIXEL_BASE = 13'(32 * LANE * SLOT + 16);

  // --------------------------------------------------------------------------
  // Stage 1: x offset
  // --------------------------------------------------------------------------

  logic signed [12:0] dx1;

  always_ff @(posedge clk) begin
    if (!rst_n)          dx1 <= '0;
    else if (geom_valid) dx1 <= PIXEL_BASE - $signed({geom_cx[11], geom_cx});
    else if (step_valid) dx1 <= dx1 + 13'sd32;
  end

  // --------------------------------------------------------------------------
  // Stage 2: squares and depth products
  // --------------------------------------------------------------------------

  // Bit 1 of a square is always 0, so it is not stored
  logic [22:2]        dxx_high2;
  logic               dxx_low2;
  logic signed [23:0] dxy2;
  logic signed [22:0] zx_high2;
  logic signed [22:0] zx_low2;

  logic signed [25:0] dx_dx;
  logic signed [25:0] dx_dy;

  assign dx_dx = dx1 * dx1;
  assign dx_dy = dx1 * hold_dy;

  // Depth products split at bit 6 of the offset
  always_ff @(posedge clk) begin
    dxx_high2 <= dx_dx[22:2];
    dxx_low2  <= dx_dx[0];
    dxy2      <= dx_dy[23:0];
    zx_high2  <= hold_zx * $signed(dx1[12:6]);
    zx_low2   <= hold_zx * $signed({1'b0, dx1[5:0]});
  end

  // --------------------------------------------------------------------------
  // Stage 3: conic products and depth plane sum
  // --------------------------------------------------------------------------

  // Each conic product is split at bit 12 of the square. Bits 11:0 of the
  // low half cannot carry into the result, which keeps only bits 18 and up
  // (17 and up for b), so those bits are dropped here.
  logic [26:0]        form_a_high3;
  logic [15:0]        form_a_low3;
  logic signed [27:0] form_b_high3;
  logic signed [16:0] form_b_low3;
  logic signed [17:0] depth_sum3;

  logic [22:0]        dxx2;
  logic [27:0]        ca_dxx_low;
  logic signed [28:0] cb_dxy_low;
  logic signed [30:0] depth_plane;

  assign dxx2       = {dxx_high2, 1'b0, dxx_low2};
  assign ca_dxx_low = hold_ca * dxx2[11:0];
  assign cb_dxy_low = hold_cb * $signed({1'b0, dxy2[11:0]});

  // z0 enters at bit 13, below which the plane sum is dropped
  assign depth_plane = (31'(zx_high2) <<< 6) + 31'(zx_low2)
                     + (31'(hold_zy_high) <<< 6) + 31'(hold_zy_low)
                     + $signed({2'b00, hold_z0, 13'd0});

  always_ff @(posedge clk) begin
    form_a_high3 <= hold_ca * dxx2[22:12];
    form_a_low3  <= ca_dxx_low[27:12];
    form_b_high3 <= hold_cb * $signed(dxy2[23:12]);
    form_b_low3  <= cb_dxy_low[28:12];
    depth_sum3   <= depth_plane[30:13];
  end

  // --------------------------------------------------------------------------
  // Stage 4: quadratic form and depth clamp
  // --------------------------------------------------------------------------

  logic               covered4;
  logic [6:0]         form4;
  logic [NEAR_W-1:0]  depth4;

  logic [27:0]        form_a;
  logic signed [28:0] form_b;
  logic [27:0]        form_c;
  logic signed [24:0] form;
  logic [NEAR_W-1:0]  depth_clamped;

  assign form_a = 28'(form_a_high3) + 28'(form_a_low3);
  assign form_b = 29'(form_b_high3) + 29'(form_b_low3);
  assign form_c = 28'(hold_form_c_high) + 28'(hold_form_c_low);
  assign form   = $signed({3'b000, form_a[27:6]}) + 25'($signed(form_b[28:5])) + $signed({3'b000, form_c[27:6]});

  always_comb begin
    if (depth_sum3[17])                          depth_clamped = '0;
    else if (depth_sum3[16:0] > 17'(MAX_DEPTH))  depth_clamped = MAX_DEPTH;
    else                                         depth_clamped = depth_sum3[15:0];
  end

  // A negative form is clamped to 0 and an uncovered one leaves the table
  // input unused, because its pixel is never written.
  always_ff @(posedge clk) begin
    covered4 <= form[24] || (form[23:7] == '0);
    form4    <= form[24] ? 7'd0 : form[6:0];
    depth4   <= depth_clamped;
  end

  // --------------------------------------------------------------------------
  // Stage 5: weight and band test
  // --------------------------------------------------------------------------

  logic               near_wr5;
  logic               sum_wr5;
  logic [7:0]         weight5;
  logic [11:0]        offset5;
  logic [NEAR_W-1:0]  depth5;

  logic [7:0]         expo;
  logic [15:0]        conf_expo;

  ssr_tile_exp u_exp (
    .form   (form4),
    .weight (expo)
  );

  assign conf_expo = hold_conf * expo;

  // The stored NEAR is read here, two cycles before the update. Pass 2 never
  // writes NEAR and the surfel before this one updated the pixel at least
  // SLOT cycles earlier, so the value cannot change before the update. This
  // keeps the compare, the subtract and the offset product out of the
  // accumulator loop. The flush keeps every clear ahead of the next screen
  // tile's first read of its pixel.
  logic [NEAR_W-1:0]  near_read;
  logic [NEAR_W:0]    near_diff;
  logic               in_band;

  assign near_read = near_depth[eval_pixel*NEAR_W +: NEAR_W];
  assign near_diff = {1'b0, depth4} - {1'b0, near_read};
  assign in_band   = !near_diff[NEAR_W] && (near_diff[15:12] == '0) && (near_diff[11:0] <= cfg_band);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_wr5 <= 1'b0;
      sum_wr5  <= 1'b0;
    end else begin
      near_wr5 <= eval_valid && !eval_pass2 && covered4 && near_diff[NEAR_W];
      sum_wr5  <= eval_valid && eval_pass2 && covered4 && in_band;
    end
  end

  always_ff @(posedge clk) begin
    weight5 <= conf_expo[15:8];
    offset5 <= near_diff[11:0];
    depth5  <= depth4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: term products
  // --------------------------------------------------------------------------

  logic [19:0]        weight_offset;
  logic signed [16:0] weight_normal [3];
  logic [15:0]        weight_color  [3];

  assign weight_offset = weight5 * offset5;

  for (genvar k = 0; k < 3; k++) begin : g_term
    assign weight_normal[k] = $signed({1'b0, weight5}) * $signed(hold_normal[8*k +: 8]);
    assign weight_color[k]  = weight5 * hold_color[8*k +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_near <= 1'b0;
      upd_sum  <= 1'b0;
    end else begin
      upd_near <= near_wr5;
      upd_sum  <= sum_wr5;
    end
  end

  always_ff @(posedge clk) begin
    upd_depth  <= depth5;
    upd_weight <= weight5;
    upd_offset <= weight_offset[19:8];
    for (int k = 0; k < 3; k++) begin
      upd_normal[9*k +: 9] <= weight_normal[k][16:8];
      upd_color[8*k +: 8]  <= weight_color[k][15:8];
    end
  end

endmodule
