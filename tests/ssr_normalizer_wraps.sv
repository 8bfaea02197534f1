// ============================================================================
// ssr_normalizer_wraps.sv    Both normalizers on one port list, gate bypassed
// ============================================================================

// For the datapath proof the clock gate passes the clock unchanged, so the
// release 2.0 registers load at every edge, as those of release 1.2 do.
// Both normalizers sit under the instance name u_n, so that their registers
// pair by name.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module ssr_normalizer_gold
  import ssr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clamp_en,
  input  logic               pixel_busy,
  input  logic [ACC_W-1:0]   east_pixel,
  output logic [PIXEL_W-1:0] pixel_data
);

  ssr_normalizer_release_1_2 u_n (
    .clk        (clk),
    .east_pixel (east_pixel),
    .pixel_data (pixel_data)
  );

endmodule

module ssr_normalizer_gate
  import ssr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clamp_en,
  input  logic               pixel_busy,
  input  logic [ACC_W-1:0]   east_pixel,
  output logic [PIXEL_W-1:0] pixel_data
);

  ssr_normalizer_release_2_0 u_n (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clamp_en   (clamp_en),
    .pixel_busy (pixel_busy),
    .east_pixel (east_pixel),
    .pixel_data (pixel_data)
  );

endmodule
