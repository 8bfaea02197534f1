// ============================================================================
// ssr_top.sv    Pitcairn-SSR partition top
// ============================================================================

module ssr_top
  import ssr_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   test_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   s_axis_surfel_tvalid,
  output logic                   s_axis_surfel_tready,
  input  logic [SURFEL_W-1:0]    s_axis_surfel_tdata,
  input  logic [SURFEL_USER-1:0] s_axis_surfel_tuser,

  output logic                   m_axis_pix_tvalid,
  output logic [PIXEL_W-1:0]     m_axis_pix_tdata,
  output logic                   m_axis_pix_tuser,
  output logic                   m_axis_pix_tlast,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [7:0]             s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  input  logic                   rail_pgood,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

  localparam int RETURN_EDGES = 16 + 2 * SPINE_STAGES;
  localparam int EXIT_WEST    = 8 + SPINE_STAGES;
  localparam int EXIT_EAST    = 8;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_root;
  logic clk_cfg_root;
  logic clk_tile;
  logic core_early_rst_n;
  logic core_sync_rst_n;
  logic cfg_early_rst_n;
  logic cfg_sync_rst_n;
  logic tile_clock_enable;

  ssr_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core_root)
  );

  ssr_clock_mux u_clock_mux_cfg (
    .clk_func  (clk_cfg),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_root)
  );

  ssr_clock_gate u_tile_clock_gate (
    .clk       (clk_core_root),
    .enable    (tile_clock_enable),
    .test_mode (test_mode),
    .gated_clk (clk_tile)
  );

  ssr_reset_sync u_core_reset_sync (
    .clk         (clk_core_root),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  ssr_reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg_root),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .early_rst_n (cfg_early_rst_n),
    .rst_n       (cfg_sync_rst_n)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [BAND_W-1:0] band;
  logic [31:0]       tile_count;
  logic              tile_rst_n;
  logic              clamp_en;
  logic              clamp_next;

  ssr_control u_control (
    .clk_cfg           (clk_cfg_root),
    .cfg_rst_n         (cfg_sync_rst_n),
    .cfg_early_rst_n   (cfg_early_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .band              (band),
    .clk_core          (clk_core_root),
    .core_rst_n        (core_sync_rst_n),
    .rail_pgood        (rail_pgood),
    .tile_count        (tile_count),
    .tile_clock_enable (tile_clock_enable),
    .tile_rst_n        (tile_rst_n),
    .clamp_en          (clamp_en),
    .clamp_next        (clamp_next)
  );

  // ==========================================================================
  // Surfel input and flush sequencer
  // ==========================================================================

  logic [BAND_W-1:0] band_in_use;
  logic              flush_now;
  logic              flush_after_slot;
  logic              cmd_valid;
  logic [5:0]        cmd_pixel;
  logic              trunk_valid;
  logic [1:0]        trunk_type;
  logic              trunk_pass2;
  logic [GEOM_W-1:0] trunk_data;
  logic              pixel_valid;
  logic              pixel_first;
  logic              pixel_last;

  ssr_surfel_input u_input (
    .clk                  (clk_core_root),
    .rst_n                (core_sync_rst_n),
    .early_rst_n          (core_early_rst_n),
    .s_axis_surfel_tvalid (s_axis_surfel_tvalid),
    .s_axis_surfel_tready (s_axis_surfel_tready),
    .s_axis_surfel_tdata  (s_axis_surfel_tdata),
    .s_axis_surfel_tuser  (s_axis_surfel_tuser),
    .aborting             (clamp_next),
    .band                 (band),
    .band_in_use          (band_in_use),
    .flush_now            (flush_now),
    .flush_after_slot     (flush_after_slot),
    .cmd_valid            (cmd_valid),
    .cmd_pixel            (cmd_pixel),
    .trunk_valid          (trunk_valid),
    .trunk_type           (trunk_type),
    .trunk_pass2          (trunk_pass2),
    .trunk_data           (trunk_data)
  );

  ssr_flush_seq u_flush (
    .clk              (clk_core_root),
    .rst_n            (core_sync_rst_n),
    .aborting         (clamp_next),
    .flush_now        (flush_now),
    .flush_after_slot (flush_after_slot),
    .cmd_valid        (cmd_valid),
    .cmd_pixel        (cmd_pixel),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_last       (pixel_last),
    .tile_count       (tile_count)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic [1:0]              spine_valid;
  logic [1:0][1:0]         spine_type;
  logic [1:0]              spine_pass2;
  logic [1:0][GEOM_W-1:0]  spine_data;
  logic [1:0][BAND_W-1:0]  spine_band;

  ssr_spine u_spine (
    .clk         (clk_core_root),
    .trunk_valid (trunk_valid),
    .trunk_type  (trunk_type),
    .trunk_pass2 (trunk_pass2),
    .trunk_data  (trunk_data),
    .trunk_band  (band_in_use),
    .tile_valid  (spine_valid),
    .tile_type   (spine_type),
    .tile_pass2  (spine_pass2),
    .tile_data   (spine_data),
    .tile_band   (spine_band)
  );

  // ==========================================================================
  // Tiles and clamps
  // ==========================================================================

  logic [TILES-1:0][ACC_W-1:0] tile_pixel;
  logic [TILES-1:0][3:0]       tile_scan;
  logic [TILES-1:0][ACC_W-1:0] clamped_pixel;
  logic [TILES-1:0][3:0]       clamped_scan;

  ssr_tile u_tile0 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[0]),
    .in_type   (spine_type[0]),
    .in_pass2  (spine_pass2[0]),
    .in_data   (spine_data[0]),
    .cfg_band  (spine_band[0]),
    .row_id    (3'd0),
    .out_pixel (tile_pixel[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (tile_scan[0])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp0 (
    .tile_bits    ({tile_scan[0], tile_pixel[0]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[0], clamped_pixel[0]})
  );

  ssr_tile u_tile1 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[0]),
    .in_type   (spine_type[0]),
    .in_pass2  (spine_pass2[0]),
    .in_data   (spine_data[0]),
    .cfg_band  (spine_band[0]),
    .row_id    (3'd1),
    .out_pixel (tile_pixel[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (tile_scan[1])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp1 (
    .tile_bits    ({tile_scan[1], tile_pixel[1]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[1], clamped_pixel[1]})
  );

  ssr_tile u_tile2 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[0]),
    .in_type   (spine_type[0]),
    .in_pass2  (spine_pass2[0]),
    .in_data   (spine_data[0]),
    .cfg_band  (spine_band[0]),
    .row_id    (3'd2),
    .out_pixel (tile_pixel[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (tile_scan[2])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp2 (
    .tile_bits    ({tile_scan[2], tile_pixel[2]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[2], clamped_pixel[2]})
  );

  ssr_tile u_tile3 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[0]),
    .in_type   (spine_type[0]),
    .in_pass2  (spine_pass2[0]),
    .in_data   (spine_data[0]),
    .cfg_band  (spine_band[0]),
    .row_id    (3'd3),
    .out_pixel (tile_pixel[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (tile_scan[3])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp3 (
    .tile_bits    ({tile_scan[3], tile_pixel[3]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[3], clamped_pixel[3]})
  );

  ssr_tile u_tile4 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[1]),
    .in_type   (spine_type[1]),
    .in_pass2  (spine_pass2[1]),
    .in_data   (spine_data[1]),
    .cfg_band  (spine_band[1]),
    .row_id    (3'd4),
    .out_pixel (tile_pixel[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (tile_scan[4])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp4 (
    .tile_bits    ({tile_scan[4], tile_pixel[4]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[4], clamped_pixel[4]})
  );

  ssr_tile u_tile5 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[1]),
    .in_type   (spine_type[1]),
    .in_pass2  (spine_pass2[1]),
    .in_data   (spine_data[1]),
    .cfg_band  (spine_band[1]),
    .row_id    (3'd5),
    .out_pixel (tile_pixel[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (tile_scan[5])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp5 (
    .tile_bits    ({tile_scan[5], tile_pixel[5]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[5], clamped_pixel[5]})
  );

  ssr_tile u_tile6 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[1]),
    .in_type   (spine_type[1]),
    .in_pass2  (spine_pass2[1]),
    .in_data   (spine_data[1]),
    .cfg_band  (spine_band[1]),
    .row_id    (3'd6),
    .out_pixel (tile_pixel[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (tile_scan[6])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp6 (
    .tile_bits    ({tile_scan[6], tile_pixel[6]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[6], clamped_pixel[6]})
  );

  ssr_tile u_tile7 (
    .clk       (clk_tile),
    .rst_n     (tile_rst_n),
    .in_valid  (spine_valid[1]),
    .in_type   (spine_type[1]),
    .in_pass2  (spine_pass2[1]),
    .in_data   (spine_data[1]),
    .cfg_band  (spine_band[1]),
    .row_id    (3'd7),
    .out_pixel (tile_pixel[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (tile_scan[7])
  );

  ssr_clamp #(.WIDTH(ACC_W + 4)) u_clamp7 (
    .tile_bits    ({tile_scan[7], tile_pixel[7]}),
    .clamp_en     (clamp_en),
    .test_mode    (test_mode),
    .clamped_bits ({clamped_scan[7], clamped_pixel[7]})
  );

  // Own chains are stitched by the flow
  assign scan_out = {4'b0000, clamped_scan};

  // ==========================================================================
  // Return, normalizer and pixel output
  // ==========================================================================

  logic [ACC_W-1:0]   east_pixel;
  logic [PIXEL_W-1:0] pixel_data;

  ssr_return_merge u_return_merge (
    .clk        (clk_core_root),
    .tile_pixel (clamped_pixel),
    .east_pixel (east_pixel)
  );

  ssr_normalizer u_normalizer (
    .clk        (clk_core_root),
    .east_pixel (east_pixel),
    .pixel_data (pixel_data)
  );

  ssr_pixel_output u_pixel_output (
    .clk               (clk_core_root),
    .clear             (clamp_next),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_data        (pixel_data),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tuser  (m_axis_pix_tuser),
    .m_axis_pix_tlast  (m_axis_pix_tlast)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks wait 20 ns, because gate-level runs start from an arbitrary
  // state and the testbench holds both resets for the first 10 cycles.

  logic tile_returned_west;
  logic tile_returned_east;
  logic trunk_command;

  assign tile_returned_west = |clamped_pixel[TILES/2-1:0];
  assign tile_returned_east = |clamped_pixel[TILES-1:TILES/2];
  assign trunk_command = trunk_valid && trunk_type == BEAT_CMD;

  initial assert (EXIT_WEST <= 14 && EXIT_EAST <= 14);

  // Pixel exit latency
  assert property (@(posedge clk_core_root)
                   disable iff ($realtime < 20ns || core_sync_rst_n !== 1'b1 || clamp_en !== 1'b0 || test_mode !== 1'b0)
                   !($past(tile_returned_west, EXIT_WEST) && !m_axis_pix_tvalid));
  assert property (@(posedge clk_core_root)
                   disable iff ($realtime < 20ns || core_sync_rst_n !== 1'b1 || clamp_en !== 1'b0 || test_mode !== 1'b0)
                   !($past(tile_returned_east, EXIT_EAST) && !m_axis_pix_tvalid));

  // Port valid only in a command slot
  assert property (@(posedge clk_core_root)
                   disable iff ($realtime < 20ns || core_sync_rst_n !== 1'b1 || test_mode !== 1'b0)
                   !(m_axis_pix_tvalid && !$past(trunk_command, RETURN_EDGES)));

endmodule
