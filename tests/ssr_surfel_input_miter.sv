// ============================================================================
// ssr_surfel_input_miter.sv    Release 1.2 and 2.0 surfel inputs side by side
// ============================================================================

module ssr_surfel_input_miter
  import ssr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,
  input  logic                   s_axis_surfel_tvalid,
  input  logic [SURFEL_W-1:0]    s_axis_surfel_tdata,
  input  logic [SURFEL_USER-1:0] s_axis_surfel_tuser,
  input  logic                   aborting,
  input  logic [BAND_W-1:0]      band,
  input  logic                   cmd_valid,
  input  logic [5:0]             cmd_pixel,
  output logic                   registers_agree,
  output logic                   outputs_agree,
  output logic                   gate_open
);

  // ==========================================================================
  // Both releases
  // ==========================================================================

  logic                tready     [2];
  logic [BAND_W-1:0]   band_in_use[2];
  logic                flush_now  [2];
  logic                flush_after[2];
  logic                taken      [2];
  logic                trunk_valid[2];
  logic [1:0]          trunk_type [2];
  logic                trunk_pass2[2];
  logic [GEOM_W-1:0]   trunk_data [2];

  ssr_surfel_input_release_1_2 u_free (
    .clk                  (clk),
    .rst_n                (rst_n),
    .early_rst_n          (early_rst_n),
    .s_axis_surfel_tvalid (s_axis_surfel_tvalid),
    .s_axis_surfel_tready (tready[0]),
    .s_axis_surfel_tdata  (s_axis_surfel_tdata),
    .s_axis_surfel_tuser  (s_axis_surfel_tuser),
    .aborting             (aborting),
    .band                 (band),
    .band_in_use          (band_in_use[0]),
    .flush_now            (flush_now[0]),
    .flush_after_slot     (flush_after[0]),
    .surfel_taken         (taken[0]),
    .cmd_valid            (cmd_valid),
    .cmd_pixel            (cmd_pixel),
    .trunk_valid          (trunk_valid[0]),
    .trunk_type           (trunk_type[0]),
    .trunk_pass2          (trunk_pass2[0]),
    .trunk_data           (trunk_data[0])
  );

  ssr_surfel_input_release_2_0 u_gated (
    .clk                  (clk),
    .rst_n                (rst_n),
    .early_rst_n          (early_rst_n),
    .test_mode            (1'b0),
    .s_axis_surfel_tvalid (s_axis_surfel_tvalid),
    .s_axis_surfel_tready (tready[1]),
    .s_axis_surfel_tdata  (s_axis_surfel_tdata),
    .s_axis_surfel_tuser  (s_axis_surfel_tuser),
    .aborting             (aborting),
    .band                 (band),
    .band_in_use          (band_in_use[1]),
    .flush_now            (flush_now[1]),
    .flush_after_slot     (flush_after[1]),
    .surfel_taken         (taken[1]),
    .cmd_valid            (cmd_valid),
    .cmd_pixel            (cmd_pixel),
    .trunk_valid          (trunk_valid[1]),
    .trunk_type           (trunk_type[1]),
    .trunk_pass2          (trunk_pass2[1]),
    .trunk_data           (trunk_data[1])
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  assign outputs_agree = (tready[0]      == tready[1])
                      && (band_in_use[0] == band_in_use[1])
                      && (flush_now[0]   == flush_now[1])
                      && (flush_after[0] == flush_after[1])
                      && (taken[0]       == taken[1])
                      && (trunk_valid[0] == trunk_valid[1])
                      && (trunk_type[0]  == trunk_type[1])
                      && (trunk_pass2[0] == trunk_pass2[1])
                      && (trunk_data[0]  == trunk_data[1]);

  assign registers_agree = (u_free.discarding_q         == u_gated.discarding_q)
                        && (u_free.wait_count_q         == u_gated.wait_count_q)
                        && (u_free.s_axis_surfel_tready == u_gated.s_axis_surfel_tready)
                        && (u_free.band_in_use          == u_gated.band_in_use)
                        && (u_free.beat_q               == u_gated.beat_q)
                        && (u_free.beat_pass2_q         == u_gated.beat_pass2_q)
                        && (u_free.geom_select_q        == u_gated.geom_select_q)
                        && (u_free.attr_select_q        == u_gated.attr_select_q)
                        && (u_free.trunk_valid          == u_gated.trunk_valid)
                        && (u_free.trunk_type           == u_gated.trunk_type)
                        && (u_free.trunk_pass2          == u_gated.trunk_pass2)
                        && (u_free.trunk_data           == u_gated.trunk_data);

  assign gate_open = u_gated.u_beat_clock_gate.u_icg.GCLK;

endmodule
