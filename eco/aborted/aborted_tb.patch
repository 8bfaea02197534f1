--- a/tb/ssr_tb.sv
+++ b/tb/ssr_tb.sv
@@ -281,6 +281,7 @@
   event_t      events [$];
 
   idle_model   idle_state;
+  aborted_model aborted_state;
 
   longint      tiles_done;
   longint      tlast_cycles [$];
@@ -328,6 +329,7 @@
     count_reset_edge = a;
     tlast_cycles.delete();
     idle_state.core_reset(a);
+    aborted_state.core_reset(a);
     abort_at(a + 3);
   endfunction
 
@@ -339,6 +341,7 @@
       rail_lost  = 1;
       lost_since = a;
       idle_state.rail_loss(a);
+      aborted_state.rail_loss(a);
       abort_at(a + 8);
     end
   endfunction
@@ -355,6 +358,7 @@
           if (events[i].value == 1 && !iso_core) begin
             iso_core = 1;
             idle_state.iso_set(events[i].edge_at);
+            aborted_state.iso_set(events[i].edge_at);
             abort_at(events[i].edge_at + 5);
           end else if (events[i].value == 0 && iso_core) begin
             iso_core     = 0;
@@ -609,6 +613,7 @@
 
     if (xfer)
       idle_state.beat(cyc, user);
+    aborted_state.update(cyc);
 
     if (cyc >= out_check_from)
       check_pixels();
@@ -673,6 +678,7 @@
   longint      r_hi;
   bit          r_count;
   longint      r_idle_at;
+  longint      r_aborted_at;
   longint      last_ar;
   bit          ar_early;
   int          aw_latency;
@@ -706,6 +712,7 @@
     r_mask        = '1;
     r_count       = 0;
     r_idle_at     = -1;
+    r_aborted_at  = -1;
     if (!mapped(addr))
       return;
     case (addr[3:2])
@@ -713,10 +720,11 @@
       2'd1: r_data_expect = 32'(band_reg);
       2'd2: begin
         r_data_expect = {28'd0, mode != SCHED, rail_lost, mode == SCHED, pgood_level};
-        r_mask        = 32'hFFFF_FFEF;
+        r_mask        = 32'hFFFF_FFCF;
         r_idle_at     = e - 1;
+        r_aborted_at  = e - 1;
         if (e - status_change < 16 || core_in_reset || (mode == WAIT && armed && e >= rise_lo - 8))
-          r_mask = 32'hFFFF_FFE0;
+          r_mask = 32'hFFFF_FFC0;
       end
       2'd3: begin
         r_count = 1;
@@ -748,6 +756,23 @@
                          at, flush_queue[i].k, flush_queue[i].f));
   endfunction
 
+  // STATUS.ABORTED as it stood after edge at
+  function automatic void check_aborted_read(logic [31:0] data, longint at);
+    int expected;
+    expected = aborted_state.value(at);
+    if (expected >= 0 && data[5] !== expected[0])
+      fail($sformatf("STATUS.ABORTED %b, expected %0d after edge %0d (STATUS %h)", data[5], expected, at, data));
+  endfunction
+
+  // A STATUS value with ABORTED from the model, for a read that samples edge at
+  function automatic logic [31:0] with_aborted(logic [31:0] value, longint at);
+    int expected;
+    expected = aborted_state.value(at);
+    if (expected >= 0)
+      value[5] = expected[0];
+    return value;
+  endfunction
+
   // A write landing at edge e
   function automatic void land_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, longint e);
     event_t ev;
@@ -770,12 +795,15 @@
         if (strb[1:0] != 0)
           band_change(e, e, band_reg);
       end
-      2'd2:
+      2'd2: begin
         if (strb[0] && data[2]) begin
           ev.what  = EV_LOST_CLR;
           ev.value = 1;
           events.push_back(ev);
         end
+        if (strb[0] && data[5])
+          aborted_state.clear(e);
+      end
       default: ;
     endcase
   endfunction
@@ -910,6 +938,8 @@
                        r_data_expect, r_mask));
       if (r_idle_at >= 0)
         check_idle_read(s_axil_rdata, r_idle_at);
+      if (r_aborted_at >= 0)
+        check_aborted_read(s_axil_rdata, r_aborted_at);
     end
 
     // Handshakes at edge e
@@ -1065,9 +1095,11 @@
     aw_latency      = -1;
     ar_latency      = -1;
     r_idle_at       = -1;
+    r_aborted_at    = -1;
     last_ar         = -1;
     ar_early        = 0;
     idle_state      = new();
