--- a/tb/ssr_tb.sv
+++ b/tb/ssr_tb.sv
@@ -229,6 +229,7 @@
   typedef enum int {K_CORE, K_PGOOD, K_ISO, K_LOST, K_ISO_RESET} kind_t;
 
   typedef struct {
+    longint       n;
     longint       f;
     int           k;
     int           ncand;
@@ -279,6 +280,8 @@
   flush_t      flush_queue [$];
   event_t      events [$];
 
+  idle_model   idle_state;
+
   longint      tiles_done;
   longint      tlast_cycles [$];
   longint      count_reset_edge;
@@ -324,6 +327,7 @@
     status_change    = a;
     count_reset_edge = a;
     tlast_cycles.delete();
+    idle_state.core_reset(a);
     abort_at(a + 3);
   endfunction
 
@@ -334,6 +338,7 @@
     if (!iso_core && !core_in_reset) begin
       rail_lost  = 1;
       lost_since = a;
+      idle_state.rail_loss(a);
       abort_at(a + 8);
     end
   endfunction
@@ -349,6 +354,7 @@
           status_change = events[i].edge_at;
           if (events[i].value == 1 && !iso_core) begin
             iso_core = 1;
+            idle_state.iso_set(events[i].edge_at);
             abort_at(events[i].edge_at + 5);
           end else if (events[i].value == 0 && iso_core) begin
             iso_core     = 0;
@@ -462,6 +468,7 @@
     end
 
     if (is_flush(user)) begin
+      fl.n           = cyc;
       fl.f           = cyc + flush_start(user);
       fl.k           = 0;
       fl.ncand       = ncand;
@@ -576,6 +583,7 @@
           else
             check_rise();
           set_mode(SCHED);
+          idle_state.clamps_open(cyc);
           next_ok = cyc;
         end else if (armed && cyc > rise_hi) begin
           fail($sformatf("TREADY did not rise within %0d cycles of %s", rise_hi - rise_base,
@@ -599,6 +607,9 @@
       end
     end
 
+    if (xfer)
+      idle_state.beat(cyc, user);
+
     if (cyc >= out_check_from)
       check_pixels();
   endfunction
@@ -616,6 +627,7 @@
     int          w_lag;
     int          b_lag;
     int          r_lag;
+    int          ar_lag;
     int          id;
   } axi_op_t;
 
@@ -660,6 +672,9 @@
   longint      r_lo;
   longint      r_hi;
   bit          r_count;
+  longint      r_idle_at;
+  longint      last_ar;
+  bit          ar_early;
   int          aw_latency;
   int          ar_latency;
 
@@ -690,6 +705,7 @@
     r_data_expect = '0;
     r_mask        = '1;
     r_count       = 0;
+    r_idle_at     = -1;
     if (!mapped(addr))
       return;
     case (addr[3:2])
@@ -697,8 +713,10 @@
       2'd1: r_data_expect = 32'(band_reg);
       2'd2: begin
         r_data_expect = {28'd0, mode != SCHED, rail_lost, mode == SCHED, pgood_level};
+        r_mask        = 32'hFFFF_FFEF;
+        r_idle_at     = e - 1;
         if (e - status_change < 16 || core_in_reset || (mode == WAIT && armed && e >= rise_lo - 8))
-          r_mask = 32'hFFFF_FFF0;
+          r_mask = 32'hFFFF_FFE0;
       end
       2'd3: begin
         r_count = 1;
@@ -715,6 +733,21 @@
     endcase
   endfunction
 
+  // STATUS.IDLE as it stood after edge at
+  function automatic void check_idle_read(logic [31:0] data, longint at);
+    int expected;
+    expected = idle_state.value(at);
+    if (expected >= 0 && data[4] !== expected[0])
+      fail($sformatf("STATUS.IDLE %b, expected %0d after edge %0d (STATUS %h)", data[4], expected, at, data));
+    if (data[3] === 1'b1 && data[4] !== 1'b1)
+      fail($sformatf("STATUS %h after edge %0d: CLAMPED without IDLE", data, at));
+    if (data[4] === 1'b1 && data[3] === 1'b0)
+      foreach (flush_queue[i])
+        if (!flush_queue[i].abortable && flush_queue[i].n < at)
+          fail($sformatf("STATUS.IDLE 1 after edge %0d, but pixel %0d of the flush started at edge %0d has not left",
+                         at, flush_queue[i].k, flush_queue[i].f));
+  endfunction
+
   // A write landing at edge e
   function automatic void land_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, longint e);
     event_t ev;
@@ -800,6 +833,11 @@
       b_stray = (s_axil_bvalid === 1'b1);
       r_stray = (s_axil_rvalid === 1'b1);
       drop_master();
+      if (ar_early && cfg_rst_n === 1'b1 && s >= cfg_high_edge && axi_queue.size() > 0
+          && axi_queue[0].kind == OP_READ) begin
+        s_axil_arvalid = 1;
+        s_axil_araddr  = axi_queue[0].raddr;
+      end
       if (zero_window && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
         fail($sformatf("AXI4-Lite outputs during cfg reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
@@ -827,7 +865,7 @@
     // Drive
     s_axil_awvalid = m_busy && !m_aw_done;
     s_axil_wvalid  = m_busy && !m_aw_done && m_age >= m_op.w_lag;
-    s_axil_arvalid = m_busy && !m_ar_done;
+    s_axil_arvalid = m_busy && !m_ar_done && m_age >= m_op.ar_lag;
     s_axil_bready  = 0;
     s_axil_rready  = 0;
     if (m_busy) begin
@@ -870,6 +908,8 @@
       end else if ((s_axil_rdata & r_mask) !== (r_data_expect & r_mask))
         fail($sformatf("read of 0x%h: %h, expected %h (mask %h)", m_op.raddr, s_axil_rdata,
                        r_data_expect, r_mask));
+      if (r_idle_at >= 0)
+        check_idle_read(s_axil_rdata, r_idle_at);
     end
 
     // Handshakes at edge e
@@ -891,12 +931,15 @@
     end
     if (ar_hs) begin
       int latency;
-      latency = m_age;
-      if (ar_latency < 0)
+      latency = m_age - m_op.ar_lag;
+      if (ar_early)
+        ar_early = 0;
+      else if (ar_latency < 0)
         ar_latency = latency;
       else if (latency != ar_latency)
         fail($sformatf("read address accepted after %0d cycles, earlier %0d", latency, ar_latency));
       expect_read(m_op.raddr, e);
+      last_ar       = e;
       r_expect      = 1;
       m_ar_done     = 1;
       m_res.ar_edge = e;
@@ -928,17 +971,19 @@
   endfunction
 
   function automatic int post(int kind, logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
-                              logic [7:0] raddr, int w_lag = 0, int b_lag = 0, int r_lag = 0);
+                              logic [7:0] raddr, int w_lag = 0, int b_lag = 0, int r_lag = 0,
+                              int ar_lag = 0);
     axi_op_t op;
-    op.kind  = kind;
-    op.addr  = addr;
-    op.data  = data;
-    op.strb  = strb;
-    op.raddr = raddr;
-    op.w_lag = w_lag;
-    op.b_lag = b_lag;
-    op.r_lag = r_lag;
-    op.id    = ++next_id;
+    op.kind   = kind;
+    op.addr   = addr;
+    op.data   = data;
+    op.strb   = strb;
+    op.raddr  = raddr;
+    op.w_lag  = w_lag;
+    op.b_lag  = b_lag;
+    op.r_lag  = r_lag;
+    op.ar_lag = ar_lag;
+    op.id     = ++next_id;
     axi_queue.push_back(op);
     return op.id;
   endfunction
@@ -1019,6 +1064,12 @@
     r_expect        = 0;
     aw_latency      = -1;
     ar_latency      = -1;
+    r_idle_at       = -1;
+    last_ar         = -1;
+    ar_early        = 0;
+    idle_state      = new();
+    sampling        = 0;
+    sampler_busy    = 0;
     cfg_seen_low    = 0;
     b_stray         = 0;
     r_stray         = 0;
@@ -1298,6 +1349,169 @@
   endtask
 
   // ==========================================================================
+  // STATUS sampling
+  // ==========================================================================
+
+  typedef struct {
+    longint at;
+    bit     idle;
+    bit     clamped;
+  } sample_t;
+
+  sample_t samples [$];
+  bit      sampling;
+  bit      sampler_busy;
+  bit      fall_offsets [int];
+  bit      rise_offsets [int];
+
+  // Edges between the address transfers of back-to-back reads
+  function automatic int read_period();
+    return 4 + 2 * ar_latency;
+  endfunction
+
+  // A read returns IDLE as it stood after the edge before its address transfer
+  task automatic start_sampling();
+    sampling     = 1;
+    sampler_busy = 1;
+    fork
+      begin
+        axi_res_t res;
+        while (sampling) begin
+          wait_op(post(OP_READ, 8'h00, 0, 0, 8'h08), res);
+          if (!res.dropped)
+            samples.push_back('{res.ar_edge - 1, res.rdata[4], res.rdata[3]});
+        end
+        sampler_busy = 0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_sampling();
+    sampling = 0;
+    while (sampler_busy)
+      @(tick);
+  endtask
+
+  // Returns at the tick before the edge at which the next read address transfers
+  task automatic sync_read(output longint ar_edge);
+    longint seen;
+    seen = last_ar;
+    while (last_ar == seen)
+      @(tick);
+    ar_edge = last_ar;
+  endtask
+
+  // Starts the reads so that one of them samples IDLE after edge target, or
+  // after target - 1 where the clk_cfg phase rules target out
+  task automatic start_sampling_at(longint target);
+    while (m_busy || axi_queue.size() > 0)
+      @(tick);
+    forever begin
+      longint first;
+      first = (clk_cfg ? cyc + 1 : cyc) + 2 * ar_latency + 1;
+      if ((target - first) % read_period() == 0 || (target - 1 - first) % read_period() == 0)
+        break;
+      @(tick);
+    end
+    start_sampling();
+  endtask
+
+  function automatic bit sampled(longint at);
+    foreach (samples[i])
+      if (samples[i].at == at)
+        return 1;
+    return 0;
+  endfunction
+
+  // Samples from edge lo to edge hi against the fall and the rise that
+  // section 7.1 gives, with the edges seen on either side kept when record is set
+  function automatic void check_edges(longint fall, longint rise, longint lo, longint hi, bit record);
+    int checked;
+    checked = 0;
+    foreach (samples[i]) begin
+      longint at;
+      bit     expected;
+      at = samples[i].at;
+      if (at < lo || at > hi)
+        continue;
+      checked++;
+      expected = (at < fall || at >= rise);
+      if (samples[i].idle !== expected)
+        fail($sformatf("STATUS.IDLE %b after edge %0d, expected %b (falls at edge %0d, rises at edge %0d)",
+                       samples[i].idle, at, expected, fall, rise));
+      if (record && at - fall >= -2 && at - fall <= 1)
+        fall_offsets[int'(at - fall)] = 1;
+      if (record && at - rise >= -2 && at - rise <= 1)
+        rise_offsets[int'(at - rise)] = 1;
+    end
+    if (checked == 0)
+      fail($sformatf("no STATUS read sampled IDLE from edge %0d to %0d", lo, hi));
+  endfunction
+
+  // The edges before and at each change must both have been sampled
+  function automatic void check_offsets(string what, bit fall_too);
+    for (int offset = -1; offset <= 0; offset++) begin
+      if (fall_too && !fall_offsets.exists(offset))
+        fail($sformatf("%s: no read sampled IDLE %0d edges from its fall", what, offset));
+      if (!rise_offsets.exists(offset))
+        fail($sformatf("%s: no read sampled IDLE %0d edges from its rise", what, offset));
+    end
+    fall_offsets.delete();
+    rise_offsets.delete();
+  endfunction
+
+  // STATUS read raised one clk_cfg cycle early, so that ARREADY can be 1 in
+  // the first clk_cfg cycle that starts at or after edge e
+  task automatic read_from(longint e, output axi_res_t res);
+    longint start;
+    longint expected;
+    forever begin
+      start = clk_cfg ? cyc + 1 : cyc;
+      if (start + 2 >= e)
+        break;
+      @(tick);
+    end
+    expected = start + 2 * (ar_latency + 1);
+    wait_op(post(OP_READ, 8'h00, 0, 0, 8'h08), res);
+    if (res.dropped || res.ar_edge != expected)
+      fail($sformatf("STATUS read address at edge %0d (dropped %b), expected %0d", res.ar_edge, res.dropped,
+                     expected));
+  endtask
+
+  // STATUS read raised while cfg_rst_n is asserted, accepted at the first edge
+  // that the reset allows
+  task automatic read_after_cfg_reset(output axi_res_t res);
+    while (cfg_rst_n === 1'b1)
+      @(tick);
+    ar_early = 1;
+    wait_op(post(OP_READ, 8'h00, 0, 0, 8'h08), res);
+    if (res.dropped || res.ar_edge != cfg_high_edge + 8)
+      fail($sformatf("STATUS read after cfg_rst_n at edge %0d (dropped %b), expected %0d", res.ar_edge,
+                     res.dropped, cfg_high_edge + 8));
+  endtask
+
+  // Pin changes a quarter cycle before the next edge, which is the first to sample them
+  task automatic pulse_core_next(real length_ns);
+    fork
+      begin
+        #(0.25 * period_ns);
+        core_rst_n = 0;
+        #(length_ns);
+        core_rst_n = 1;
+      end
+    join_none
+  endtask
+
+  task automatic drop_rail_next();
+    fork
+      begin
+        #(0.25 * period_ns);
+        rail_pgood = 0;
+      end
+    join_none
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
 
@@ -1308,20 +1522,45 @@
     longint      ideal;
     real         pct;
     longint      span;
+    longint      read_edge;
+    longint      rise;
 
     long_n = (2048 / SLOT + 8 > 512) ? 512 : 2048 / SLOT + 8;
     sizes = '{5, 0, 1, 37, 12, 1, 0, 64, 9, long_n, 23, 0, 1, 48, 9, 30, 2, 17, 0, 44, 8, 3};
     reg_write(8'h04, 32'd900);
     cycles(2);
+
+    // The reads stop before the power window of pass 2 and start again after it.
+    // The first beat is delayed so that a read samples IDLE at its falling edge.
+    start_sampling();
+    sync_read(read_edge);
     ideal = 0;
     foreach (sizes[i]) begin
       random_list(list, sizes[i]);
-      send_tile(list, 0, (i == 0) ? 100 : (sizes[i] == long_n) ? 200 : 0);
+      send_tile(list, (i == 0) ? read_period() - 2 : 0, (i == 0) ? 100 : (sizes[i] == long_n) ? 200 : 0);
       ideal += tile_cycles(sizes[i]);
     end
     send_empty(0, 300);
-    wait_sent();
+    while (!tag_cycle.exists(200))
+      @(tick);
+    stop_sampling();
+    if (tag_cycle[100] != read_edge + read_period() - 2)
+      fail($sformatf("first beat at edge %0d, expected %0d", tag_cycle[100], read_edge + read_period() - 2));
+    if (!sampled(tag_cycle[100] + 1))
+      fail($sformatf("no read sampled IDLE at its fall after edge %0d", tag_cycle[100] + 1));
+    check_edges(tag_cycle[100] + 1, tag_cycle[200] + 1000, tag_cycle[100] - 12, tag_cycle[200], 0);
+
+    while (!tag_cycle.exists(300))
+      @(tick);
+    rise = tag_cycle[300] + 2 * SPINE_STAGES + 81;
     void'(post(OP_READ, 0, 0, 0, 8'h0C));
+    start_sampling_at(rise);
+    while (cyc < rise + 12)
+      @(tick);
+    stop_sampling();
+    check_edges(tag_cycle[202], rise, tag_cycle[300], rise + 12, 0);
+    if (!sampled(rise) && !sampled(rise - 1))
+      fail($sformatf("no read sampled IDLE at its rise after edge %0d", rise));
     wait_idle();
     expect_reg(8'h0C, 32'(sizes.size() + 1));
 
@@ -1373,11 +1612,11 @@
 
     // Cold boot with the rail still off
     cycles(20);
-    expect_status(32'h8);
+    expect_status(32'h18);
     cycles(30);
     set_rail(1);
     wait_ready();
-    expect_status(32'h3);
+    expect_status(32'h13);
     random_list(list, 10);
     send_tile(list);
     wait_idle();
@@ -1385,13 +1624,13 @@
     // Power-down, then power-up with ISO cleared late
     reg_write(8'h00, 32'h1);
     cycles(20);
-    expect_status(32'h9);
+    expect_status(32'h19);
     set_rail(0);
     cycles(30);
-    expect_status(32'h8);
+    expect_status(32'h18);
     set_rail(1);
     cycles(40);
-    expect_status(32'h9);
+    expect_status(32'h19);
     reg_write(8'h00, 32'h0);
     wait_ready();
     random_list(list, 8);
@@ -1405,7 +1644,7 @@
     cycles(20);
     reg_write(8'h00, 32'h0);
     cycles(30);
-    expect_status(32'h8);
+    expect_status(32'h18);
     set_rail(1);
     wait_ready();
     random_list(list, 7);
@@ -1420,14 +1659,14 @@
       wait_pixels(pixels_seen + 10 + $urandom_range(30, 0));
       set_rail(0);
       cycles(30);
-      expect_status(32'hC);
+      expect_status(32'h1C);
       clear_binner();
       set_rail(1);
       cycles(40);
-      expect_status(32'hD);
+      expect_status(32'h1D);
       reg_write(8'h08, 32'h4);
       wait_ready();
-      expect_status(32'h3);
+      expect_status(32'h13);
       random_list(list, 4);
       for (int i = 0; i < 4; i++)
         push_beat(encode(list[i], junk()), {1'b0, i == 3, 1'b0, 1'b1});
@@ -1445,7 +1684,7 @@
     dip_rail(3.0);
     cycles(30);
     clear_binner();
-    expect_status(32'hD);
+    expect_status(32'h1D);
     cycles(10);
     reg_write(8'h08, 32'h4);
     wait_ready();
@@ -1455,7 +1694,7 @@
     list[0] = full_cover(range(100, 400));
     send_tile(list);
     wait_idle();
-    expect_status(32'h3);
+    expect_status(32'h13);
 
     // Software clear of RAIL_LOST in each cycle around a new loss
     for (int lag = 0; lag < 8; lag++) begin
@@ -1463,7 +1702,7 @@
       cycles(lag);
       dip_rail(3.0);
       cycles(40);
-      expect_status(rail_lost ? 32'hD : 32'h3);
+      expect_status(rail_lost ? 32'h1D : 32'h13);
       if (rail_lost) begin
         reg_write(8'h08, 32'h4);
         wait_ready();
@@ -1603,7 +1842,7 @@
     // Reset values
     expect_reg(8'h00, 32'h0);
     expect_reg(8'h04, 32'h100);
-    expect_reg(8'h08, 32'h3);
+    expect_reg(8'h08, 32'h13);
     expect_reg(8'h0C, 32'h0);
 
     // Write strobes
@@ -1624,7 +1863,7 @@
     reg_write(8'h08, 32'hFFFF_FFFF, 4'hF);
     reg_write(8'h0C, 32'hFFFF_FFFF, 4'hF);
     expect_reg(8'h0C, 32'h0);
-    expect_reg(8'h08, 32'h3);
+    expect_reg(8'h08, 32'h13);
 
     // Unmapped and unaligned addresses
     foreach (unmapped[i]) begin
@@ -1653,7 +1892,7 @@
     if (res.aw_edge == res.ar_edge && res.rdata !== 32'h0)
       fail($sformatf("CTRL read with its write returned %h", res.rdata));
     cycles(20);
-    expect_status(32'h8 | 32'h1);
+    expect_status(32'h19);
     reg_write(8'h00, 32'h0);
     wait_ready();
 
@@ -1741,16 +1980,16 @@
     wait_idle();
     reg_write(8'h00, 32'h1);
     cycles(20);
-    expect_status(32'h9);
+    expect_status(32'h19);
     set_rail(0);
     while (pgood_level)
       @(tick);
     unknown_from = cyc + 1;
     cycles(30);
-    expect_status(32'h8);
+    expect_status(32'h18);
     set_rail(1);
     cycles(40);
-    expect_status(32'h9);
+    expect_status(32'h19);
     void'(post(OP_WRITE, 8'h00, 32'h0, 4'hF, 0));
     while (iso_core)
       @(tick);
@@ -1774,11 +2013,11 @@
     unknown_from = pgood_since + 6;
     unknown_to   = 1 << 40;
     cycles(30);
-    expect_status(32'hC);
+    expect_status(32'h1C);
     clear_binner();
     set_rail(1);
     cycles(40);
-    expect_status(32'hD);
+    expect_status(32'h1D);
     void'(post(OP_WRITE, 8'h08, 32'h4, 4'hF, 0));
     while (rail_lost)
       @(tick);
@@ -1790,7 +2029,7 @@
     list[0] = full_cover(range(100, 400));
     send_tile(list);
     wait_idle();
-    expect_status(32'h3);
+    expect_status(32'h13);
   endtask
 
   task automatic test_random();
@@ -1819,6 +2058,299 @@
     expect_reg(8'h0C, 32'(tiles));
   endtask
 
+  // One screen tile with gaps from the binner, its first beat a chosen number
+  // of edges after a read address transfer. An empty screen tile for n = 0.
+  task automatic idle_tile(int n, int delay, int tag, output longint fall, output longint rise);
+    surfel_t list [$];
+    longint  read_edge;
+    random_list(list, n);
+    if (n > 0)
+      list[0] = full_cover(range(1000, 30000));
+    sync_read(read_edge);
+    if (n == 0)
+      send_empty(delay, tag);
+    for (int i = 0; i < n; i++)
+      push_beat(encode(list[i], junk()), {1'b0, i == n - 1, i == 0, 1'b0}, (i == 0) ? delay : 3 * i,
+                (i == 0) ? tag : 0);
+    for (int i = 0; i < n; i++)
+      push_beat(encode(list[i], junk()), {1'b0, i == n - 1, 1'b0, 1'b1}, (i == 0) ? 150 : 2 * i + 3,
+                (i == n - 1) ? tag + 2 : 0);
+    wait_sent();
+    if (tag_cycle[tag] != read_edge + delay)
+      fail($sformatf("first beat at edge %0d, expected %0d", tag_cycle[tag], read_edge + delay));
+    fall = tag_cycle[tag] + 1;
+    if (n == 0)
+      rise = tag_cycle[tag] + 2 * SPINE_STAGES + 81;
+    else
+      rise = tag_cycle[tag + 2] + SLOT + 2 * SPINE_STAGES + 81;
+    while (cyc < rise + 12)
+      @(tick);
+  endtask
+
+  task automatic test_idle();
+    surfel_t  list [$];
+    axi_res_t res;
+    longint   fall;
+    longint   rise;
+    longint   hold;
+    longint   read_edge;
+
+    // After boot
+    expect_status(32'h13);
+
+    // Edges of a screen tile and of an empty one, at each phase of the reads
+    start_sampling();
+    for (int delay = 0; delay < read_period(); delay++) begin
+      idle_tile(5, delay, 10, fall, rise);
+      check_edges(fall, rise, fall - 12, rise + 12, 1);
+    end
+    check_offsets("screen tile", 1);
+    for (int delay = 0; delay < read_period(); delay++) begin
+      idle_tile(0, delay, 20, fall, rise);
+      check_edges(fall, rise, fall - 12, rise + 12, 1);
+    end
+    check_offsets("empty screen tile", 1);
+
+    // Screen tiles back to back, empty ones among them
+    send_empty(0, 30);
+    random_list(list, 3);
+    send_tile(list);
+    random_list(list, 7);
+    send_tile(list);
+    send_empty();
+    send_empty(0, 40);
+    wait_sent();
+    fall = tag_cycle[30] + 1;
+    rise = tag_cycle[40] + 2 * SPINE_STAGES + 81;
+    while (cyc < rise + 12)
+      @(tick);
+    check_edges(fall, rise, fall - 12, rise + 12, 0);
+
+    // core_rst_n alone in a screen tile, at each phase of the reads
+    for (int phase = 0; phase < read_period(); phase++) begin
+      random_list(list, 20);
+      send_tile(list, 0, 50);
+      while (beat_queue.size() > 36 - 6 * phase)
+        @(tick);
+      sync_read(read_edge);
+      cycles(phase);
+      pulse_core_next(4.0 * period_ns);
+      while (!core_in_reset)
+        @(tick);
+      hold = core_low_edge + 2;
+      cycles(2);
+      clear_binner();
+      while (core_in_reset)
+        @(tick);
+      stop_sampling();
+      check_edges(tag_cycle[50] + 1, hold, tag_cycle[50] - 12, hold + 8, 1);
+      read_from(core_since + 3, res);
+      if (res.rdata[4] !== 1'b1)
+        fail($sformatf("STATUS %h after core_rst_n, expected IDLE 1", res.rdata));
+      wait_ready();
+      random_list(list, 3);
+      send_tile(list);
+      wait_idle();
+      start_sampling();
+    end
+    check_offsets("core_rst_n", 0);
+    stop_sampling();
+
+    // cfg_rst_n alone in a screen tile leaves IDLE as it is
+    random_list(list, 20);
+    send_tile(list, 0, 60);
+    while (beat_queue.size() > 30)
+      @(tick);
+    pulse_cfg(8.0 * period_ns);
+    read_after_cfg_reset(res);
+    if (res.rdata[4] !== 1'b0)
+      fail($sformatf("STATUS %h after cfg_rst_n in a screen tile, expected IDLE 0", res.rdata));
+    start_sampling();
+    wait_sent();
+    rise = tag_cycle[62] + SLOT + 2 * SPINE_STAGES + 81;
+    while (cyc < rise + 12)
+      @(tick);
+    stop_sampling();
+    check_edges(tag_cycle[60] + 1, rise, res.ar_edge - 1, rise + 12, 0);
+
+    // cfg_rst_n alone while idle
+    pulse_cfg(8.0 * period_ns);
+    read_after_cfg_reset(res);
+    if (res.rdata[4] !== 1'b1)
+      fail($sformatf("STATUS %h after cfg_rst_n while idle, expected IDLE 1", res.rdata));
+
+    // Both resets in a screen tile
+    random_list(list, 20);
+    send_tile(list);
+    while (beat_queue.size() > 20)
+      @(tick);
+    pulse_core(4.0 * period_ns);
+    pulse_cfg(8.0 * period_ns);
+    cycles(2);
+    clear_binner();
+    read_after_cfg_reset(res);
+    if (res.rdata[4] !== 1'b1)
+      fail($sformatf("STATUS %h after both resets, expected IDLE 1", res.rdata));
+    wait_ready();
+    random_list(list, 4);
+    send_tile(list);
+    wait_idle();
+    expect_reg(8'h0C, 32'd1);
+  endtask
+
+  // Beats that the input discards after an abort, a flush window among them
+  task automatic send_discarded();
+    surfel_t list [$];
+    random_list(list, 3);
+    push_beat(encode(list[0], junk()), 4'b0000);
+    push_beat(encode(list[1], junk()), 4'b0100);
+    push_beat(encode(list[2], junk()), 4'b0001);
+    push_beat(encode(list[0], junk()), 4'b0101);
+    push_beat(encode(list[1], junk()), 4'b0000, 5);
+  endtask
+
+  // After an abort the clamps open again, discarded beats leave IDLE at 1, and
+  // a new screen tile has the usual edges.
+  task automatic idle_recover(int tag);
+    surfel_t list [$];
+    longint  opened;
+    longint  fall;
+    longint  rise;
+    wait_ready();
+    opened = mode_change;
+    send_discarded();
+    wait_sent();
+    cycles(80);
+    random_list(list, 4);
+    send_tile(list, 0, tag);
+    wait_sent();
+    fall = tag_cycle[tag] + 1;
+    rise = tag_cycle[tag + 2] + SLOT + 2 * SPINE_STAGES + 81;
+    while (cyc < rise + 12)
+      @(tick);
+    check_edges(fall, rise, opened, rise + 12, 0);
+  endtask
+
+  task automatic test_idle_power();
+    surfel_t     list [$];
+    axi_res_t    res;
+    logic [31:0] seen;
+    longint      hold;
+    longint      read_edge;
+    longint      done;
+    longint      pixels;
+    int          polls;
+
+    // ISO set in pass 2 and in a flush. The STATUS read is accepted with the
+    // write or one clk_cfg cycle after it, so that it samples the edge before
+    // the clamp enable register is loaded or the edge at which it is.
+    for (int lag = 0; lag < 2; lag++) begin
+      random_list(list, 16);
+      list[15] = full_cover(range(1000, 30000));
+      send_tile(list, 0, 100);
+      start_sampling();
+      if (lag == 0)
+        while (beat_queue.size() > 8)
+          @(tick);
+      else
+        wait_pixels(pixels_seen + 20);
+      stop_sampling();
+      done   = tiles_done;
+      pixels = pixels_seen;
+      wait_op(post(OP_BOTH, 8'h00, 32'h1, 4'hF, 8'h08, 0, 0, 0, lag), res);
+      hold = res.aw_edge + 1;
+      if (res.ar_edge != res.aw_edge + 2 * lag)
+        fail($sformatf("STATUS read at edge %0d, ISO write at %0d", res.ar_edge, res.aw_edge));
+      if (res.rdata[4] !== 1'(lag) || res.rdata[3] !== 1'(lag))
+        fail($sformatf("STATUS %h after edge %0d, ISO lands at %0d: expected IDLE and CLAMPED %0d",
+                       res.rdata, res.ar_edge - 1, res.aw_edge, lag));
+      start_sampling();
+      cycles(60);
+      clear_binner();
+      if (tiles_done != done || pixels_seen - pixels > 8)
+        fail($sformatf("%0d pixels and %0d screen tiles left after ISO", pixels_seen - pixels,
+                       tiles_done - done));
+      reg_write(8'h00, 32'h0);
+      idle_recover(110);
+      stop_sampling();
+      check_edges(tag_cycle[100] + 1, hold, tag_cycle[100] - 12, mode_change, 0);
+      foreach (samples[i])
+        if (samples[i].at > tag_cycle[100] && samples[i].at < hold + 20 && samples[i].idle !== samples[i].clamped)
+          fail($sformatf("STATUS.IDLE %b and CLAMPED %b after edge %0d, ISO lands at %0d", samples[i].idle,
+                         samples[i].clamped, samples[i].at, res.aw_edge));
+      expect_reg(8'h0C, 32'(tlast_cycles.size()));
+    end
+
+    // Rail lost with ISO at 0 in a screen tile, at each phase of the reads
+    for (int phase = 0; phase < read_period(); phase++) begin
+      random_list(list, 16);
+      list[15] = full_cover(range(1000, 30000));
+      send_tile(list, 0, 120);
+      start_sampling();
+      if (phase < 4)
+        while (beat_queue.size() > 28 - 7 * phase)
+          @(tick);
+      else
+        wait_pixels(pixels_seen + 30);
+      sync_read(read_edge);
+      cycles(phase);
+      drop_rail_next();
+      while (!rail_lost)
+        @(tick);
+      hold = lost_since + 3;
+      cycles(30);
+      clear_binner();
+      set_rail(1);
+      cycles(20);
+      reg_write(8'h08, 32'h4);
+      idle_recover(130);
+      check_edges(tag_cycle[120] + 1, hold, tag_cycle[120] - 12, hold + 20, 1);
+      stop_sampling();
+    end
+    check_offsets("rail loss", 0);
+
+    // Power-down: stop the binner, poll IDLE, then ISO and the rail
+    random_list(list, 12);
+    list[0] = full_cover(range(1000, 30000));
+    send_tile(list);
+    wait_sent();
+    done   = tlast_cycles.size();
+    pixels = pixels_seen;
+    polls  = 0;
+    do begin
+      reg_read(8'h08, seen);
+      polls++;
+    end while (seen[4] !== 1'b1 && polls < 60);
+    if (seen !== 32'h13 || flush_queue.size() != 0 || pixels_seen != pixels + 64)
+      fail($sformatf("STATUS %h after %0d polls: %0d pixels left, %0d flushes in flight, expected 13, 64 and 0",
+                     seen, polls, pixels_seen - pixels, flush_queue.size()));
+    expect_reg(8'h0C, 32'(done + 1));
+    reg_write(8'h00, 32'h1);
+    cycles(20);
+    expect_status(32'h19);
+    set_rail(0);
+    cycles(30);
+    expect_status(32'h18);
+
+    // Power-up, and the next screen tile is counted
+    set_rail(1);
+    cycles(20);
+    reg_write(8'h00, 32'h0);
+    wait_ready();
+    expect_status(32'h13);
+    random_list(list, 6);
+    send_tile(list);
+    wait_sent();
+    polls = 0;
+    do begin
+      reg_read(8'h08, seen);
+      polls++;
+    end while (seen[4] !== 1'b1 && polls < 60);
+    if (seen !== 32'h13 || flush_queue.size() != 0)
+      fail($sformatf("STATUS %h after %0d polls with %0d flushes in flight", seen, polls, flush_queue.size()));
+    expect_reg(8'h0C, 32'(done + 2));
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -1847,6 +2379,8 @@
       "edges":     test_edges();
       "random":    test_random();
       "boundary":  test_boundary();
+      "idle":      test_idle();
+      "idle_power": test_idle_power();
       default:     fail({"unknown test ", test_name});
     endcase
     wait_idle();
