--- a/tb/ssr_tb.sv
+++ b/tb/ssr_tb.sv
@@ -333,11 +333,14 @@
     abort_at(a + 3);
   endfunction
 
+  // RAIL_LOST is set two edges after the pin is first sampled low, and the
+  // core logic takes its reset values up to edge core_since + 3. A fall first
+  // sampled before core_since + 2 is therefore cleared by the reset.
   function automatic void pgood_fell(longint a);
     pgood_level   = 0;
     pgood_since   = a;
     status_change = a;
-    if (!iso_core && !core_in_reset) begin
+    if (!iso_core && !core_in_reset && a >= core_since + 2) begin
       rail_lost  = 1;
       lost_since = a;
       idle_state.rail_loss(a);
@@ -2729,6 +2732,121 @@
   endtask
 
   // ==========================================================================
+  // RAIL_LOST at the end of core reset
+  // ==========================================================================
+
+  // Edges are named from R1, the first edge that samples core_rst_n high
+  // after a pulse of 4 cycles. The core logic takes its reset values up to R4.
+  function automatic void expect_rail_read(logic [31:0] data, longint at, longint r1, bit lost, int fall,
+                                           logic [31:0] value, logic [31:0] mask = '1);
+    if (data[2] !== lost)
+      fail($sformatf("STATUS.RAIL_LOST %b after edge R%0d, expected %0d (pgood falls at R%0d, STATUS %h)",
+                     data[2], at - r1 + 1, lost, fall, data));
+    else if ((data & mask) !== (with_aborted(value, at) & mask))
+      fail($sformatf("STATUS %h after edge R%0d, expected %h (mask %h, pgood falls at R%0d)", data,
+                     at - r1 + 1, with_aborted(value, at), mask, fall));
+  endfunction
+
+  // core_rst_n low for 4 cycles, and rail_pgood low in the two cycles that
+  // end at R(fall - 1) and R(fall), so that pgood falls at R(fall) and a
+  // recorded loss sets RAIL_LOST at R(fall + 1). The first STATUS read
+  // samples that edge (offset 0) or the one before (offset -1).
+  task automatic rail_reset_case(int fall, int offset);
+    surfel_t     list [$];
+    axi_res_t    res;
+    longint      r1;
+    longint      at;
+    longint      first_low;
+    longint      set_edge;
+    longint      start;
+    bit          recorded;
+    bit          lost;
+    int          id;
+
+    wait_master();
+    if (ar_latency < 0)
+      fail("no read has set the read latency");
+
+    // Reads sample edges of one parity, so the pulse may start a cycle later
+    forever begin
+      r1 = cyc + 4;
+      at = r1 + fall + offset;
+      if ((at - master_start() - 1) % 2 == 0)
+        break;
+      @(tick);
+    end
+    start     = cyc;
+    first_low = r1 + fall - 2;
+    set_edge  = r1 + fall;
+    recorded  = fall >= 4;
+    lost      = recorded && offset == 0;
+    pulse_core_next(4.0 * period_ns);
+    fork
+      begin
+        #((real'(first_low - start) + 0.25) * period_ns);
+        rail_pgood = 0;
+        #(2.0 * period_ns);
+        rail_pgood = 1;
+      end
+    join_none
+
+    // First read, at the set edge or the edge before
+    while (master_start() + 1 + 2 * ar_latency < at)
+      @(tick);
+    if (master_start() + 1 + 2 * ar_latency != at)
+      fail($sformatf("no read can sample edge R%0d", at - r1 + 1));
+    id = post(OP_READ, 8'h00, 0, 0, 8'h08);
+    wait_op(id, res);
+    if (res.dropped || res.ar_edge != at + 1)
+      fail($sformatf("STATUS read address at edge R%0d, planned R%0d", res.ar_edge - r1 + 1, at - r1 + 2));
+    if (core_since != r1 || core_low_edge != r1 - 4 || pgood_since != first_low + 2)
+      fail($sformatf("pins off plan: core_rst_n low at %0d, high at %0d, rail_pgood high at %0d, R1 %0d",
+                     core_low_edge, core_since, pgood_since, r1));
+    expect_rail_read(res.rdata, at, r1, lost, fall, lost ? 32'h1C : 32'h18);
+
+    // About ten cycles later pgood is back
+    read_from(set_edge + 10, res);
+    if (!recorded) begin
+      expect_rail_read(res.rdata, res.ar_edge - 1, r1, 0, fall, 32'h01, 32'h0000_0025);
+      wait_ready();
+      expect_status(32'h13);
+    end else begin
+      expect_rail_read(res.rdata, res.ar_edge - 1, r1, 1, fall, 32'h1D);
+
+      // Tiles held with a screen tile waiting, until software clears RAIL_LOST
+      random_list(list, 6);
+      send_tile(list);
+      for (int i = 0; i < 80; i++) begin
+        if (s_axis_surfel_tready !== 1'b0 || m_axis_pix_tvalid !== 1'b0)
+          fail($sformatf("TREADY %b and pixel valid %b at edge R%0d with RAIL_LOST set", s_axis_surfel_tready,
+                         m_axis_pix_tvalid, cyc - r1 + 1));
+        @(tick);
+      end
+      wait_op(post(OP_READ, 8'h00, 0, 0, 8'h08), res);
+      expect_rail_read(res.rdata, res.ar_edge - 1, r1, 1, fall, 32'h1D);
+      if (beat_queue.size() != 12)
+        fail($sformatf("%0d of 12 beats left while RAIL_LOST is set", beat_queue.size()));
+      reg_write(8'h08, 32'h4);
+      wait_ready();
+    end
+
+    // A screen tile after the recovery
+    random_list(list, 5);
+    send_tile(list);
+    wait_idle();
+    expect_status(32'h13);
+  endtask
+
+  // pgood falling at R4, the last reset edge, then one edge earlier and one later
+  task automatic test_rail_reset();
+    int falls [3] = '{4, 3, 5};
+    expect_status(32'h13);
+    foreach (falls[i])
+      for (int offset = 0; offset >= -1; offset--)
+        rail_reset_case(falls[i], offset);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2759,6 +2877,7 @@
       "idle":      test_idle();
       "idle_power": test_idle_power();
       "aborted":   test_aborted();
+      "rail_reset": test_rail_reset();
       default:     fail({"unknown test ", test_name});
     endcase
     wait_idle();
