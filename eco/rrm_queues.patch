--- a/rtl/rrm_order_queues.sv
+++ b/rtl/rrm_order_queues.sv
@@ -140,10 +140,21 @@
   logic [1:0]        load2_lost_q;
 
   logic [1:0][5:0] handoff_beat_index;
+  logic [1:0]      handoff_seen_q;
+  logic [1:0]      match_valid;
 
   assign handoff_beat_index[0] = {handoff_chunk[0], handoff_beat[0]};
   assign handoff_beat_index[1] = {handoff_chunk[1], handoff_beat[1]};
 
+  // Match each hand-off for a second cycle
+  // A beat that loses its bypass cycle to a beat handed off beside it is in its slice by the
+  // cycle after the hand-off, and the hand-off registers still hold its tag then. A match in
+  // that second cycle makes the head ready for a slice read.
+  always_ff @(posedge clock)
+    handoff_seen_q <= handoff_valid;
+
+  assign match_valid = handoff_valid | handoff_seen_q;
+
   // Build the entry of a new burst
   assign alloc_queue = alloc_burst.id[3:0];
 
@@ -290,6 +301,11 @@
     logic [1:0] hit_current;
     logic [1:0] hit_advanced;
     logic [1:0] hit_next;
+    logic       ready_chosen;
+    logic       lost_chosen;
+    logic [1:0] hit_chosen;
+    logic [1:0] matched;
+    logic       written;
 
     // Route a new or loaded burst to this queue
     assign alloc_here     = alloc_valid && alloc_queue == queue;
@@ -452,31 +468,44 @@
     assign ready_next     = data_next || next_q.lost[next_q.map[0]];
 
     for (genvar source = 0; source < 2; source++) begin : g_hit
-      assign hit_current[source]  = carries(handoff_valid[source], handoff_ctx[source],
+      assign hit_current[source]  = carries(match_valid[source], handoff_ctx[source],
                                             handoff_beat_index[source], head_q.ctx, beat_q);
-      assign hit_advanced[source] = carries(handoff_valid[source], handoff_ctx[source],
+      assign hit_advanced[source] = carries(match_valid[source], handoff_ctx[source],
                                             handoff_beat_index[source], head_q.ctx, beat_next_q);
-      assign hit_next[source]     = carries(handoff_valid[source], handoff_ctx[source],
+      assign hit_next[source]     = carries(match_valid[source], handoff_ctx[source],
                                             handoff_beat_index[source], next_q.ctx, 6'd0);
     end
 
+    // Choose the candidate of the next cycle
+    always_comb begin
+      if (keep_head && grant[queue]) begin
+        ready_chosen = ready_advanced;
+        lost_chosen  = !data_advanced;
+        hit_chosen   = hit_advanced;
+      end else if (keep_head) begin
+        ready_chosen = ready_current;
+        lost_chosen  = !data_current;
+        hit_chosen   = hit_current;
+      end else begin
+        ready_chosen = next_valid_q && ready_next;
+        lost_chosen  = next_valid_q && !data_next;
+        hit_chosen   = next_valid_q ? hit_next : 2'b00;
+      end
+    end
+
+    // Take the bypass in the cycle after a hand-off, and the slice in the cycle after that
+    assign matched = bypass_enable ? hit_chosen : 2'b00;
+    assign written = |(matched & handoff_seen_q);
+
     always_ff @(posedge clock) begin
       if (reset) begin
         ready_q  <= 1'b0;
         lost_q   <= 1'b0;
         bypass_q <= '0;
-      end else if (keep_head && grant[queue]) begin
-        ready_q  <= ready_advanced;
-        lost_q   <= !data_advanced;
-        bypass_q <= bypass_enable ? hit_advanced : 2'b00;
-      end else if (keep_head) begin
-        ready_q  <= ready_current;
-        lost_q   <= !data_current;
-        bypass_q <= bypass_enable ? hit_current : 2'b00;
       end else begin
-        ready_q  <= next_valid_q && ready_next;
-        lost_q   <= next_valid_q && !data_next;
-        bypass_q <= (bypass_enable && next_valid_q) ? hit_next : 2'b00;
+        ready_q  <= ready_chosen || written;
+        lost_q   <= lost_chosen && !written;
+        bypass_q <= matched & handoff_valid;
       end
     end
 