+    aborted_state   = new(idle_state);
     sampling        = 0;
     sampler_busy    = 0;
     cfg_seen_low    = 0;
@@ -1334,15 +1366,18 @@
   endtask
 
   task automatic expect_status(logic [31:0] value);
-    logic [31:0] seen;
-    reg_read(8'h08, seen);
-    if (seen !== value)
-      fail($sformatf("STATUS %h, expected %h", seen, value));
+    axi_res_t res;
+    wait_op(post(OP_READ, 8'h00, 0, 0, 8'h08), res);
+    value = with_aborted(value, res.ar_edge - 1);
+    if (res.rdata !== value)
+      fail($sformatf("STATUS %h, expected %h", res.rdata, value));
   endtask
 
   task automatic expect_reg(logic [7:0] addr, logic [31:0] value, logic [1:0] resp = 2'b00);
     axi_res_t res;
     wait_op(post(OP_READ, 8'h00, 0, 0, addr, 0, 0, $urandom_range(2, 0)), res);
+    if (addr == 8'h08)
+      value = with_aborted(value, res.ar_edge - 1);
     if (!res.dropped && (res.rdata !== value || res.rresp !== resp))
       fail($sformatf("read of 0x%h: %h resp %b, expected %h resp %b", addr, res.rdata, res.rresp,
                      value, resp));
@@ -2321,7 +2356,7 @@
       reg_read(8'h08, seen);
       polls++;
     end while (seen[4] !== 1'b1 && polls < 60);
-    if (seen !== 32'h13 || flush_queue.size() != 0 || pixels_seen != pixels + 64)
+    if ((seen & ~32'h20) !== 32'h13 || flush_queue.size() != 0 || pixels_seen != pixels + 64)
       fail($sformatf("STATUS %h after %0d polls: %0d pixels left, %0d flushes in flight, expected 13, 64 and 0",
                      seen, polls, pixels_seen - pixels, flush_queue.size()));
     expect_reg(8'h0C, 32'(done + 1));
@@ -2346,12 +2381,354 @@
       reg_read(8'h08, seen);
       polls++;
     end while (seen[4] !== 1'b1 && polls < 60);
-    if (seen !== 32'h13 || flush_queue.size() != 0)
+    if ((seen & ~32'h20) !== 32'h13 || flush_queue.size() != 0)
       fail($sformatf("STATUS %h after %0d polls with %0d flushes in flight", seen, polls, flush_queue.size()));
     expect_reg(8'h0C, 32'(done + 2));
   endtask
 
   // ==========================================================================
+  // STATUS.ABORTED
+  // ==========================================================================
+
+  // A rail loss clears READY at the edge at which it sets RAIL_LOST. The
+  // READY cause is therefore a rail that stays off, so that READY stays 0
+  // after software clears RAIL_LOST.
+  localparam int CAUSE_ISO   = 0;
+  localparam int CAUSE_LOST  = 1;
+  localparam int CAUSE_READY = 2;
+
+  typedef enum int {R_ABORT, R_SET_CLEAR, R_CORE_RESET, R_CFG_RESET, R_CFG_CLEAR, R_CLEAR_BOTH} round_t;
+
+  int aborted_offsets [int];
+
+  function automatic string case_name(int cause, int where);
+    string causes [3] = '{"ISO", "RAIL_LOST", "READY"};
+    string places [3] = '{"pass 1", "pass 2", "flush"};
+    return {causes[cause], " in ", places[where]};
+  endfunction
+
+  // First clk_cfg edge from which the master drives an operation posted now
+  function automatic longint master_start();
+    return clk_cfg ? cyc + 1 : cyc;
+  endfunction
+
+  task automatic wait_master();
+    while (m_busy || axi_queue.size() > 0)
+      @(tick);
+  endtask
+
+  function automatic void expect_aborted(logic [31:0] data, longint at, bit value, string what);
+    if (data[5] !== value)
+      fail($sformatf("%s: STATUS %h after edge %0d, expected ABORTED %0d", what, data, at, value));
+  endfunction
+
+  // Screen tile of 16 surfels, left in pass 1, in pass 2 or in its flush
+  task automatic open_tile(int where);
+    surfel_t list [$];
+    random_list(list, 16);
+    list[15] = full_cover(range(1000, 30000));
+    send_tile(list);
+    case (where)
+      0: while (beat_queue.size() > 26) @(tick);
+      1: while (beat_queue.size() > 8) @(tick);
+      default: wait_pixels(pixels_seen + 20);
+    endcase
+  endtask
+
+  // The rail pin falls so that edge first_low is the first to sample it low.
+  // Returns the clamp edge.
+  task automatic drop_rail_at(longint first_low, output longint clamp_edge);
+    if (cyc > first_low)
+      fail($sformatf("rail drop planned for edge %0d at cycle %0d", first_low, cyc));
+    while (cyc < first_low)
+      @(tick);
+    drop_rail_next();
+    while (!rail_lost)
+      @(tick);
+    if (lost_since != first_low)
+      fail($sformatf("rail loss sampled at edge %0d, planned %0d", lost_since, first_low));
+    clamp_edge = lost_since + IDLE_RAIL_LOSS;
+  endtask
+
+  // Write 1 to ABORTED, with a STATUS read that samples the edge before the
+  // write lands (lag 0) or the edge after, at which the clear acts (lag 1)
+  task automatic clear_aborted(int lag);
+    axi_res_t res;
+    bit       was_set;
+    wait_master();
+    was_set = aborted_state.value(cyc - 1) == 1;
+    wait_op(post(OP_BOTH, 8'h08, 32'h20, 4'hF, 8'h08, 0, 0, 0, lag), res);
+    if (res.ar_edge != res.aw_edge + 2 * lag)
+      fail($sformatf("STATUS read at edge %0d, clear lands at %0d", res.ar_edge, res.aw_edge));
+    expect_aborted(res.rdata, res.ar_edge - 1, (lag == 0) && was_set, "clear");
+  endtask
+
+  // Abort of the open screen tile by cause. The STATUS read samples the
+  // clamp edge plus offset, -2 or 0 for ISO and -1 or 0 for a rail loss,
+  // since an ISO write lands at a clk_cfg edge.
+  task automatic abort_tile(int cause, int where, int offset);
+    axi_res_t res;
+    longint   at;
+    longint   clamp_edge;
+    int       id;
+
+    wait_master();
+    if (cause == CAUSE_ISO) begin
+      wait_op(post(OP_BOTH, 8'h00, 32'h1, 4'hF, 8'h08, 0, 0, 0, offset == 0), res);
+      clamp_edge = res.aw_edge + IDLE_ISO_WRITE;
+      at         = res.ar_edge - 1;
+    end else begin
+      at = master_start() + 1 + 2 * ar_latency;
+      id = post(OP_READ, 8'h00, 0, 0, 8'h08);
+      drop_rail_at(at - offset - IDLE_RAIL_LOSS, clamp_edge);
+      wait_op(id, res);
+      if (cause == CAUSE_LOST)
+        set_rail(1);
+    end
+
+    if (at - clamp_edge != offset)
+      fail($sformatf("%s: STATUS read after edge %0d, clamp edge %0d", case_name(cause, where), at, clamp_edge));
+    aborted_offsets[int'(at - clamp_edge)] = 1;
+    if (aborted_state.value(clamp_edge) != 1 || aborted_state.last_set(clamp_edge) != clamp_edge)
+      fail($sformatf("%s: the model sets no ABORTED at the clamp edge %0d", case_name(cause, where), clamp_edge));
+    expect_aborted(res.rdata, at, offset >= 0, case_name(cause, where));
+    if (cause == CAUSE_ISO && offset >= 0 && res.rdata[3] !== 1'b1)
+      fail($sformatf("%s: STATUS %h after edge %0d, expected CLAMPED with ABORTED", case_name(cause, where),
+                     res.rdata, at));
+  endtask
+
+  // A rail loss in the open screen tile whose clamp edge is the edge at which
+  // a clear acts, which leaves ABORTED set
+  task automatic set_with_clear();
+    axi_res_t res;
+    longint   land;
+    longint   clamp_edge;
+    int       id;
+    wait_master();
+    land = master_start() + 2 + 2 * aw_latency;
+    id   = post(OP_BOTH, 8'h08, 32'h20, 4'hF, 8'h08, 0, 0, 0, 1);
+    drop_rail_at(land + ABORTED_CLEAR - IDLE_RAIL_LOSS, clamp_edge);
+    wait_op(id, res);
+    if (res.aw_edge != land || clamp_edge != land + ABORTED_CLEAR)
+      fail($sformatf("clear landed at edge %0d, planned %0d, clamp edge %0d", res.aw_edge, land, clamp_edge));
+    expect_aborted(res.rdata, res.ar_edge - 1, 1, "set and clear at one edge");
+    set_rail(1);
+  endtask
+
+  // Clamps open again after an abort
+  task automatic release_clamps(int cause);
+    cycles(30);
+    clear_binner();
+    case (cause)
+      CAUSE_ISO:
+        reg_write(8'h00, 32'h0);
+      CAUSE_LOST: begin
+        cycles(20);
+        reg_write(8'h08, 32'h4);
+      end
+      default: begin
+        cycles(60);
+        reg_write(8'h08, 32'h4);
+        cycles(20);
+        expect_status(32'h18);
+        set_rail(1);
+      end
+    endcase
+  endtask
+
+  // core_rst_n alone in the open screen tile, the STATUS read sampling the
+  // last edge before the core logic is in reset (offset 1) or the first in it
+  // (offset 2)
+  task automatic core_reset_case(int offset);
+    axi_res_t res;
+    longint   at;
+    bit       was_set;
+    int       id;
+    was_set = aborted_state.value(cyc - 1) == 1;
+    wait_master();
+    at = master_start() + 1 + 2 * ar_latency;
+    id = post(OP_READ, 8'h00, 0, 0, 8'h08);
+    while (cyc < at - offset)
+      @(tick);
+    pulse_core_next(4.0 * period_ns);
+    wait_op(id, res);
+    while (!core_in_reset)
+      @(tick);
+    if (core_low_edge != at - offset)
+      fail($sformatf("core_rst_n sampled low at edge %0d, planned %0d", core_low_edge, at - offset));
+    expect_aborted(res.rdata, at, was_set && offset < ABORTED_CORE_RESET, "core_rst_n");
+    cycles(2);
+    clear_binner();
+    while (core_in_reset)
+      @(tick);
+    read_from(core_since + 3, res);
+    expect_aborted(res.rdata, res.ar_edge - 1, 0, "first read after core_rst_n");
+  endtask
+
+  // cfg_rst_n alone in the open screen tile leaves ABORTED as it is
+  task automatic cfg_reset_case();
+    axi_res_t res;
+    pulse_cfg(8.0 * period_ns);
+    read_after_cfg_reset(res);
+    expect_aborted(res.rdata, res.ar_edge - 1, 1, "first read after cfg_rst_n");
+  endtask
+
+  // A clear that transfers at the first clk_cfg edge that samples cfg_rst_n
+  // low is still taken
+  task automatic cfg_reset_clear_case();
+    axi_res_t res;
+    longint   land;
+    int       id;
+    wait_master();
+    land = master_start() + 2 + 2 * aw_latency;
+    id   = post(OP_WRITE, 8'h08, 32'h20, 4'hF, 8'h00);
+    while (cyc < land - 1)
+      @(tick);
+    pulse_cfg(8.0 * period_ns);
+    wait_op(id, res);
+    if (res.aw_edge != land || cfg_low_edge != land)
+      fail($sformatf("clear at edge %0d and cfg_rst_n sampled at %0d, both planned at %0d", res.aw_edge,
+                     cfg_low_edge, land));
+    read_after_cfg_reset(res);
+    expect_aborted(res.rdata, res.ar_edge - 1, 0, "first read after a clear and cfg_rst_n");
+  endtask
+
+  // One write clears RAIL_LOST and ABORTED at the same edge
+  task automatic clear_both();
+    axi_res_t res;
+    drop_rail_next();
+    while (!rail_lost)
+      @(tick);
+    cycles(30);
+    clear_binner();
+    set_rail(1);
+    cycles(20);
+    wait_op(post(OP_BOTH, 8'h08, 32'h24, 4'hF, 8'h08, 0, 0, 0, 1), res);
+    if (aborted_state.value(res.aw_edge) != 1)
+      fail("the rail loss in pass 2 set no ABORTED in the model");
+    if (res.rdata[2] !== 1'b0 || res.rdata[5] !== 1'b0)
+      fail($sformatf("STATUS %h after edge %0d, one edge after a clear of RAIL_LOST and ABORTED",
+                     res.rdata, res.ar_edge - 1));
+  endtask
+
+  // Registers other than STATUS, and writes that leave ABORTED set
+  task automatic other_registers();
+    expect_reg(8'h00, 32'h0);
+    expect_reg(8'h04, 32'(band_reg));
+    expect_reg(8'h0C, 32'(tlast_cycles.size()));
+    expect_reg(8'h18, 32'h0, 2'b10);
+    expect_reg(8'h28, 32'h0, 2'b10);
+    reg_write(8'h08, 32'h20, 4'hE);
+    reg_write(8'h08, 32'hFFFF_FFDF);
+    expect_status(32'h13);
+  endtask
+
+  // ISO landing at the edge before IDLE rises sets ABORTED, and at the edge
+  // of the rise it does not. Returns the clamp edge minus the rise edge.
+  task automatic iso_at_rise(int delay, output int offset);
+    axi_res_t res;
+    longint   rise;
+    longint   land;
+    send_empty(delay, 400);
+    wait_sent();
+    rise = tag_cycle[400] + 2 * SPINE_STAGES + 81;
+    land = (rise % 2 == 1) ? rise : rise - 1;
+    wait_master();
+    while (master_start() + 2 + 2 * aw_latency < land)
+      @(tick);
+    wait_op(post(OP_BOTH, 8'h00, 32'h1, 4'hF, 8'h08, 0, 0, 0, 1), res);
+    if (res.aw_edge != land)
+      fail($sformatf("ISO landed at edge %0d, planned %0d", res.aw_edge, land));
+    offset = int'(res.aw_edge + IDLE_ISO_WRITE - rise);
+    expect_aborted(res.rdata, res.ar_edge - 1, offset <= 0, $sformatf("ISO %0d edges from the IDLE rise", offset));
+    cycles(20);
+    reg_write(8'h00, 32'h0);
+    wait_ready();
+    wait_idle();
+  endtask
+
+  task automatic test_aborted();
+    surfel_t  list [$];
+    int       rise_offset;
+    bit       rise_offsets [int];
+
+    // After boot, and ISO while IDLE is 1
+    expect_status(32'h13);
+    random_list(list, 5);
+    send_tile(list);
+    wait_idle();
+    reg_write(8'h00, 32'h1);
+    cycles(20);
+    expect_status(32'h19);
+    reg_write(8'h00, 32'h0);
+    wait_ready();
+
+    // ISO at the rise of IDLE, at both clk_cfg phases
+    for (int delay = 0; delay < 4; delay++) begin
+      if (aborted_state.value(cyc - 1) != 0)
+        clear_aborted(1);
+      iso_at_rise(delay, rise_offset);
+      rise_offsets[rise_offset] = 1;
+    end
+    if (!rise_offsets.exists(0) || !rise_offsets.exists(1))
+      fail("ISO did not land at both edges around the IDLE rise");
+
+    // Rounds 0 to 17 abort by each cause in pass 1, in pass 2 and in a flush,
+    // with the read on either side of the clamp edge. The later rounds take
+    // ABORTED as the round before left it (keep) or clear it first. Every
+    // case is called from one place to keep the compiled bench small.
+    for (int round = 0; round < 29; round++) begin
+      round_t kind;
+      int     cause;
+      int     where;
+      int     offset;
+      bit     keep;
+      kind   = R_ABORT;
+      cause  = (round / 6) % 3;
+      where  = (round / 2) % 3;
+      offset = (round % 2) ? 0 : ((cause == CAUSE_ISO) ? -2 : -1);
+      keep   = round inside {19, 21, 23, 26, 27};
+      case (round)
+        18, 19:     kind = R_SET_CLEAR;
+        21, 23, 24: kind = R_CORE_RESET;
+        26:         kind = R_CFG_RESET;
+        27:         kind = R_CFG_CLEAR;
+        28:         kind = R_CLEAR_BOTH;
+        default: ;
+      endcase
+      if (kind != R_ABORT)
+        where = (kind == R_CFG_RESET) ? 0 : 1;
+
+      if (!keep && aborted_state.value(cyc - 1) != 0)
+        clear_aborted(round % 2);
+      if (keep && aborted_state.value(cyc - 1) != 1)
+        fail($sformatf("round %0d needs ABORTED set by the round before", round));
+      open_tile(where);
+      case (kind)
+        R_ABORT:      abort_tile(cause, where, offset);
+        R_SET_CLEAR:  set_with_clear();
+        R_CORE_RESET: core_reset_case((round == 21) ? 1 : 2);
+        R_CFG_RESET:  cfg_reset_case();
+        R_CFG_CLEAR:  cfg_reset_clear_case();
+        default:      clear_both();
+      endcase
+      if (kind == R_ABORT || kind == R_SET_CLEAR)
+        release_clamps((kind == R_ABORT) ? cause : CAUSE_LOST);
+
+      // ABORTED stays through the release and a screen tile that completes
+      wait_ready();
+      random_list(list, 4);
+      send_tile(list);
+      wait_idle();
+      expect_status(32'h13);
+      if (round == 19)
+        other_registers();
+    end
+    if (!aborted_offsets.exists(-2) || !aborted_offsets.exists(-1) || !aborted_offsets.exists(0))
+      fail("STATUS reads missed an edge around the clamp edge");
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2381,6 +2758,7 @@
       "boundary":  test_boundary();
       "idle":      test_idle();
       "idle_power": test_idle_power();
+      "aborted":   test_aborted();
       default:     fail({"unknown test ", test_name});
     endcase
     wait_idle();
