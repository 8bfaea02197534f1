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

  ssr_host            host (.*);
  ssr_top             dut (.*);
  ssr_top_flops       flops ();
  ssr_top_flop_groups groups ();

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
  // Storage cell groups
  // ==========================================================================

  // The generated groups module calls tally() for every storage cell in
  // netlist order, with the instance name, which keeps the RTL path of the
  // register. Each cell is classified on the first sample only.
  localparam int GROUPS    = 4;
  localparam int CONTROL   = 0;
  localparam int FLAGS     = 1;
  localparam int DATA      = 2;
  localparam int INPUT     = 3;
  localparam int UNGROUPED = GROUPS;

  string group_name [GROUPS] = '{"control", "valid, TUSER and TLAST pipeline",
                                 "return and normalizer data", "input and spine"};

  int    cell_group [$];
  int    group_size [GROUPS+1];
  int    group_unknown [GROUPS+1];
  int    position;
  string ungrouped_label;

  function automatic bit starts(string label, string prefix);
    return label.len() >= prefix.len() && label.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic int group_of(string label);
    if (starts(label, "u_return_merge.") || starts(label, "u_normalizer.")
        || starts(label, "u_pixel_output.m_axis_pix_tdata["))
      return DATA;
    if (starts(label, "u_flush.valid_line_q[") || starts(label, "u_flush.first_line_q[")
        || starts(label, "u_flush.last_line_q[") || starts(label, "u_pixel_output.m_axis_pix_tvalid")
        || starts(label, "u_pixel_output.m_axis_pix_tuser") || starts(label, "u_pixel_output.m_axis_pix_tlast"))
      return FLAGS;
    if (starts(label, "u_control.") || starts(label, "u_core_reset_sync.")
        || starts(label, "u_cfg_reset_sync.") || starts(label, "u_flush.cmd_valid")
        || starts(label, "u_flush.cmd_pixel[") || starts(label, "u_flush.launch_count_q[")
        || starts(label, "u_flush.tile_count["))
      return CONTROL;
    if (starts(label, "u_input.") || starts(label, "u_spine."))
      return INPUT;

    // Spare flip-flops load their tied 0 on the free-running clocks, as the
    // control registers load theirs.
    if (starts(label, "spare_"))
      return CONTROL;
    return UNGROUPED;
  endfunction

  function automatic void tally(string label, bit unknown);
    if (position == cell_group.size()) begin
      cell_group.push_back(group_of(label));
      group_size[cell_group[position]]++;
      if (cell_group[position] == UNGROUPED && ungrouped_label == "")
        ungrouped_label = label;
    end
    if (unknown)
      group_unknown[cell_group[position]]++;
    position++;
  endfunction

  function automatic void sample_groups();
    position = 0;
    foreach (group_unknown[g])
      group_unknown[g] = 0;
    groups.sample();
  endfunction

  function automatic void check_groups();
    string sizes = "";
    sample_groups();
    if (position != flops.FLOPS)
      host.fail($sformatf("groups: %0d cells tallied, the netlist holds %0d", position, flops.FLOPS));
    if (group_size[UNGROUPED] != 0)
      host.fail($sformatf("groups: %0d cells in no group, first %s", group_size[UNGROUPED], ungrouped_label));
    for (int g = 0; g < GROUPS; g++) begin
      if (group_size[g] == 0)
        host.fail($sformatf("groups: group '%s' is empty", group_name[g]));
      sizes = {sizes, $sformatf("%s%s %0d", g == 0 ? "" : ", ", group_name[g], group_size[g])};
    end
    $display("note groups: %s", sizes);
  endfunction

  // ==========================================================================
  // Output ports
  // ==========================================================================

  localparam int PORTS      = 15;
  localparam int TDATA      = 2;
  localparam int SCAN_TILES = 13;
  localparam int SCAN_TOP   = 14;

  string port_name [PORTS] = '{"s_axis_surfel_tready", "m_axis_pix_tvalid", "m_axis_pix_tdata",
                               "m_axis_pix_tuser", "m_axis_pix_tlast", "s_axil_awready",
                               "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                               "s_axil_rvalid", "s_axil_rdata", "s_axil_rresp",
                               "scan_out[31:0]", "scan_out[35:32]"};

  function automatic logic [PORTS-1:0] ports_unknown();
    logic [PORTS-1:0] unknown;
    unknown[0]  = $isunknown(s_axis_surfel_tready);
    unknown[1]  = $isunknown(m_axis_pix_tvalid);
    unknown[2]  = $isunknown(m_axis_pix_tdata);
    unknown[3]  = $isunknown(m_axis_pix_tuser);
    unknown[4]  = $isunknown(m_axis_pix_tlast);
    unknown[5]  = $isunknown(s_axil_awready);
    unknown[6]  = $isunknown(s_axil_wready);
    unknown[7]  = $isunknown(s_axil_bvalid);
    unknown[8]  = $isunknown(s_axil_bresp);
    unknown[9]  = $isunknown(s_axil_arready);
    unknown[10] = $isunknown(s_axil_rvalid);
    unknown[11] = $isunknown(s_axil_rdata);
    unknown[12] = $isunknown(s_axil_rresp);
    unknown[13] = $isunknown(scan_out[31:0]);
    unknown[14] = $isunknown(scan_out[35:32]);
    return unknown;
  endfunction

  // ==========================================================================
  // Rail loss samples
  // ==========================================================================

  // TDATA is known from edge 13 in simulation, where the clamps engage at
  // edge 4. The specification allows them until edge 6, so the limit is 15.
  localparam int LOSS_PIXELS = 20;
  localparam int LOSS_WATCH  = 40;
  localparam int LOSS_LIMIT  = 15;
  localparam int LATE_DEAD   = 6;

  // Edge 0 is the falling clk_core edge at which rail_pgood falls, and the
  // sample at edge n shows the state after the n-th rising edge.
  int group_cycles [GROUPS];
  int group_first  [GROUPS];
  int group_last   [GROUPS];
  int group_peak   [GROUPS];
  int port_cycles  [PORTS];
  int port_first   [PORTS];
  int port_last    [PORTS];

  task automatic sample_loss(string run, int edge_index);
    logic [PORTS-1:0] unknown;

    sample_groups();
    unknown = ports_unknown();

    for (int g = 0; g < GROUPS; g++) begin
      if (group_unknown[g] > 0) begin
        if (group_cycles[g] == 0)
          group_first[g] = edge_index;
        group_last[g] = edge_index;
        group_cycles[g]++;
        if (group_unknown[g] > group_peak[g])
          group_peak[g] = group_unknown[g];
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (unknown[p]) begin
        if (port_cycles[p] == 0)
          port_first[p] = edge_index;
        port_last[p] = edge_index;
        port_cycles[p]++;
      end
    end

    if (unknown[TDATA] && m_axis_pix_tvalid !== 1'b0)
      host.fail($sformatf("%s: TDATA unknown at edge %0d with TVALID %b", run, edge_index,
                          m_axis_pix_tvalid));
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

  // Rail lost mid-flush with ISO at 0, tiles dead at edge dead_after. Outside
  // a strict run the return and normalizer data may go unknown, and so may
  // scan_out, because it passes the open clamps and the top chains can end on
  // data cells. It is read only in test mode.
  task automatic rail_loss(string run, int dead_after, bit strict);
    logic [255:0] flat;
    int first_edge;

    ssr_tile_rail::off = 1'b0;
    host.rest(1'b1);
    host.reset_both();
    $asserton(0, dut);
    host.wait_ready(100);
    check_groups();

    // Flush under way
    flat = host.surfel(128, 128, 20, 0, 20, 3000, 0, 0, 200, 40, -20, 90, 180, 90, 30);
    host.send(host.FIRST | host.LAST, flat);
    host.cycles(24);
    host.send(host.PASS2 | host.LAST, flat);
    host.wait_pixels(LOSS_PIXELS, 200);
    $display("note %s: rail_pgood falls after %0d pixels, tiles dead at edge %0d", run,
             host.pixels, dead_after);

    // rail_pgood reaches only its synchronizer, so the sample at edge 0 still
    // shows the state before the fall.
    first_edge = dead_after < 0 ? dead_after : 0;
    for (int edge_index = first_edge; edge_index <= LOSS_WATCH; edge_index++) begin
      if (edge_index == 0)
        host.rail(1'b0);
      else
        host.cycles(1);
      sample_loss(run, edge_index);
      if (edge_index == dead_after)
        ssr_tile_rail::off = 1'b1;
    end

    // Groups
    for (int g = 0; g < GROUPS; g++) begin
      if (group_cycles[g] == 0) begin
        $display("note %s: %s known throughout, %0d cells", run, group_name[g], group_size[g]);
      end else begin
        $display("note %s: %s up to %0d of %0d cells unknown, at %0d edges from %0d to %0d", run,
                 group_name[g], group_peak[g], group_size[g], group_cycles[g], group_first[g],
                 group_last[g]);
        if (strict || g != DATA)
          host.fail($sformatf("%s: %s unknown", run, group_name[g]));
      end
    end

    // Ports
    if (port_cycles.sum() == 0)
      $display("note %s: every output port known throughout", run);
    for (int p = 0; p < PORTS; p++) begin
      if (port_cycles[p] != 0) begin
        $display("note %s: port %s unknown at %0d edges from %0d to %0d", run, port_name[p],
                 port_cycles[p], port_first[p], port_last[p]);
        if (strict || !(p inside {TDATA, SCAN_TILES, SCAN_TOP}))
          host.fail($sformatf("%s: port %s unknown", run, port_name[p]));
        else if (port_last[p] >= LOSS_LIMIT)
          host.fail($sformatf("%s: port %s known from edge %0d, limit %0d", run, port_name[p],
                              port_last[p] + 1, LOSS_LIMIT));
      end
    end

    if (!strict) begin
      $display("FIGURE loss_unknown_cycles %0d", port_cycles[TDATA]);
      $display("FIGURE loss_known_edge %0d", port_cycles[TDATA] == 0 ? first_edge : port_last[TDATA] + 1);
    end

    host.expect_read(host.STATUS, 32'h0000_000F, 32'h0000_000C);
    check_known({run, ", rail lost"});
  endtask

  initial begin
    string run;
    int    dead_after;

    // Tile assertions wait for the port resets, as the tiles start unknown
    $assertoff(0, dut);
    host.idle_unknown = 1'b0;
    host.unknown();
    host.cycles(4);

    if (!$value$plusargs("run=%s", run))
      run = "";
    case (run)
      "boot":       boot();
      "traffic":    traffic();
      "loss_late":  begin
                      if (!$value$plusargs("dead_after=%d", dead_after))
                        dead_after = LATE_DEAD;
                      rail_loss(run, dead_after, 1'b1);
                    end
      "loss_early": begin
                      if (!$value$plusargs("dead_after=%d", dead_after))
                        dead_after = 0;
                      rail_loss(run, dead_after, 1'b0);
                    end
      default:      host.fail($sformatf("unknown run '%s', give +run=boot, traffic, loss_late or loss_early", run));
    endcase

    if (host.errors == 0)
      $display("CHECK PASS iso %s", run);
    else
      $display("CHECK FAIL iso %s: %0d errors", run, host.errors);
    $finish;
  end

endmodule
