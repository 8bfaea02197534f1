// ============================================================================
// ssr_shift_tb.sv    Scan shift through every chain of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module ssr_shift_tb #(
  parameter bit TILE_ONLY = 1'b0
);

  localparam int  CHAINS      = TILE_ONLY ? 4 : 36;
  localparam int  TILE_CHAINS = 4;
  localparam int  TILES       = 8;
  localparam int  WINDOW      = 64;
  localparam real HALF_PERIOD = 5.0;

  logic         test_clk;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  // ==========================================================================
  // Design under shift
  // ==========================================================================

  if (TILE_ONLY) begin : g_tile
    ssr_tile dut (
      .clk       (test_clk),
      .rst_n     (1'b1),
      .in_valid  (1'b0),
      .in_type   (2'd0),
      .in_pass2  (1'b0),
      .in_data   (120'd0),
      .cfg_band  (12'd0),
      .row_id    (3'd0),
      .out_pixel (),
      .scan_en   (1'b1),
      .scan_in   (scan_in[3:0]),
      .scan_out  (scan_out[3:0])
    );
    assign scan_out[35:4] = '0;
  end else begin : g_top
    logic clk_core;
    logic clk_cfg;
    logic core_rst_n;
    logic cfg_rst_n;
    logic test_mode;

    // Test mode is set with every clock low, before the first test_clk edge
    initial begin
      clk_core   = 1'b0;
      clk_cfg    = 1'b0;
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
      test_mode  = 1'b0;
      #(HALF_PERIOD / 2.0);
      test_mode  = 1'b1;
    end

    ssr_test_mode_check test_mode_rule (
      .clk_core   (clk_core),
      .clk_cfg    (clk_cfg),
      .test_clk   (test_clk),
      .test_mode  (test_mode),
      .core_rst_n (core_rst_n),
      .cfg_rst_n  (cfg_rst_n)
    );

    ssr_top dut (
      .clk_core             (clk_core),
      .clk_cfg              (clk_cfg),
      .test_clk             (test_clk),
      .core_rst_n           (core_rst_n),
      .cfg_rst_n            (cfg_rst_n),
      .s_axis_surfel_tvalid (1'b0),
      .s_axis_surfel_tready (),
      .s_axis_surfel_tdata  (256'd0),
      .s_axis_surfel_tuser  (4'd0),
      .m_axis_pix_tvalid    (),
      .m_axis_pix_tdata     (),
      .m_axis_pix_tuser     (),
      .m_axis_pix_tlast     (),
      .s_axil_awvalid       (1'b0),
      .s_axil_awready       (),
      .s_axil_awaddr        (8'd0),
      .s_axil_wvalid        (1'b0),
      .s_axil_wready        (),
      .s_axil_wdata         (32'd0),
      .s_axil_wstrb         (4'd0),
      .s_axil_bvalid        (),
      .s_axil_bready        (1'b0),
      .s_axil_bresp         (),
      .s_axil_arvalid       (1'b0),
      .s_axil_arready       (),
      .s_axil_araddr        (8'd0),
      .s_axil_rvalid        (),
      .s_axil_rready        (1'b0),
      .s_axil_rdata         (),
      .s_axil_rresp         (),
      .rail_pgood           (1'b1),
      .test_mode            (test_mode),
      .scan_en              (1'b1),
      .scan_in              (scan_in),
      .scan_out             (scan_out)
    );
  end

  // ==========================================================================
  // Chain lengths from the stitch reports
  // ==========================================================================

  int errors;
  int length [CHAINS];

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL %s", what);
  endfunction

  // Each report line reads "chain N PORT LENGTH flops". A tile's chain c is
  // chain 4r+c of tile row r at the top.
  task automatic read_report(string plusarg, bit tile_report);
    string path;
    string line;
    string port;
    int    file;
    int    chain;
    int    flops;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      fail($sformatf("no +%s=FILE given", plusarg));
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line == "\n")
        continue;
      if ($sscanf(line, "chain %d %s %d flops", chain, port, flops) != 3 || flops <= 0) begin
        fail($sformatf("%s: unparsed line '%s'", path, line));
        continue;
      end
      if (tile_report && chain < TILE_CHAINS) begin
        for (int row = 0; row < (TILE_ONLY ? 1 : TILES); row++)
          length[TILE_CHAINS * row + chain] = flops;
      end else if (!tile_report && !TILE_ONLY && chain >= TILE_CHAINS * TILES && chain < CHAINS) begin
        length[chain] = flops;
      end else begin
        fail($sformatf("%s: chain %0d does not belong to this level", path, chain));
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The chains start unknown, so a chain of length L shows an unknown in
  // shift cycle L - 1 and the first bit in cycle L. Each SDFH stage inverts,
  // so a chain of odd length returns the pattern inverted.
  bit sent [CHAINS][$];

  initial begin
    test_clk = 1'b0;
    forever #(HALF_PERIOD) test_clk = ~test_clk;
  end

  initial begin
    logic [31:0] lfsr [CHAINS];
    automatic int longest = 0;
    automatic int checked = 0;
    int cycles;

    scan_in = 'x;
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    read_report("tile_chains", 1'b1);
    if (!TILE_ONLY)
      read_report("top_chains", 1'b0);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0)
        fail($sformatf("chain %0d has no length in the reports", k));
      longest = length[k] > longest ? length[k] : longest;
      lfsr[k] = 32'h1 + k * 32'h9E37_79B9;
    end
    if (errors > 0) begin
      $display("CHECK FAIL shift: chain reports unusable");
      $finish;
    end
    cycles = longest + WINDOW;

    // Sample, then drive the next bit, at every falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int   delay = cycle - length[k];
        automatic logic seen  = scan_out[k];
        if (delay == -1 && !$isunknown(seen))
          fail($sformatf("chain %0d shows %b after %0d shifts, so it is shorter than %0d", k, seen,
                         cycle, length[k]));
        if (delay >= 0 && delay < WINDOW) begin
          checked++;
          if (seen !== (sent[k][delay] ^ length[k][0]))
            fail($sformatf("chain %0d bit %0d: %b at scan_out, %b expected after %0d stages", k,
                           delay, seen, sent[k][delay] ^ length[k][0], length[k]));
        end
        sent[k].push_back(lfsr[k][0]);
        scan_in[k] = lfsr[k][0];
        lfsr[k]    = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      end
    end

    if (errors == 0 && checked == CHAINS * WINDOW)
      $display("CHECK PASS shift: %0d chains, longest %0d, %0d bits each", CHAINS, longest, WINDOW);
    else
      $display("CHECK FAIL shift: %0d errors, %0d of %0d bits checked", errors, checked,
               CHAINS * WINDOW);
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * 4000);
    $display("CHECK FAIL shift: watchdog");
    $finish;
  end

endmodule

module ssr_tile_shift_tb;

  ssr_shift_tb #(.TILE_ONLY (1'b1)) bench ();

endmodule
