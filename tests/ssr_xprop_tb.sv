// ============================================================================
// ssr_xprop_tb.sv    Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module ssr_xprop_tb;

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

  ssr_host host (.*);
  ssr_top  dut (.*);

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit  watching;
  int  samples;

  always @(negedge clk_core) begin
    if (watching) begin
      samples++;
      if ($isunknown(s_axis_surfel_tready)) host.fail("s_axis_surfel_tready unknown");
      if ($isunknown(m_axis_pix_tvalid))    host.fail("m_axis_pix_tvalid unknown");
      if ($isunknown(m_axis_pix_tuser))     host.fail("m_axis_pix_tuser unknown");
      if ($isunknown(m_axis_pix_tlast))     host.fail("m_axis_pix_tlast unknown");
      if ($isunknown(s_axil_awready))       host.fail("s_axil_awready unknown");
      if ($isunknown(s_axil_wready))        host.fail("s_axil_wready unknown");
      if ($isunknown(s_axil_bvalid))        host.fail("s_axil_bvalid unknown");
      if ($isunknown(s_axil_bresp))         host.fail("s_axil_bresp unknown");
      if ($isunknown(s_axil_arready))       host.fail("s_axil_arready unknown");
      if ($isunknown(s_axil_rvalid))        host.fail("s_axil_rvalid unknown");
      if ($isunknown(s_axil_rdata))         host.fail($sformatf("s_axil_rdata %h", s_axil_rdata));
      if ($isunknown(s_axil_rresp))         host.fail("s_axil_rresp unknown");
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #20us;
    host.fail("watchdog at 20 us");
    $display("CHECK FAIL xprop: watchdog");
    $finish;
  end

  // Payloads stay unknown outside their transfers, and surfel data is
  // unknown throughout, so only the markers and handshakes are known.
  task automatic screen_tile();
    host.send(host.FIRST, 'x);
    host.send(host.LAST, 'x);
    host.send(host.PASS2, 'x);
    host.send(host.PASS2 | host.LAST, 'x);
  endtask

  initial begin
    logic [1:0] response;
    logic [31:0] data;

    // Unknown start
    // The tile assertions see an unknown reset until the port resets act,
    // so they wait for the release.
    $assertoff(0, dut);
    host.idle_unknown = 1'b1;
    host.unknown();
    host.cycles(4);

    // Reset both domains
    host.rest(1'b1);
    host.reset_both();
    $asserton(0, dut);
    watching = 1'b1;
    host.wait_ready(100);

    // Registers
    host.expect_write(host.BAND, 32'h0000_0123);
    host.expect_read(host.BAND, 32'hFFFF_FFFF, 32'h0000_0123);
    host.expect_read(host.STATUS, 32'hFFFF_FFFF, 32'h0000_0003);
    host.read(8'h40, data, response);
    if (response !== 2'b10)
      host.fail($sformatf("unmapped read gave resp %b", response));

    // Screen tiles
    screen_tile();
    host.send(host.EMPTY, 'x);
    host.wait_pixels(128, 400);
    host.expect_read(host.TILE_COUNT, 32'hFFFF_FFFF, 32'd2);

    // Isolation on and off
    host.expect_write(host.CTRL, 32'h1);
    host.expect_read(host.STATUS, 32'h0000_000B, 32'h0000_0009);
    host.expect_write(host.CTRL, 32'h0);
    host.wait_ready(100);

    // Each reset alone, in traffic
    fork
      screen_tile();
      begin
        host.cycles(6);
        host.reset_core();
      end
    join
    host.wait_ready(100);
    fork
      host.send(host.EMPTY, 'x);
      host.reset_cfg();
    join
    host.wait_pixels(192, 400);
    host.expect_read(host.BAND, 32'hFFFF_FFFF, 32'h0000_0100);
    host.cycles(20);

    $display("note %0d of %0d pixels with unknown data", host.unknown_pixels, host.pixels);
    if (samples < 300)
      host.fail($sformatf("only %0d samples watched", samples));
    if (host.errors == 0)
      $display("CHECK PASS xprop: %0d cycles watched, %0d pixels, %0d screen tiles", samples,
               host.pixels, host.frames);
    else
      $display("CHECK FAIL xprop: %0d errors", host.errors);
    $finish;
  end

endmodule
