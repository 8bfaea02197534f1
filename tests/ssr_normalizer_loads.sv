// ============================================================================
// ssr_normalizer_loads.sv    Gated normalizer with its gate and first stages
// ============================================================================

// The gated clock, the enable and the four field delay stages are brought
// out for the loads proof. The data output is left open, so the arithmetic
// behind the field delay drops out of the proof.
module ssr_normalizer_loads_wrap
  import ssr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clamp_en,
  input  logic             pixel_busy,
  input  logic [ACC_W-1:0] east_pixel,
  output logic             pipe_clk,
  output logic             pipe_enable,
  output logic [ACC_W-1:0] field_delay_0,
  output logic [ACC_W-1:0] field_delay_1,
  output logic [ACC_W-1:0] field_delay_2,
  output logic [ACC_W-1:0] field_delay_3
);

  logic [PIXEL_W-1:0] pixel_data;

  ssr_normalizer_release_2_0 u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .clamp_en   (clamp_en),
    .pixel_busy (pixel_busy),
    .east_pixel (east_pixel),
    .pixel_data (pixel_data)
  );

  assign pipe_clk      = u_gated.pipe_clk;
  assign pipe_enable   = u_gated.pipe_enable;
  assign field_delay_0 = u_gated.field_delay[0];
  assign field_delay_1 = u_gated.field_delay[1];
  assign field_delay_2 = u_gated.field_delay[2];
  assign field_delay_3 = u_gated.field_delay[3];

endmodule
