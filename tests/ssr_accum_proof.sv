// ============================================================================
// ssr_accum_proof.sv    Red sum of pixel 0 with update over clear
// ============================================================================

module ssr_accum_proof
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
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [ACC_W-1:0]     out_pixel,
  output logic [3:0]           scan_out,
  output logic                 sums_agree,
  output logic                 read_agrees,
  output logic                 reset_meets_update
);

  // ==========================================================================
  // Tile reset length
  // ==========================================================================

  // The top holds the tile reset for at least 8 enabled edges. The tile pin
  // here is low whenever the free input was low in this cycle or the last,
  // which gives every reset of two edges or more and nothing shorter.
  logic rst_n_q;
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign tile_rst_n = rst_n && rst_n_q;

  ssr_tile u_tile (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .in_valid  (in_valid),
    .in_type   (in_type),
    .in_pass2  (in_pass2),
    .in_data   (in_data),
    .cfg_band  (cfg_band),
    .row_id    (row_id),
    .out_pixel (out_pixel),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Mutant sum
  // ==========================================================================

  // The mutant keeps the clear and reset write of csum[0][0] but lets an
  // update at the same edge win over it. Nothing but read_data reads the sum,
  // and read_data takes it only outside reset.
  logic                 accum_rst_n;
  logic                 clear;
  logic                 sum_en;
  logic [7:0]           red_term;
  logic [CSUM_W-1:0]    design_sum;
  logic [CSUM_W-1:0]    mutant_sum;

  assign accum_rst_n = u_tile.u_accum.rst_n;
  assign clear       = u_tile.u_accum.g_pixel[0].clear;
  assign sum_en      = u_tile.u_accum.g_pixel[0].sum_en;
  assign red_term    = u_tile.u_accum.upd_color[0][7:0];
  assign design_sum  = u_tile.u_accum.csum[0][0];

  always_ff @(posedge clk) begin
    if (sum_en)                    mutant_sum <= mutant_sum + CSUM_W'(red_term);
    else if (!accum_rst_n || clear) mutant_sum <= '0;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The two sums may differ only in the cycle after a reset edge that met an
  // update, and the next edge clears both.
  assign sums_agree = mutant_sum == design_sum || (!accum_rst_n && !u_tile.u_accum.upd_sum[0]);

  // A read of pixel 0 sees the same sum in both
  assign read_agrees = !(accum_rst_n && u_tile.u_accum.clear_valid && u_tile.u_accum.clear_pixel == 3'd0)
                       || mutant_sum == design_sum;

  // The edge at which the two differ
  assign reset_meets_update = !accum_rst_n && sum_en;

endmodule
