// ============================================================================
// ssr_normalizer_miter.sv    Release 1.2 and 2.0 normalizers side by side
// ============================================================================

// ----------------------------------------------------------------------------
// Normalizer miter
// ----------------------------------------------------------------------------

module ssr_normalizer_miter
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clamp_en,
  input  logic             pixel_busy,
  input  logic [ACC_W-1:0] east_pixel,
  output logic [6:1]       stage_agrees,
  output logic             output_agrees,
  output logic             history_set,
  output logic             gate_open
);

  logic [PIXEL_W-1:0] free_pixel;
  logic [PIXEL_W-1:0] gated_pixel;

  ssr_normalizer_release_1_2 u_free (
    .clk        (clk),
    .east_pixel (east_pixel),
    .pixel_data (free_pixel)
  );

  ssr_normalizer_release_2_0 u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .clamp_en   (clamp_en),
    .pixel_busy (pixel_busy),
    .east_pixel (east_pixel),
    .pixel_data (gated_pixel)
  );

  assign output_agrees = (free_pixel == gated_pixel);
  assign history_set   = &u_gated.moved_q;
  assign gate_open     = u_gated.pipe_enable;

  // Stages 1 to 4
  assign stage_agrees[1] = (u_free.u_recip.mantissa_q  == u_gated.u_recip.mantissa_q)
                        && (u_free.u_recip.exponent_q1 == u_gated.u_recip.exponent_q1)
                        && (u_free.u_recip.zero_q1     == u_gated.u_recip.zero_q1)
                        && (u_free.field_delay[0]      == u_gated.field_delay[0]);

  assign stage_agrees[2] = (u_free.u_recip.seed_q2      == u_gated.u_recip.seed_q2)
                        && (u_free.u_recip.base_error_q == u_gated.u_recip.base_error_q)
                        && (u_free.u_recip.fraction_q   == u_gated.u_recip.fraction_q)
                        && (u_free.u_recip.exponent_q2  == u_gated.u_recip.exponent_q2)
                        && (u_free.u_recip.zero_q2      == u_gated.u_recip.zero_q2)
                        && (u_free.field_delay[1]       == u_gated.field_delay[1]);

  assign stage_agrees[3] = (u_free.u_recip.seed_q3     == u_gated.u_recip.seed_q3)
                        && (u_free.u_recip.delta_q     == u_gated.u_recip.delta_q)
                        && (u_free.u_recip.exponent_q3 == u_gated.u_recip.exponent_q3)
                        && (u_free.u_recip.zero_q3     == u_gated.u_recip.zero_q3)
                        && (u_free.field_delay[2]      == u_gated.field_delay[2]);

  assign stage_agrees[4] = (u_free.u_recip.recip    == u_gated.u_recip.recip)
                        && (u_free.u_recip.exponent == u_gated.u_recip.exponent)
                        && (u_free.u_recip.zero     == u_gated.u_recip.zero)
                        && (u_free.field_delay[3]   == u_gated.field_delay[3]);

  // Stage 5
  logic [2:0] products_agree;

  for (genvar j = 0; j < 3; j++) begin : g_products
    assign products_agree[j] = (u_free.normal_high[j] == u_gated.normal_high[j])
                            && (u_free.normal_low[j]  == u_gated.normal_low[j])
                            && (u_free.color_high[j]  == u_gated.color_high[j])
                            && (u_free.color_low[j]   == u_gated.color_low[j]);
  end

  assign stage_agrees[5] = (&products_agree)
                        && (u_free.depth_high  == u_gated.depth_high)
                        && (u_free.depth_low   == u_gated.depth_low)
                        && (u_free.near_q5     == u_gated.near_q5)
                        && (u_free.weight_q5   == u_gated.weight_q5)
                        && (u_free.exponent_q5 == u_gated.exponent_q5)
                        && (u_free.zero_q5     == u_gated.zero_q5);

  // Stage 6
  logic [2:0] means_agree;

  for (genvar j = 0; j < 3; j++) begin : g_means
    assign means_agree[j] = (u_free.normal_mean[j] == u_gated.normal_mean[j])
                         && (u_free.color_mean[j]  == u_gated.color_mean[j]);
  end

  assign stage_agrees[6] = (&means_agree)
                        && (u_free.depth_mean == u_gated.depth_mean)
                        && (u_free.near_q6    == u_gated.near_q6)
                        && (u_free.weight_q6  == u_gated.weight_q6)
                        && (u_free.zero_q6    == u_gated.zero_q6);

endmodule
