// ============================================================================
// ssr_count_tb.sv    TILE_COUNT carries from preloaded counts
// ============================================================================

`timescale 1ns/1ps

module ssr_count_tb;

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

  // Flushes across each carry: from 2^k - 2 to 2^k + 1
  localparam int FLUSHES = 3;

  ssr_host host (.*);
  ssr_top  dut (.*);

  // ==========================================================================
  // Counter preload
  // ==========================================================================

  // Forced and released between edges, so that the counter keeps the value
  // until its next flush. No pixel is in flight when this is called.
  logic [31:0] preload_value;

  task automatic preload(logic [31:0] value);
    @(negedge clk_core);
    preload_value = value;
    force dut.u_flush.tile_count = preload_value;
    #0.1;
    release dut.u_flush.tile_count;
  endtask

  // One empty screen tile gives one flush of 64 pixels
  task automatic flush_once();
    int frames;
    frames = host.frames;
    host.send(host.EMPTY, '0);
    host.wait_pixels(64 * (frames + 1), 200);
    host.cycles(4);
  endtask

  initial begin
    #200us;
    $display("CHECK FAIL count: watchdog at 200 us");
    $finish;
  end

  initial begin
    logic [31:0] start;
    logic [31:0] expected;
    logic [31:0] seen;
    logic [1:0]  response;
    int          carries;

    host.idle_unknown = 1'b0;
    host.rest(1'b1);
    host.reset_both();
    host.wait_ready(100);
    host.expect_read(host.TILE_COUNT, 32'hFFFF_FFFF, 32'h0);

    // k = 32 is the wrap to zero
    carries = 0;
    for (int k = 1; k <= 32; k++) begin
      start = 32'((64'd1 << k) - 2);
      preload(start);
      host.expect_read(host.TILE_COUNT, 32'hFFFF_FFFF, start);
      for (int i = 1; i <= FLUSHES; i++) begin
        flush_once();
        expected = start + 32'(i);
        host.read(host.TILE_COUNT, seen, response);
        if (response !== 2'b00 || seen !== expected)
          host.fail($sformatf("TILE_COUNT 0x%08h resp %b after %0d flushes from 0x%08h, expected 0x%08h",
                              seen, response, i, start, expected));
      end
      carries++;
    end

    $display("FIGURE count_carries %0d", carries);
    if (host.errors == 0)
      $display("CHECK PASS count");
    else
      $display("CHECK FAIL count: %0d errors", host.errors);
    $finish;
  end

endmodule
