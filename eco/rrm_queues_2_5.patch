--- a/rtl/rrm_order_queues.sv
+++ b/rtl/rrm_order_queues.sv
@@ -110,7 +110,7 @@
   endfunction
 
   logic [QUEUES-1:0]            need;
-  logic [QUEUES-1:0][CTX_W-1:0] list_head;
+  logic [QUEUES-1:0][CTX_W-1:0] list_first;
   logic [QUEUES-1:0][CTX_W-1:0] list_tail;
   logic [QUEUES-1:0]            list_valid;
   logic [QUEUES-1:0]            direct;
@@ -133,11 +133,9 @@
   logic              load1_valid_q;
   logic [3:0]        load1_queue_q;
   logic [CTX_W-1:0]  load1_ctx_q;
-  logic              load2_valid_q;
-  logic [3:0]        load2_queue_q;
-  logic [CTX_W-1:0]  load2_ctx_q;
-  logic [31:0]       load2_arrival_q;
-  logic [1:0]        load2_lost_q;
+  logic              data_loaded;
+  logic              ready_loaded;
+  logic [1:0]        hit_loaded;
 
   logic [1:0][5:0] handoff_beat_index;
   logic [1:0]      handoff_seen_q;
@@ -174,7 +172,7 @@
     load_pick_queue = '0;
     for (int queue = 0; queue < QUEUES; queue++)
       if (load_pick[queue]) begin
-        load_pick_ctx   = load_pick_ctx | list_head[queue];
+        load_pick_ctx   = load_pick_ctx | list_first[queue];
         load_pick_queue = load_pick_queue | 4'(queue);
       end
   end
@@ -183,36 +181,41 @@
     if (reset) begin
       load_above_q  <= '0;
       load1_valid_q <= 1'b0;
-      load2_valid_q <= 1'b0;
     end else begin
       if (|need)
         load_above_q <= positions_above(load_pick);
       load1_valid_q <= |need;
-      load2_valid_q <= load1_valid_q;
     end
   end
 
-  // Read the context store, the tracker row and the link
-  assign store_read_enable  = load1_valid_q;
-  assign store_read_address = load1_ctx_q;
-  assign row_read_ctx       = load1_ctx_q;
-  assign link_next          = (link_write_q && link_address_q == load1_ctx_q) ? link_data_q
-                                                                               : link_q[load1_ctx_q];
+  // Address the context store with the picked list head
+  // The word comes out in the next cycle, which reads the tracker row and the link and lands the
+  // entry, so a load takes two cycles.
+  assign store_read_enable  = |need;
+  assign store_read_address = load_pick_ctx;
 
   always_ff @(posedge clock) begin
-    load1_queue_q   <= load_pick_queue;
-    load1_ctx_q     <= load_pick_ctx;
-    load2_queue_q   <= load1_queue_q;
-    load2_ctx_q     <= load1_ctx_q;
-    load2_arrival_q <= row_arrival | completed(arrival_valid, arrival_ctx, arrival_chunk, load1_ctx_q);
-    load2_lost_q    <= row_lost | lost_set;
+    load1_queue_q <= load_pick_queue;
+    load1_ctx_q   <= load_pick_ctx;
   end
 
-  // Assemble the loaded entry from the store word
-  assign load_entry = make_entry(load2_ctx_q, store_read_data,
-                                 load2_arrival_q | completed(arrival_valid, arrival_ctx, arrival_chunk,
-                                                             load2_ctx_q),
-                                 load2_lost_q | lost_set);
+  // Read the tracker row and the link, and assemble the loaded entry from the store word
+  assign row_read_ctx = load1_ctx_q;
+  assign link_next    = (link_write_q && link_address_q == load1_ctx_q) ? link_data_q
+                                                                         : link_q[load1_ctx_q];
+  assign load_entry   = make_entry(load1_ctx_q, store_read_data,
+                                   row_arrival | completed(arrival_valid, arrival_ctx, arrival_chunk,
+                                                           load1_ctx_q),
+                                   row_lost | lost_set);
+
+  // Judge the first beat of the loaded entry, for a queue that it enters as the head
+  assign data_loaded  = load_entry.arrival[0];
+  assign ready_loaded = data_loaded || load_entry.lost[load_entry.map[0]];
+
+  for (genvar source = 0; source < 2; source++) begin : g_hit_loaded
+    assign hit_loaded[source] = carries(match_valid[source], handoff_ctx[source],
+                                        handoff_beat_index[source], load1_ctx_q, 6'd0);
+  end
 
   // Link a burst behind the list tail
   // The link is written a cycle late to keep the tail lookup off the 128 write enables. A read of
@@ -312,7 +315,7 @@
     assign alloc_here     = alloc_valid && alloc_queue == queue;
     assign direct[queue]  = !list_valid_q && in_flight_q == 2'd0 && !third_valid_q;
     assign append         = alloc_here && !direct[queue];
-    assign loaded         = load2_valid_q && load2_queue_q == queue;
+    assign loaded         = load1_valid_q && load1_queue_q == queue;
     assign incoming_valid = (alloc_here && direct[queue]) || loaded;
     assign incoming       = loaded ? load_entry : alloc_entry;
 
@@ -478,6 +481,8 @@
     end
 
     // Choose the candidate of the next cycle
+    // A burst that lands in a queue left with no entry is the candidate of its landing cycle, so
+    // its first beat can take a hand-off match in that cycle.
     always_comb begin
       if (keep_head && grant[queue]) begin
         ready_chosen = ready_advanced;
@@ -487,10 +492,14 @@
         ready_chosen = ready_current;
         lost_chosen  = !data_current;
         hit_chosen   = hit_current;
+      end else if (next_valid_q) begin
+        ready_chosen = ready_next;
+        lost_chosen  = !data_next;
+        hit_chosen   = hit_next;
       end else begin
-        ready_chosen = next_valid_q && ready_next;
-        lost_chosen  = next_valid_q && !data_next;
-        hit_chosen   = next_valid_q ? hit_next : 2'b00;
+        ready_chosen = loaded && ready_loaded;
+        lost_chosen  = loaded && !data_loaded;
+        hit_chosen   = loaded ? hit_loaded : 2'b00;
       end
     end
 
@@ -538,12 +547,14 @@
     end
 
     // Keep the list of bursts behind the loaded entries
-    // A queue is not picked again while its list head is being read, and only while a free
-    // entry waits for every load in flight, so that a load always lands.
+    // A queue is picked only while a free entry waits for every load in flight, so that a load
+    // always lands. While its list head is being read, the link read beside it names the first
+    // burst not yet picked, and the queue may be picked again if the list holds one.
     assign take              = load1_valid_q && load1_queue_q == queue;
     assign held              = 2'(head_valid_q) + 2'(next_valid_q) + 2'(third_valid_q);
-    assign need[queue]       = list_valid_q && !take && 3'(held) + 3'(in_flight_q) < 3'd3;
-    assign list_head[queue]  = list_head_q;
+    assign need[queue]       = list_valid_q && (!take || list_head_q != list_tail_q)
+                            && 3'(held) + 3'(in_flight_q) < 3'd3;
+    assign list_first[queue] = take ? link_next : list_head_q;
     assign list_tail[queue]  = list_tail_q;
     assign list_valid[queue] = list_valid_q;
 
