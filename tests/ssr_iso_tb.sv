// ============================================================================
// ssr_iso_tb.sv    Top netlist known with unknown tile outputs clamped
// ============================================================================

`timescale 1ns/1ps

module ssr_iso_tb;

  logic         clk_core;
  logic         clk_cfg;
  logic         test_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         s_axis_surfel_tvalid;
  logic         s_axis_surfel_tready;
  logic [255:0] s_axis_surfel_tdata;
  logic [3:0]   s_axis_surfel_tuser;
  logic         m_axis_pix_tvalid;
  logic [127:0] m_axis_pix_tdata;
  logic         m_axis_pix_tuser;
  logic         m_axis_pix_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         rail_pgood;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  localparam int SETTLE_CYCLES = 200;
  localparam int WATCH_CYCLES  = 64;
  localparam int SURFEL_LIMIT  = 16;
  localparam int EXIT_LIMIT    = 14;

  ssr_host      host (.*);
  ssr_top       dut (.*);
  ssr_top_flops flops ();

  // ==========================================================================
  // Isolation check
  // ==========================================================================

  // Every storage cell of the top and every output port must be known in
  // every cycle of the window.
  task automatic check_known(string phase);
    int worst = 0;
    int unknown;
    logic [127:0] outputs_unknown;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      unknown = flops.count_unknown(cycle == 0 ? 20 : 0);
      if (unknown > worst)
        worst = unknown;
      if ($isunknown({s_axis_surfel_tready, m_axis_pix_tvalid, m_axis_pix_tdata, m_axis_pix_tuser,
                      m_axis_pix_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                      s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, scan_out}))
        host.fail($sformatf("%s: an output port is unknown (pixel %h, scan %h)", phase,
                            m_axis_pix_tdata, scan_out));
    end
    if (worst > 0)
      host.fail($sformatf("%s: up to %0d of %0d top flops unknown", phase, worst, flops.FLOPS));
    else
      $display("note %s: %0d top flops and every output known over %0d cycles", phase,
               flops.FLOPS, WATCH_CYCLES);
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  // The working tiles show when each accumulator update lands and when a
  // flushed pixel leaves the tile output register.
  longint last_update_edge;
  longint tile_exit_edge;
  logic   tile_active;
  logic   tile_returned;

  assign tile_active   = |{dut.u_tile0.u_working.upd_near, dut.u_tile0.u_working.upd_sum};
  assign tile_returned = |dut.u_tile0.out_pixel;

  always @(negedge clk_core) begin
    if (tile_active === 1'b1)
      last_update_edge = host.edges + 1;
    if (tile_returned === 1'b1 && tile_exit_edge == 0)
      tile_exit_edge = host.edges;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    #40us;
    $display("CHECK FAIL iso: watchdog at 40 us");
    $finish;
  end

  // Rail off from power-up, then rail on with ISO set
  task automatic boot();
    ssr_tile_rail::off = 1'b1;
    host.rest(1'b0);
    host.reset_both();
    $asserton(0, dut);
    host.cycles(SETTLE_CYCLES);
    host.expect_read(host.STATUS, 32'h0000_000F, 32'h0000_0008);
    check_known("boot, rail off");

    host.expect_write(host.CTRL, 32'h1);
    host.rail(1'b1);
    host.cycles(SETTLE_CYCLES);
    host.expect_read(host.STATUS, 32'h0000_000F, 32'h0000_0009);
    check_known("boot, rail on, ISO set");
  endtask

  // Traffic with working tiles, then the power-down sequence
  task automatic traffic();
    longint surfel_latency;
    longint exit_latency;
    logic [255:0] flat;

    ssr_tile_rail::off = 1'b0;
    host.rest(1'b1);
    host.reset_both();
    $asserton(0, dut);
    host.wait_ready(100);

    // One screen tile: a flat surfel over every pixel, once a pass
    flat = host.surfel(128, 128, 20, 0, 20, 3000, 0, 0, 200, 40, -20, 90, 180, 90, 30);
    host.send(host.FIRST | host.LAST, flat);
    host.cycles(24);
    surfel_latency = last_update_edge - host.transfer_edge;
    host.send(host.PASS2 | host.LAST, flat);
    host.wait_pixels(64, 200);
    exit_latency = host.first_pixel_edge - tile_exit_edge;
    $display("FIGURE surfel_update_cycles %0d", surfel_latency);
    $display("FIGURE tile_exit_cycles %0d", exit_latency);
    if (surfel_latency <= 0 || surfel_latency > SURFEL_LIMIT)
      host.fail($sformatf("surfel to last update %0d cycles, limit %0d", surfel_latency, SURFEL_LIMIT));
    if (exit_latency <= 0 || exit_latency > EXIT_LIMIT)
      host.fail($sformatf("tile to pixel port %0d cycles, limit %0d", exit_latency, EXIT_LIMIT));
    if (host.covered != 64)
      host.fail($sformatf("%0d of 64 pixels covered", host.covered));

    // Power down: ISO, clamps seen engaged, then the rail drops
    host.expect_write(host.CTRL, 32'h1);
    host.expect_read(host.STATUS, 32'h0000_0008, 32'h0000_0008);
    ssr_tile_rail::off = 1'b1;
    host.rail(1'b0);
    host.cycles(SETTLE_CYCLES);
    host.expect_read(host.STATUS, 32'h0000_000F, 32'h0000_0008);
    check_known("after traffic, ISO set, rail off");
  endtask

  initial begin
    string run;

    // Tile assertions wait for the port resets, as the tiles start unknown
    $assertoff(0, dut);
    host.idle_unknown = 1'b0;
    host.unknown();
    host.cycles(4);

    if (!$value$plusargs("run=%s", run))
      run = "";
    case (run)
      "boot":    boot();
      "traffic": traffic();
      default:   host.fail($sformatf("unknown run '%s', give +run=boot or +run=traffic", run));
    endcase

    if (host.errors == 0)
      $display("CHECK PASS iso %s", run);
    else
      $display("CHECK FAIL iso %s: %0d errors", run, host.errors);
    $finish;
  end

endmodule
