// ============================================================================
// ssr_control.sv    Register slave, rail status and tile power control
// ============================================================================

module ssr_control
  import ssr_pkg::*;
(
  // clk_cfg domain
  input  logic              clk_cfg,
  input  logic              cfg_rst_n,
  input  logic              cfg_early_rst_n,

  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [7:0]        s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  output logic [BAND_W-1:0] band,

  // clk_core domain
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              rail_pgood,
  input  logic [31:0]       tile_count,

  output logic              tile_clock_enable,
  output logic              tile_rst_n,
  output logic              clamp_en,
  output logic              clamp_next
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] REG_CTRL       = 2'd0;
  localparam logic [1:0] REG_BAND       = 2'd1;
  localparam logic [1:0] REG_STATUS     = 2'd2;
  localparam logic [1:0] REG_TILE_COUNT = 2'd3;

  localparam int COUNT_W = $clog2(TILE_RESET_EDGES);
  localparam logic [COUNT_W-1:0] COUNT_LAST = COUNT_W'(TILE_RESET_EDGES - 1);

  logic pgood;
  logic ready;
  logic rail_lost;
  logic iso;

  // ==========================================================================
  // Register slave (clk_cfg)
  // ==========================================================================

  // Write channel
  logic              write_ready_q;
  logic [7:0]        write_addr_q;
  logic [BAND_W-1:0] write_data_q;
  logic [1:0]        write_strb_q;
  logic              write_mapped;
  logic [1:0]        write_index;

  assign write_mapped = write_addr_q[7:4] == 4'd0 && write_addr_q[1:0] == 2'd0;
  assign write_index  = write_addr_q[3:2];

  // The payload is captured with the ready decision, and the transfer still
  // needs VALID in the ready cycle, because a master drops VALID when
  // cfg_rst_n is asserted between the two.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_early_rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= !write_ready_q && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_early_rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
      write_strb_q <= '0;
    end else if (!write_ready_q) begin
      write_addr_q <= s_axil_awaddr;
      write_data_q <= s_axil_wdata[BAND_W-1:0];
      write_strb_q <= s_axil_wstrb[1:0];
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready  = write_ready_q;

  logic write_fire;

  assign write_fire = write_ready_q && s_axil_awvalid && s_axil_wvalid;

  // Write response
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // CTRL and BAND
  logic write_ctrl;
  logic write_band;
  logic status_clear_request;

  assign write_ctrl           = write_fire && write_mapped && write_index == REG_CTRL;
  assign write_band           = write_fire && write_mapped && write_index == REG_BAND;
  assign status_clear_request = write_fire && write_mapped && write_index == REG_STATUS
                                && write_strb_q[0] && write_data_q[2];

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      iso  <= 1'b0;
      band <= BAND_DEFAULT;
    end else begin
      if (write_ctrl && write_strb_q[0]) iso <= write_data_q[0];
      if (write_band && write_strb_q[0]) band[7:0] <= write_data_q[7:0];
      if (write_band && write_strb_q[1]) band[BAND_W-1:8] <= write_data_q[BAND_W-1:8];
    end
  end

  // Read channel
  logic        read_ready_q;
  logic [7:0]  read_addr_q;
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_mapped = read_addr_q[7:4] == 4'd0 && read_addr_q[1:0] == 2'd0;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_early_rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= !read_ready_q && !s_axil_rvalid && s_axil_arvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_early_rst_n) begin
      read_addr_q <= '0;
    end else if (!read_ready_q) begin
      read_addr_q <= s_axil_araddr;
    end
  end

  assign s_axil_arready = read_ready_q;

  logic read_fire;

  assign read_fire = read_ready_q && s_axil_arvalid;

  always_comb begin
    read_value = '0;
    if (read_mapped) begin
      case (read_addr_q[3:2])
        REG_CTRL:       read_value[0]          = iso;
        REG_BAND:       read_value[BAND_W-1:0] = band;
        REG_STATUS:     read_value[3:0]        = {clamp_en, rail_lost, ready, pgood};
        REG_TILE_COUNT: read_value             = tile_count;
      endcase
    end
  end

  // Read data is taken at the transfer edge, before a write landing at the
  // same edge.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
      s_axil_rresp  <= RESP_OKAY;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_value;
      s_axil_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // RAIL_LOST clear request, registered so that no port reaches clk_core
  logic rail_clear_q;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) rail_clear_q <= 1'b0;
    else            rail_clear_q <= status_clear_request;
  end

  // clk_cfg phase marker
  logic cfg_phase_q;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) cfg_phase_q <= 1'b0;
    else            cfg_phase_q <= !cfg_phase_q;
  end

  // ==========================================================================
  // Rail status and tile power (clk_core)
  // ==========================================================================

  // clk_cfg phase
  logic cfg_phase_seen_q;
  logic cfg_edge_next;

  always_ff @(posedge clk_core) begin
    cfg_phase_seen_q <= cfg_phase_q;
  end

  // A clk_cfg signal lasts two clk_core cycles. The marker is 1 only in the
  // second, so that the RAIL_LOST clear is taken once, at the first clk_core
  // edge after the write.
  assign cfg_edge_next = cfg_phase_seen_q == cfg_phase_q;

  // Power-good
  logic pgood_prev_q;

  ssr_sync u_pgood_sync (
    .clk         (clk_core),
    .level_async (rail_pgood),
    .level_sync  (pgood)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) pgood_prev_q <= 1'b0;
    else             pgood_prev_q <= pgood;
  end

  // RAIL_LOST
  logic rail_fall;
  logic rail_clear;

  assign rail_fall  = pgood_prev_q && !pgood && !iso;
  assign rail_clear = rail_clear_q && !cfg_edge_next;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)     rail_lost <= 1'b0;
    else if (rail_fall)  rail_lost <= 1'b1;
    else if (rail_clear) rail_lost <= 1'b0;
  end

  // Tile reset counter
  logic                tile_hold;
  logic [COUNT_W-1:0]  reset_count_q;

  assign tile_hold = !core_rst_n || !pgood || iso || rail_lost;

  always_ff @(posedge clk_core) begin
    if (tile_hold) begin
      reset_count_q <= '0;
      tile_rst_n    <= 1'b0;
      ready         <= 1'b0;
    end else begin
      if (reset_count_q != COUNT_LAST) reset_count_q <= reset_count_q + 1'b1;
      tile_rst_n <= reset_count_q == COUNT_LAST;
      ready      <= tile_rst_n;
    end
  end

  // Clamp enable
  assign clamp_next = !core_rst_n || iso || rail_lost || !ready;

  always_ff @(posedge clk_core) begin
    clamp_en <= clamp_next;
  end

  // The gate opens within two edges of power-good at the port.
  assign tile_clock_enable = pgood;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks wait 20 ns, because gate-level runs start from an arbitrary
  // state and the testbench holds both resets for the first 10 cycles.

  logic release_held;

  assign release_held = core_rst_n && pgood && !iso && !rail_lost && !tile_rst_n;

  for (genvar i = 1; i <= TILE_RESET_EDGES; i++) begin : g_reset_length
    assert property (@(posedge clk_core) disable iff ($realtime < 20ns)
      !(tile_rst_n && !$past(tile_rst_n) && !$past(release_held, i)));
  end

endmodule
