--- a/model/ssr_model.sv
+++ b/model/ssr_model.sv
@@ -328,4 +328,133 @@
     return pixel;
   endfunction
 
+  // ==========================================================================
+  // STATUS.IDLE
+  // ==========================================================================
+
+  // Edges from a pin event to the first edge at which IDLE is loaded with 1.
+  // Core reset and a rail loss count from the first edge that samples the pin
+  // low. The core logic enters reset one edge after TREADY falls, and a rail
+  // loss passes the second synchronizer stage, RAIL_LOST and the clamp enable.
+  localparam int IDLE_CORE_RESET = 2;
+  localparam int IDLE_ISO_WRITE  = 1;
+  localparam int IDLE_RAIL_LOSS  = 3;
+  localparam int IDLE_RISE       = 2 * SPINE_STAGES + 81;
+
+  localparam longint HELD_OPEN = 64'sh7FFF_FFFF_FFFF_FFFF;
+
+  typedef struct {
+    longint n;
+    longint rise;
+  } idle_beat_t;
+
+  class idle_model;
+
+    idle_beat_t beats [$];
+    longint     held_from [$];
+    longint     held_to [$];
+    bit         discarding;
+    longint     discard_epoch;
+
+    function new();
+      discarding    = 1;
+      discard_epoch = -1;
+    endfunction
+
+    // Edge from which IDLE rises after a processed beat, or 0 if it does not
+    static function longint rise_after(longint n, logic [3:0] user);
+      if (!is_flush(user))
+        return 0;
+      return n + flush_start(user) + IDLE_RISE;
+    endfunction
+
+    function bit is_held(longint e);
+      foreach (held_from[i])
+        if (e >= held_from[i] && e <= held_to[i])
+          return 1;
+      return 0;
+    endfunction
+
+    // The flush sequencer is cleared at every edge from e on, until opened
+    function void hold(longint e);
+      if (held_from.size() > 0 && held_to[$] == HELD_OPEN) begin
+        if (e < held_from[$])
+          held_from[$] = e;
+        return;
+      end
+      held_from.push_back(e);
+      held_to.push_back(HELD_OPEN);
+      while (held_from.size() > 16) begin
+        void'(held_from.pop_front());
+        void'(held_to.pop_front());
+      end
+    endfunction
+
+    function void core_reset(longint first_low);
+      hold(first_low + IDLE_CORE_RESET);
+    endfunction
+
+    function void iso_set(longint landed);
+      hold(landed + IDLE_ISO_WRITE);
+    endfunction
+
+    function void rail_loss(longint first_low);
+      hold(first_low + IDLE_RAIL_LOSS);
+    endfunction
+
+    // TREADY rose at edge e, so the clamps opened before it
+    function void clamps_open(longint e);
+      if (held_from.size() > 0 && held_to[$] == HELD_OPEN && e > held_from[$])
+        held_to[$] = e - 1;
+    endfunction
+
+    // Beats come in edge order, but a beat can come after a hold that starts
+    // at a later edge, because a rail loss is seen three edges ahead.
+    function void beat(longint n, logic [3:0] user);
+      idle_beat_t b;
+      if (held_from.size() > 0 && n >= held_from[$] && discard_epoch != held_from[$]) begin
+        discarding    = 1;
+        discard_epoch = held_from[$];
+      end
+      if (is_held(n))
+        return;
+      if (discarding && !user[USER_FIRST] && !user[USER_EMPTY])
+        return;
+      discarding = 0;
+      b.n    = n;
+      b.rise = rise_after(n, user);
+      beats.push_back(b);
+      while (beats.size() > 256)
+        void'(beats.pop_front());
+    endfunction
+
+    // IDLE after edge e: 1 or 0, or -1 before the first core reset
+    function int value(longint e);
+      longint last_held;
+      bit     any;
+      any       = 0;
+      last_held = 0;
+      foreach (held_from[i]) begin
+        if (held_from[i] <= e) begin
+          longint upto;
+          upto = (held_to[i] < e) ? held_to[i] : e;
+          if (!any || upto > last_held)
+            last_held = upto;
+          any = 1;
+        end
+      end
+      if (any && last_held == e)
+        return 1;
+      for (int i = beats.size() - 1; i >= 0; i--) begin
+        if (beats[i].n + 1 > e)
+          continue;
+        if (any && beats[i].n + 1 <= last_held)
+          break;
+        return (beats[i].rise != 0 && beats[i].rise <= e) ? 1 : 0;
+      end
+      return any ? 1 : -1;
+    endfunction
+
+  endclass
+
 endpackage
