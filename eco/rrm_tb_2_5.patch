--- a/tb/rrm_tb.sv
+++ b/tb/rrm_tb.sv
@@ -3708,6 +3708,165 @@
     check_counters("missed_match");
   endtask
 
+  // Short bursts of one queue ahead of a 2-beat burst that waits in the queue's list. The
+  // short bursts take the queue's three entries, and the rest of them and the 2-beat burst go
+  // to the list. Each short burst is returned on its channel, its discarded upper half too, and
+  // the 2-beat burst's lower half is captured on edge 0, after the short bursts' beats, so its
+  // first beat is deliverable at its capture while the short bursts drain and the loader brings
+  // it forward.
+  task automatic loaded_case(input bit [3:0] queue, input int channels[$], input int captures[$],
+                             input int last_channel, input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    foreach (channels[i]) begin
+      bursts.push_back(directed({4'hb, queue}, 1, channels[i] == 1 ? 32'h1 : 32'h0, ORDER_FORWARD));
+      releases.push_back(release_t'{i, channels[i], captures[i], -1});
+    end
+    bursts.push_back(directed({4'hb, queue}, 2, last_channel == 1 ? 32'h1 : 32'h0, ORDER_FORWARD));
+    releases.push_back(release_t'{channels.size(), last_channel, 0, -1});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+  endtask
+
+  // Draw a placement of short bursts: a channel for each, and for each channel the order of its
+  // bursts and a gap of zero or one dfi cycle before each. The last capture on the 2-beat
+  // burst's channel is edge -4, and on the other channel edge 0 in phase or edge -1 a cycle
+  // apart.
+  task automatic loaded_draw(input int count, input int last_channel, input bit apart,
+                             output int channels[$], output int captures[$]);
+    int order[$];
+    int next[2];
+    channels.delete();
+    captures.delete();
+    for (int i = 0; i < count; i++) begin
+      channels.push_back(urange(0, 1));
+      captures.push_back(0);
+      order.push_back(i);
+    end
+    order.shuffle();
+    next[last_channel]     = -4;
+    next[1 - last_channel] = apart ? -1 : 0;
+    foreach (order[k]) begin
+      int i;
+      i = order[k];
+      next[channels[i]] -= 2 * urange(0, 1);
+      captures[i] = next[channels[i]];
+      next[channels[i]] -= 4;
+    end
+  endtask
+
+  // Random traffic of mostly 1-beat bursts in a few queues, returned out of order with the
+  // bypass on and axi_rready high, checked once all of it has left
+  task automatic loaded_random(input int queues, input int length, input string phase);
+    int checked;
+    set_channels(2, 12, 4, 100);
+    gen_ids.delete();
+    for (int queue = 0; queue < queues; queue++) gen_ids.push_back(8'(16 * queue + 5 * queue + 1));
+    gen_beats          = '{1, 1, 1, 1, 2, 2, 3, 4};
+    gen_map_kind       = MAP_RANDOM;
+    gen_order          = -1;
+    gen_error_permille = 0;
+    gen_delay_max      = 0;
+    desc_gap_permille  = 0;
+    rready_permille    = 1000;
+
+    // Record bursts and R cycles
+    recorded.delete();
+    offer_trace.delete();
+    trace_start   = cycle;
+    trace_offers  = 1;
+    record_bursts = 1;
+    report($sformatf("loaded_burst: random short bursts in %0d %s for %0d cycles, channels %s", queues,
+                     queues == 1 ? "queue" : "queues", length, phase));
+    feed_left   = -1;
+    desc_enable = 1;
+    wait_cycles(length);
+    feed_left = 0;
+    wait_idle(4000, "loaded_burst random");
+    record_bursts = 0;
+    trace_offers  = 0;
+
+    // Check the recorded beats
+    checked = check_bypass($sformatf("loaded_burst random, %0d %s, channels %s", queues,
+                                     queues == 1 ? "queue" : "queues", phase), recorded, 0);
+    if (checked == 0) fail("loaded_burst random: no beat was deliverable at its capture");
+    recorded.delete();
+    offer_trace.delete();
+    trace_start = -1;
+    set_channels(4, 4, 1, 0);
+  endtask
+
+  // The two placements of three 1-beat bursts in the interface's terms, with the channels in
+  // phase and then a cycle apart, in two queues with the channels swapped, random placements of
+  // three to five short bursts after them, and random traffic of short bursts in one and in
+  // four queues. Every beat deliverable at its capture is checked against the bypass limit,
+  // with the interface's three clauses of contention.
+  task automatic test_loaded_burst();
+    int queues[2];
+    int checked;
+    int cases;
+    set_channels(4, 4, 1, 0);
+    rready_permille = 1000;
+    queues  = '{3, 12};
+    checked = 0;
+    cases   = 0;
+    write_register(ADDR_CONTROL, 32'h1);
+    wait_idle(600, "loaded_burst");
+    if (dfi_edge_cycle[0] % 2 != dfi_edge_cycle[1] % 2) fail("loaded_burst: the channels do not start in phase");
+
+    for (int apart = 0; apart < 2; apart++) begin
+      string phase;
+      // Move channel 1 to the other aclk edges
+      if (apart == 1) hold_dfi_clock(1, 1, "loaded_burst");
+      phase = apart ? "a cycle apart" : "in phase";
+      foreach (queues[i]) begin
+        bit [3:0] queue;
+        queue = 4'(queues[i]);
+        for (int swap = 0; swap < 2; swap++) begin
+          int    a;
+          int    b;
+          int    channels[$];
+          int    captures[$];
+          string where;
+          // The 2-beat burst and the second and third short bursts on channel b
+          b     = 1 - swap;
+          a     = swap;
+          where = $sformatf("loaded_burst queue %0d, channels %s, 2-beat burst on channel %0d", queue, phase, b);
+          channels = '{a, b, b};
+          captures = apart ? '{-3, -12, -8} : '{-4, -12, -8};
+          loaded_case(queue, channels, captures, b, {where, ", first placement"}, checked);
+          channels = '{a, b, a};
+          captures = apart ? '{-1, -4, -5} : '{-2, -4, -6};
+          loaded_case(queue, channels, captures, b, {where, ", second placement"}, checked);
+          cases += 2;
+        end
+      end
+      for (int k = 0; k < 24; k++) begin
+        int last_channel;
+        int channels[$];
+        int captures[$];
+        int count;
+        count        = 3 + k % 3;
+        last_channel = urange(0, 1);
+        loaded_draw(count, last_channel, apart == 1, channels, captures);
+        loaded_case(4'(queues[k % 2]), channels, captures, last_channel,
+                    $sformatf("loaded_burst random placement %0d, %0d short bursts, channels %s", k, count, phase),
+                    checked);
+        cases++;
+      end
+      loaded_random(1, 3000, phase);
+      loaded_random(4, 3000, phase);
+      if (apart == 1) hold_dfi_clock(1, 1, "loaded_burst");
+    end
+    report($sformatf("loaded_burst: %0d cases, %0d beats checked against the bypass limit", cases, checked));
+    if (checked == 0) fail("loaded_burst: no beat was checked");
+    if (dfi_edge_cycle[0] % 2 != dfi_edge_cycle[1] % 2) fail("loaded_burst: the channels end apart");
+    check_counters("loaded_burst");
+  endtask
+
   // Pulse scan_clk once at 100 MHz, so that inputs driven before the call change after its
   // falling edge
   task automatic shift_cycle();
@@ -3974,6 +4133,7 @@
       "latency":      return 100000;
       "paired_handoff": return 30000;
       "missed_match": return 30000;
+      "loaded_burst": return 60000;
       "shift_inputs": return 20000;
       default:        return 50000;
     endcase
@@ -4009,6 +4169,7 @@
       "latency":      test_latency();
       "paired_handoff": test_paired_handoff();
       "missed_match": test_missed_match();
+      "loaded_burst": test_loaded_burst();
       "shift_inputs": test_shift_inputs();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", name));
