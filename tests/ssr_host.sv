// ============================================================================
// ssr_host.sv    Pin driver for the short check benches
// ============================================================================

`timescale 1ns/1ps

module ssr_host (
  output logic         clk_core,
  output logic         clk_cfg,
  output logic         test_clk,
  output logic         core_rst_n,
  output logic         cfg_rst_n,
  output logic         s_axis_surfel_tvalid,
  input  logic         s_axis_surfel_tready,
  output logic [255:0] s_axis_surfel_tdata,
  output logic [3:0]   s_axis_surfel_tuser,
  input  logic         m_axis_pix_tvalid,
  input  logic [127:0] m_axis_pix_tdata,
  input  logic         m_axis_pix_tuser,
  input  logic         m_axis_pix_tlast,
  output logic         s_axil_awvalid,
  input  logic         s_axil_awready,
  output logic [7:0]   s_axil_awaddr,
  output logic         s_axil_wvalid,
  input  logic         s_axil_wready,
  output logic [31:0]  s_axil_wdata,
  output logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_bvalid,
  output logic         s_axil_bready,
  input  logic [1:0]   s_axil_bresp,
  output logic         s_axil_arvalid,
  input  logic         s_axil_arready,
  output logic [7:0]   s_axil_araddr,
  input  logic         s_axil_rvalid,
  output logic         s_axil_rready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,
  output logic         rail_pgood,
  output logic         test_mode,
  output logic         scan_en,
  output logic [35:0]  scan_in,
  input  logic [35:0]  scan_out
);

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] BAND       = 8'h04;
  localparam logic [7:0] STATUS     = 8'h08;
  localparam logic [7:0] TILE_COUNT = 8'h0C;

  localparam logic [3:0] PASS2 = 4'b0001;
  localparam logic [3:0] FIRST = 4'b0010;
  localparam logic [3:0] LAST  = 4'b0100;
  localparam logic [3:0] EMPTY = 4'b1000;

  // Payloads left unknown between transfers, or held at 0
  bit     idle_unknown;
  int     errors;
  longint edges;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL edge %0d: %s", edges, what);
  endfunction

  function automatic logic [255:0] idle_payload();
    return idle_unknown ? 'x : '0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one process, so that clk_cfg rises exactly on
  // every other clk_core edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    test_clk = 1'b0;
    edges    = 0;
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      edges++;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // Inputs change at clk_core falling edges only. This one is followed by a
  // clk_cfg rising edge.
  task automatic cfg_step();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Pins at rest
  // ==========================================================================

  task automatic rest(bit pgood);
    test_mode            = 1'b0;
    scan_en              = 1'b0;
    scan_in              = idle_payload();
    rail_pgood           = pgood;
    s_axis_surfel_tvalid = 1'b0;
    s_axis_surfel_tdata  = idle_payload();
    s_axis_surfel_tuser  = idle_payload();
    s_axil_awvalid       = 1'b0;
    s_axil_wvalid        = 1'b0;
    s_axil_arvalid       = 1'b0;
    s_axil_awaddr        = idle_payload();
    s_axil_wdata         = idle_payload();
    s_axil_wstrb         = idle_payload();
    s_axil_araddr        = idle_payload();
    s_axil_bready        = 1'b1;
    s_axil_rready        = 1'b1;
  endtask

  task automatic unknown();
    {core_rst_n, cfg_rst_n, test_mode, scan_en, scan_in, rail_pgood} = 'x;
    {s_axis_surfel_tvalid, s_axis_surfel_tdata, s_axis_surfel_tuser} = 'x;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb, s_axil_bready} = 'x;
    {s_axil_arvalid, s_axil_araddr, s_axil_rready} = 'x;
  endtask

  task automatic rail(bit pgood);
    @(negedge clk_core);
    rail_pgood = pgood;
  endtask

  // Both resets at their minimum lengths: 4 clk_core and 4 clk_cfg cycles
  task automatic reset_both();
    cfg_step();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    cycles(4);
    core_rst_n = 1'b1;
    repeat (2) cfg_step();
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    cycles(4);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg();
    cfg_step();
    cfg_rst_n = 1'b0;
    repeat (4) cfg_step();
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    cfg_step();
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    while (s_axil_awready !== 1'b1 && waited++ < 50) cfg_step();
    cfg_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = idle_payload();
    s_axil_wdata   = idle_payload();
    s_axil_wstrb   = idle_payload();
    while (s_axil_bvalid !== 1'b1 && waited++ < 50) cfg_step();
    response = s_axil_bresp;
    if (waited >= 50)
      fail($sformatf("write of 0x%02h got no response", address));
    cfg_step();
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    cfg_step();
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    while (s_axil_arready !== 1'b1 && waited++ < 50) cfg_step();
    cfg_step();
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = idle_payload();
    while (s_axil_rvalid !== 1'b1 && waited++ < 50) cfg_step();
    data     = s_axil_rdata;
    response = s_axil_rresp;
    if (waited >= 50)
      fail($sformatf("read of 0x%02h got no data", address));
    cfg_step();
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (response !== 2'b00 || (data & mask) !== value)
      fail($sformatf("read of 0x%02h gave 0x%08h resp %b, expected 0x%08h under 0x%08h",
                     address, data, response, value, mask));
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%02h gave resp %b", address, response));
  endtask

  // ==========================================================================
  // Surfel input
  // ==========================================================================

  longint transfer_edge;

  function automatic logic [255:0] surfel(int cx, int cy, int ca, int cb, int cc, int z0,
                                          int zx, int zy, int conf, int nx, int ny, int nz,
                                          int red, int green, int blue);
    logic [255:0] beat = '0;
    beat[11:0]    = cx;
    beat[23:12]   = cy;
    beat[39:24]   = ca;
    beat[55:40]   = cb;
    beat[71:56]   = cc;
    beat[87:72]   = z0;
    beat[103:88]  = zx;
    beat[119:104] = zy;
    beat[127:120] = conf;
    beat[135:128] = nx;
    beat[143:136] = ny;
    beat[151:144] = nz;
    beat[159:152] = red;
    beat[167:160] = green;
    beat[175:168] = blue;
    return beat;
  endfunction

  task automatic wait_ready(int limit);
    int waited = 0;
    @(negedge clk_core);
    while (s_axis_surfel_tready !== 1'b1 && waited++ < limit) @(negedge clk_core);
    if (waited >= limit)
      fail($sformatf("TREADY stayed low for %0d cycles", limit));
  endtask

  // TREADY is registered, so its value in this half cycle holds at the edge.
  task automatic send(logic [3:0] user, logic [255:0] data);
    int waited = 0;
    @(negedge clk_core);
    s_axis_surfel_tvalid = 1'b1;
    s_axis_surfel_tuser  = user;
    s_axis_surfel_tdata  = data;
    while (s_axis_surfel_tready !== 1'b1 && waited++ < 200) @(negedge clk_core);
    if (waited >= 200)
      fail("surfel beat not accepted within 200 cycles");
    transfer_edge = edges + 1;
    @(negedge clk_core);
    s_axis_surfel_tvalid = 1'b0;
    s_axis_surfel_tuser  = idle_payload();
    s_axis_surfel_tdata  = idle_payload();
  endtask

  // ==========================================================================
  // Pixel output
  // ==========================================================================

  int     pixels;
  int     frames;
  int     covered;
  int     unknown_pixels;
  int     in_frame;
  longint first_pixel_edge;

  always @(negedge clk_core) begin
    if (m_axis_pix_tvalid === 1'b1) begin
      if (pixels == 0)
        first_pixel_edge = edges;
      if (m_axis_pix_tuser !== (in_frame == 0))
        fail($sformatf("TUSER %b at pixel %0d of a screen tile", m_axis_pix_tuser, in_frame));
      if (m_axis_pix_tlast !== (in_frame == 63))
        fail($sformatf("TLAST %b at pixel %0d of a screen tile", m_axis_pix_tlast, in_frame));
      if (m_axis_pix_tdata[112] === 1'b1)
        covered++;
      if ($isunknown(m_axis_pix_tdata))
        unknown_pixels++;
      pixels++;
      in_frame = (in_frame + 1) % 64;
      if (in_frame == 0)
        frames++;
    end
  end

  task automatic wait_pixels(int count, int limit);
    int waited = 0;
    while (pixels < count && waited++ < limit) @(negedge clk_core);
    if (pixels < count)
      fail($sformatf("%0d pixels seen, %0d expected", pixels, count));
  endtask

endmodule
