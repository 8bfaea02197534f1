--- a/model/ssr_model.sv
+++ b/model/ssr_model.sv
@@ -457,4 +457,115 @@
 
   endclass
 
+  // ==========================================================================
+  // STATUS.ABORTED
+  // ==========================================================================
+
+  // Edges to the change of ABORTED. Core reset counts from the first edge
+  // that samples the pin low, and a clear from the clk_cfg edge at which its
+  // write lands. A set waits at the clamp edge until the IDLE model knows
+  // every beat before it.
+  localparam int ABORTED_CORE_RESET = IDLE_CORE_RESET;
+  localparam int ABORTED_CLEAR      = 1;
+  localparam int ABORTED_KEEP       = 4096;
+
+  typedef enum int {A_CLEAR, A_SET, A_RESET} aborted_kind_t;
+
+  typedef struct {
+    longint        at;
+    aborted_kind_t kind;
+  } aborted_change_t;
+
+  class aborted_model;
+
+    idle_model       idle;
+    longint          clamp_edges [$];
+    aborted_change_t changes [$];
+    int              base;
+
+    function new(idle_model idle);
+      this.idle = idle;
+      base      = -1;
+    endfunction
+
+    // Changes stay in edge order, and at one edge the reset sorts last and
+    // a clear first, so that a replay gives each its priority.
+    function void add(longint at, aborted_kind_t kind);
+      aborted_change_t change;
+      int i;
+      change.at   = at;
+      change.kind = kind;
+      i = changes.size();
+      while (i > 0 && (changes[i-1].at > at || (changes[i-1].at == at && changes[i-1].kind > kind)))
+        i--;
+      changes.insert(i, change);
+    endfunction
+
+    // The clamp enable register is loaded with 1 at edge e, which sets
+    // ABORTED if IDLE was 0 in the cycle that ends at e
+    function void clamp(longint e);
+      clamp_edges.push_back(e);
+    endfunction
+
+    function void iso_set(longint landed);
+      clamp(landed + IDLE_ISO_WRITE);
+    endfunction
+
+    function void rail_loss(longint first_low);
+      clamp(first_low + IDLE_RAIL_LOSS);
+    endfunction
+
+    function void core_reset(longint first_low);
+      add(first_low + ABORTED_CORE_RESET, A_RESET);
+    endfunction
+
+    function void clear(longint landed);
+      add(landed + ABORTED_CLEAR, A_CLEAR);
+    endfunction
+
+    // Called once every beat up to edge now is known
+    function void update(longint now);
+      int i;
+      i = 0;
+      while (i < clamp_edges.size()) begin
+        if (clamp_edges[i] > now) begin
+          i++;
+          continue;
+        end
+        if (idle.value(clamp_edges[i] - 1) == 0)
+          add(clamp_edges[i], A_SET);
+        clamp_edges.delete(i);
+      end
+      while (changes.size() > 0 && changes[0].at + ABORTED_KEEP < now) begin
+        base = level(changes[0].kind);
+        void'(changes.pop_front());
+      end
+    endfunction
+
+    static function int level(aborted_kind_t kind);
+      return (kind == A_SET) ? 1 : 0;
+    endfunction
+
+    // ABORTED after edge e: 1 or 0, or -1 before the first core reset or clear
+    function int value(longint e);
+      int result;
+      result = base;
+      foreach (changes[i])
+        if (changes[i].at <= e)
+          result = level(changes[i].kind);
+      return result;
+    endfunction
+
+    // Edge of the last set at or before edge e, or -1
+    function longint last_set(longint e);
+      longint at;
+      at = -1;
+      foreach (changes[i])
+        if (changes[i].at <= e && changes[i].kind == A_SET)
+          at = changes[i].at;
+      return at;
+    endfunction
+
+  endclass
+
 endpackage
