// ============================================================================
// ssr_tile_off.sv    Tile stand-in with a switchable dead rail
// ============================================================================

package ssr_tile_rail;

  // Set while VDD_SPLAT is off. Every tile output is then unknown.
  bit off = 1'b1;

endpackage

module ssr_tile
  import ssr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [1:0]        in_type,
  input  logic              in_pass2,
  input  logic [GEOM_W-1:0] in_data,
  input  logic [BAND_W-1:0] cfg_band,
  input  logic [2:0]        row_id,
  output logic [ACC_W-1:0]  out_pixel,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  logic [ACC_W-1:0] working_pixel;
  logic [3:0]       working_scan;

  // The tile's own RTL, renamed, stands for the tile while its rail is on.
  ssr_tile_working u_working (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_type   (in_type),
    .in_pass2  (in_pass2),
    .in_data   (in_data),
    .cfg_band  (cfg_band),
    .row_id    (row_id),
    .out_pixel (working_pixel),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (working_scan)
  );

  assign out_pixel = ssr_tile_rail::off ? 'x : working_pixel;
  assign scan_out  = ssr_tile_rail::off ? 'x : working_scan;

endmodule
