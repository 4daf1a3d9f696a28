--- a/rtl/rrm_order_queues.sv
+++ b/rtl/rrm_order_queues.sv
@@ -306,6 +306,7 @@
     logic [1:0] hit_chosen;
     logic [1:0] matched;
     logic       written;
+    logic       waiting;
 
     // Route a new or loaded burst to this queue
     assign alloc_here     = alloc_valid && alloc_queue == queue;
@@ -497,18 +498,30 @@
     assign matched = bypass_enable ? hit_chosen : 2'b00;
     assign written = |(matched & handoff_seen_q);
 
+    // Keep a waiting head ready until its grant
+    // A ready head that is not lost has its half in its slice until the beat leaves, and a head
+    // that is not granted stays the head. A channel reset still marks it lost, since its
+    // candidate is then ready and lost by itself.
+    assign waiting = ready_q && !lost_q && !grant[queue];
+
     always_ff @(posedge clock) begin
       if (reset) begin
         ready_q  <= 1'b0;
         lost_q   <= 1'b0;
         bypass_q <= '0;
       end else begin
-        ready_q  <= ready_chosen || written;
-        lost_q   <= lost_chosen && !written;
+        ready_q  <= ready_chosen || written || waiting;
+        lost_q   <= lost_chosen && !written && (!waiting || ready_chosen);
         bypass_q <= matched & handoff_valid;
       end
     end
 
+    // Check that a ready head is valid, outside shift
+    always @(posedge clock)
+      if (!reset && !test_enable)
+        a_ready_head : assert (!ready_q || head_valid_q)
+          else $error("queue %0d offers a slice read with no head", queue);
+
     // Offer the head beat
     assign request[queue]   = ready_q || (|bypass_q);
     assign offer_ctx[queue] = head_q.ctx;
