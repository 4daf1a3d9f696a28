diff -ru a/tb/rrm_agents.sv b/tb/rrm_agents.sv
--- a/tb/rrm_agents.sv
+++ b/tb/rrm_agents.sv
@@ -152,12 +152,15 @@
       pool.push_back(r);
     endfunction
 
-    // Let parked reads of one context return, or of every context when ctx is negative
-    function void unpark(int ctx);
+    // Let parked reads of one context return, or of every context when ctx is negative, and only
+    // the read of one chunk when chunk is not negative
+    function void unpark(int ctx, int chunk = -1);
       foreach (splitter[i])
-        if (ctx < 0 || splitter[i].ctx == ctx) splitter[i].parked = 0;
+        if ((ctx < 0 || splitter[i].ctx == ctx) && (chunk < 0 || splitter[i].chunk == chunk))
+          splitter[i].parked = 0;
       foreach (pool[i])
-        if (ctx < 0 || pool[i].ctx == ctx) pool[i].parked = 0;
+        if ((ctx < 0 || pool[i].ctx == ctx) && (chunk < 0 || pool[i].chunk == chunk))
+          pool[i].parked = 0;
     endfunction
 
     // Reset the controller, losing every read it holds
diff -ru a/tb/rrm_tb.sv b/tb/rrm_tb.sv
--- a/tb/rrm_tb.sv
+++ b/tb/rrm_tb.sv
@@ -193,7 +193,7 @@
   int           desc_gap_permille;
   int           feed_left;
   int           feed_outstanding;
-  longint       dfi_cycle;
+  longint       dfi_cycle [2];
   longint       reg_edge;
   longint       last_accept;
   longint       last_alloc;
@@ -281,8 +281,9 @@
   longint       retired_history[16];
   int           free_history[2][16];
 
-  // Extra aclk cycles for which both dfi clocks stay low
-  int           dfi_stop;
+  // Extra aclk cycles for which each dfi clock stays low, and the aclk cycle of its last edge
+  int           dfi_stop [2];
+  longint       dfi_edge_cycle [2];
 
   // R handshakes recorded for the symmetry sweep
   bit           record_accepts;
@@ -291,6 +292,18 @@
   // axi_rvalid by the aclk edge after which the block drove it
   bit           offer_history[HISTORY];
 
+  // The same over a whole test part, from the edge trace_start on
+  bit           trace_offers;
+  longint       trace_start;
+  bit           offer_trace[$];
+
+  // Last aclk edge that sampled axi_rready low
+  longint       rready_low_cycle;
+
+  // Bursts allocated while recording
+  bit           record_bursts;
+  rrm_burst     recorded[$];
+
   // Functional clocks held low for scan shift
   bit           functional_hold;
 
@@ -298,28 +311,29 @@
   initial begin : clock_aclk_dfi
     realtime high_time;
     realtime low_time;
-    bit      dfi_phase;
+    bit      dfi_phase [2];
     aclk      = 0;
     dfi_clk0  = 0;
     dfi_clk1  = 0;
-    dfi_phase = 0;
+    dfi_phase = '{0, 0};
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
     high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     low_time  = period_ns - high_time;
     forever begin
       // Hold aclk and both dfi clocks low while a test shifts
       if (functional_hold) begin
-        dfi_phase = 0;
+        dfi_phase = '{0, 0};
         dfi_clk0  = 0;
         dfi_clk1  = 0;
         wait (!functional_hold);
       end
       #(low_time);
-      // Hold both dfi clocks low for a requested number of aclk cycles
-      if (dfi_stop > 0 && !dfi_phase) dfi_stop--;
-      else dfi_phase = !dfi_phase;
-      dfi_clk0  = dfi_phase;
-      dfi_clk1  = dfi_phase;
+      // Hold each dfi clock low for its requested number of aclk cycles
+      for (int ch = 0; ch < 2; ch++)
+        if (dfi_stop[ch] > 0 && !dfi_phase[ch]) dfi_stop[ch]--;
+        else dfi_phase[ch] = !dfi_phase[ch];
+      dfi_clk0  = dfi_phase[0];
+      dfi_clk1  = dfi_phase[1];
       aclk      = 1;
       #(high_time);
       aclk      = 0;
@@ -335,8 +349,12 @@
   end
 
   initial begin : bench_state
-    dfi_stop       = 0;
+    dfi_stop       = '{0, 0};
+    dfi_edge_cycle = '{-1, -1};
     record_accepts = 0;
+    record_bursts  = 0;
+    trace_offers   = 0;
+    trace_start    = -1;
     scan_clk   = 0;
     test_mode  = 0;
     scan_en    = 0;
@@ -386,7 +404,7 @@
     feed_outstanding   = 1000;
     cycle              = 0;
     errors             = 0;
-    dfi_cycle          = 0;
+    dfi_cycle          = '{0, 0};
     reg_edge           = 0;
     last_accept        = -10;
     last_alloc         = -10;
@@ -440,6 +458,7 @@
     accept_count       = 0;
     functional_hold    = 0;
     offer_history      = '{default: 0};
+    rready_low_cycle   = -1;
   end
 
   // Port checks and bench models, all in one process on aclk
@@ -450,7 +469,7 @@
 
   function automatic bit channel_reset_active();
     return dfi_rise[0] < 0 || dfi_rise[1] < 0
-        || dfi_cycle <= dfi_rise[0] + 3 || dfi_cycle <= dfi_rise[1] + 3;
+        || dfi_cycle[0] <= dfi_rise[0] + 3 || dfi_cycle[1] <= dfi_rise[1] + 3;
   endfunction
 
   function automatic void check_aclk_reset();
@@ -490,6 +509,8 @@
     if (measuring && model.waiting_beats() == 0) measure_starved++;
     count_stalls(axi_rready === 1'b1 && axi_rvalid !== 1'b1);
     offer_history[int'((cycle - 1) % HISTORY)] = axi_rvalid === 1'b1;
+    if (trace_offers) offer_trace.push_back(axi_rvalid === 1'b1);
+    if (axi_rready !== 1'b1) rready_low_cycle = cycle;
     prev_rvalid = axi_rvalid;
     prev_rready = axi_rready;
     prev_rdata  = axi_rdata;
@@ -595,6 +616,7 @@
     if (control_hold && cycle >= control_cycle + 5)
       fail("allocation while CONTROL holds allocation");
     b = model.allocate(ctx, int'(desc_slot0), int'(desc_slot1), desc_epoch);
+    if (record_bursts && b != null) recorded.push_back(b);
     d = desc_accepted.size() > 0 ? desc_accepted.pop_front() : null;
     if (b != null && d != null) split_burst(d, b);
 
@@ -659,7 +681,8 @@
     return r;
   endfunction
 
-  function automatic void sample_channels();
+  // Sample each channel on its own dfi edges
+  function automatic void sample_channels(bit edges[2]);
     for (int ch = 0; ch < 2; ch++) begin
       logic             valid;
       logic [255:0]     data;
@@ -670,6 +693,7 @@
       logic             error;
       logic             epoch;
       bit               ignored;
+      if (!edges[ch]) continue;
       valid   = ch == 1 ? ch1_valid : ch0_valid;
       data    = ch == 1 ? ch1_data : ch0_data;
       ctx     = ch == 1 ? ch1_ctx : ch0_ctx;
@@ -678,8 +702,8 @@
       half    = ch == 1 ? ch1_beat : ch0_beat;
       error   = ch == 1 ? ch1_error : ch0_error;
       epoch   = ch == 1 ? ch1_epoch : ch0_epoch;
-      ignored = dfi_fall[ch] >= 0 && dfi_cycle >= dfi_fall[ch] + 3
-                && (dfi_rise[ch] < 0 || dfi_cycle <= dfi_rise[ch] + 3);
+      ignored = dfi_fall[ch] >= 0 && dfi_cycle[ch] >= dfi_fall[ch] + 3
+                && (dfi_rise[ch] < 0 || dfi_cycle[ch] <= dfi_rise[ch] + 3);
       if (valid && ch_stray[ch]) begin
         if (!ignored) fail($sformatf("bench drove a stray return on channel %0d outside its reset", ch));
       end else if (valid && ignored) begin
@@ -694,7 +718,7 @@
 
     // Mark the chunks that a channel reset cut off
     for (int ch = 0; ch < 2; ch++)
-      if (!dfi_marked[ch] && dfi_cycle >= dfi_fall[ch] + 1) begin
+      if (edges[ch] && !dfi_marked[ch] && dfi_cycle[ch] >= dfi_fall[ch] + 1) begin
         model.channel_reset(ch, dfi_fall_cycle[ch]);
         dfi_marked[ch] = 1;
       end
@@ -702,7 +726,7 @@
 
     // End a pending epoch change
     for (int ch = 0; ch < 2; ch++)
-      if (pend[ch] && pend_release[ch] >= 0 && dfi_cycle >= pend_release[ch] + 2
+      if (edges[ch] && pend[ch] && pend_release[ch] >= 0 && dfi_cycle[ch] >= pend_release[ch] + 2
           && (ch == 1 ? ch1_drained : ch0_drained) === 1'b1) begin
         pend[ch]     = 0;
         pend_end[ch] = cycle;
@@ -710,13 +734,14 @@
 
     // Release a controller with its ingress, and inject strays while it is held
     for (int ch = 0; ch < 2; ch++) begin
-      if (chan[ch].in_reset && dfi_rise[ch] >= 0 && dfi_cycle >= dfi_rise[ch] + 3) begin
+      if (!edges[ch]) continue;
+      if (chan[ch].in_reset && dfi_rise[ch] >= 0 && dfi_cycle[ch] >= dfi_rise[ch] + 3) begin
         chan[ch].in_reset = 0;
         chan[ch].release_splitter();
         stray_enable[ch] = 0;
       end
-      if (stray_enable[ch] && dfi_fall[ch] >= 0 && dfi_cycle >= dfi_fall[ch] + 3
-          && (dfi_rise[ch] < 0 || dfi_cycle <= dfi_rise[ch] + 1) && chance(600))
+      if (stray_enable[ch] && dfi_fall[ch] >= 0 && dfi_cycle[ch] >= dfi_fall[ch] + 3
+          && (dfi_rise[ch] < 0 || dfi_cycle[ch] <= dfi_rise[ch] + 1) && chance(600))
         chan[ch].stray = make_stray(ch);
     end
   endfunction
@@ -769,10 +794,14 @@
   endfunction
 
   always @(posedge aclk) begin : bench_aclk
-    bit dfi_edge;
+    bit dfi_edge [2];
     cycle++;
-    dfi_edge = dfi_clk0 === 1'b1;
-    if (dfi_edge) dfi_cycle++;
+    dfi_edge = '{dfi_clk0 === 1'b1, dfi_clk1 === 1'b1};
+    for (int ch = 0; ch < 2; ch++)
+      if (dfi_edge[ch]) begin
+        dfi_cycle[ch]++;
+        dfi_edge_cycle[ch] = cycle;
+      end
 
     // Invert an epoch bit on the edge at which the logic leaves a channel reset
     for (int ch = 0; ch < 2; ch++)
@@ -788,7 +817,7 @@
       sample_alloc();
       sample_desc();
     end
-    if (dfi_edge) sample_channels();
+    if (dfi_edge[0] || dfi_edge[1]) sample_channels(dfi_edge);
     if (areset_fall >= 0 && cycle == areset_fall + 3) begin
       model.clear();
       desc_accepted.delete();
@@ -840,8 +869,8 @@
     // Issue reads and drive the channels
     chan[0].issue();
     chan[1].issue();
-    if (dfi_edge)
-      for (int ch = 0; ch < 2; ch++) begin
+    for (int ch = 0; ch < 2; ch++)
+      if (dfi_edge[ch]) begin
         chan[ch].step();
         ch_valid[ch]   <= chan[ch].out_valid;
         ch_stray[ch]   <= chan[ch].out_stray;
@@ -999,7 +1028,7 @@
     aresetn      = 1;
     areset_rise  = cycle;
     model.epoch  = ~model.epoch;
-    pend_release = '{dfi_cycle, dfi_cycle};
+    pend_release = dfi_cycle;
   endtask
 
   // Restart the controllers so that the first beat lands in the first cycle after the reset
@@ -1014,7 +1043,7 @@
     @(negedge aclk);
     if (ch == 0) dfi_rst0_n = 0;
     else dfi_rst1_n = 0;
-    dfi_fall[ch]       = dfi_cycle;
+    dfi_fall[ch]       = dfi_cycle[ch];
     dfi_rise[ch]       = -1;
     dfi_fall_cycle[ch] = cycle;
     dfi_marked[ch]     = 0;
@@ -1025,9 +1054,9 @@
     repeat (2 * dfi_cycles) @(negedge aclk);
     if (ch == 0) dfi_rst0_n = 1;
     else dfi_rst1_n = 1;
-    dfi_rise[ch]      = dfi_cycle;
+    dfi_rise[ch]      = dfi_cycle[ch];
     epoch_flip[ch]    = cycle + 3;
-    pend_release[ch]  = dfi_cycle;
+    pend_release[ch]  = dfi_cycle[ch];
   endtask
 
   task automatic pulse_reg_reset(input int length);
@@ -1049,12 +1078,12 @@
     @(negedge aclk);
     dfi_rst0_n = 1;
     dfi_rst1_n = 1;
-    dfi_rise   = '{dfi_cycle, dfi_cycle};
+    dfi_rise   = dfi_cycle;
     repeat (16) @(negedge aclk);
     aresetn      = 1;
     areset_rise  = cycle;
     model.epoch  = 2'b11;
-    pend_release = '{dfi_cycle, dfi_cycle};
+    pend_release = dfi_cycle;
     @(negedge reg_clk);
     reg_rst_n = 1;
     reg_rise  = reg_edge;
@@ -1707,12 +1736,12 @@
     pend_release = '{-1, -1};
     wait_cycles(8);
     pulse_channel_reset(0, 6);
-    while (dfi_cycle < dfi_rise[0] + 3) @(negedge aclk);
+    while (dfi_cycle[0] < dfi_rise[0] + 3) @(negedge aclk);
     wait_cycles(8);
     aresetn      = 1;
     areset_rise  = cycle;
     model.epoch  = {!old_epoch[1], 1'b1};
-    pend_release = '{dfi_cycle, dfi_cycle};
+    pend_release = dfi_cycle;
     while (cycle < areset_rise + 2) @(negedge aclk);
     resume_controllers();
 
@@ -1765,7 +1794,7 @@
       pulse_channel_reset(ch, 12);
 
       // Offer a descriptor in the first cycle after the reset, allocated once the channel drains
-      while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+      while (dfi_cycle[ch] < dfi_rise[ch] + 3) @(negedge aclk);
       gen_delay_max = 0;
       send(directed(8'h5A, 8, interleaved_map(ch == 1), ORDER_ANY));
       feed_left = 200;
@@ -1931,7 +1960,7 @@
     // Reset the channel. The head's first two beats leave with SLVERR, and its third waits.
     accept_count = 0;
     pulse_channel_reset(ch, 4);
-    while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+    while (dfi_cycle[ch] < dfi_rise[ch] + 3) @(negedge aclk);
     waited = 0;
     while (accept_count < 2 && waited < 100) begin
       @(negedge aclk);
@@ -1975,7 +2004,7 @@
 
     for (int pulse = 0; pulse < 2; pulse++) begin
       pulse_channel_reset(1, 6);
-      while (dfi_cycle < dfi_rise[1] + 3) @(negedge aclk);
+      while (dfi_cycle[1] < dfi_rise[1] + 3) @(negedge aclk);
       wait_cycles(6);
       if (!pend[1] || ch1_drained !== 1'b0) fail("reset_dfi: channel 1 drained with a read in the splitter");
     end
@@ -2639,7 +2668,7 @@
       pulse_channel_reset(ch, 12);
 
       // Read STATUS in the first reg_clk cycle after the channel leaves its reset
-      while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+      while (dfi_cycle[ch] < dfi_rise[ch] + 3) @(negedge aclk);
       @(negedge reg_clk);
       chained_access(0, ADDR_STATUS, '0, value, req_cycle, length);
       if (!status_seen(value, req_cycle - COUNTER_LAG))
@@ -2852,7 +2881,7 @@
             expect_freeze_status(frozen, $sformatf("freeze_status, %s, during dfi_rst%0d_n", state, ch));
           end
         join
-        while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+        while (dfi_cycle[ch] < dfi_rise[ch] + 3) @(negedge aclk);
         expect_freeze_status(frozen, $sformatf("freeze_status, %s, after dfi_rst%0d_n", state, ch));
         wait_pending_end(ch, 400, "freeze_status");
       end
@@ -2974,12 +3003,61 @@
     wait_allocated(model.count[CNT_BURSTS] + 1, 200, waited);
     wait_cycles(12);
     while (dfi_clk0 !== 1'b1) @(negedge aclk);
-    dfi_stop = cycles;
+    dfi_stop = '{cycles, cycles};
     unpark(-1);
-    while (dfi_stop > 0) @(negedge aclk);
+    while (dfi_stop[0] > 0 || dfi_stop[1] > 0) @(negedge aclk);
     wait_idle(600, "dfi clock stop");
   endtask
 
+  // Tell whether the aclk edge just past was a dfi edge of channel ch
+  function automatic bit dfi_high(int ch);
+    return (ch == 1 ? dfi_clk1 : dfi_clk0) === 1'b1;
+  endfunction
+
+  // Name the aclk edges on which each dfi clock rises
+  function automatic string dfi_phases();
+    string half[2];
+    for (int ch = 0; ch < 2; ch++)
+      if (dfi_edge_cycle[ch] % 2 == 0) half[ch] = "even";
+      else half[ch] = "odd";
+    return $sformatf("dfi_clk0 rises on %s aclk edges, dfi_clk1 on %s", half[0], half[1]);
+  endfunction
+
+  // Hold one dfi clock low for extra aclk cycles, which after an odd count moves its edges to the
+  // other half of the aclk edges. The hold starts only after a dfi edge that captured no beat and
+  // launched none, since the clock may not stop while a return is in flight.
+  task automatic hold_dfi_clock(input int ch, input int cycles, input string when);
+    bit    held;
+    int    quiet;
+    int    waited;
+    string length;
+
+    // Wait for a quiet edge
+    held          = chan[ch].hold;
+    chan[ch].hold = 1;
+    quiet         = 0;
+    waited        = 0;
+    while (quiet < 2 && waited < 200) begin
+      @(negedge aclk);
+      waited++;
+      if (dfi_high(ch)) quiet = ch_valid[ch] === 1'b0 ? quiet + 1 : 0;
+    end
+    if (quiet < 2) begin
+      fail($sformatf("%s: channel %0d kept returning, so dfi_clk%0d was not held", when, ch, ch));
+      chan[ch].hold = held;
+      return;
+    end
+
+    // Hold the clock
+    dfi_stop[ch] = cycles;
+    while (dfi_stop[ch] > 0) @(negedge aclk);
+    while (!dfi_high(ch)) @(negedge aclk);
+    chan[ch].hold = held;
+    if (cycles == 1) length = "one extra aclk cycle";
+    else length = $sformatf("%0d extra aclk cycles", cycles);
+    report($sformatf("%s: dfi_clk%0d held low for %s, %s", when, ch, length, dfi_phases()));
+  endtask
+
   // Time one pair of bursts in a queue. Burst A returns on the other channel
   // with chunk 0 last, so it leaves back to back from the slices, and burst B
   // returns on the given channel a set delay after A is let go. The R
@@ -3118,11 +3196,13 @@
   endtask
 
   // One release of a paired case: a controller lets the reads of one burst go, so that the lower
-  // half of the first of them is captured on the given edge, counted in aclk cycles from edge 0
+  // half of the first of them is captured on the given edge, counted in aclk cycles from edge 0.
+  // A chunk that is not negative lets go the read of that chunk alone.
   typedef struct {
     int burst;
     int channel;
     int capture;
+    int chunk;
   } release_t;
 
   // Count the parked reads that the controllers could return at once
@@ -3136,14 +3216,17 @@
   endfunction
 
   // Run one paired case. The reads of every burst are parked, then let go channel by channel so
-  // that each controller returns them back to back from its edge. Edge 0 is four aclk cycles
-  // after the dfi edge found here, because a controller chooses a beat on the dfi edge before
-  // the one that captures it.
+  // that each controller returns them back to back from its edge. The earliest release is four
+  // aclk cycles after a dfi edge of its channel found here, because a controller chooses a beat
+  // on the dfi edge before the one that captures it. Releases on the other channel must fall on
+  // its own edges, which paired_captures checks.
   task automatic paired_case(input string name, input rrm_desc bursts[$], input release_t releases[$],
                              output rrm_burst placed[$], output longint first_edge);
     int     taken[QUEUES];
     int     reads;
+    int     first;
     int     last;
+    int     lead;
     int     waited;
     longint allocated;
 
@@ -3186,13 +3269,19 @@
     end
 
     // Let the reads go on their edges
-    last = 0;
-    foreach (releases[i]) if (releases[i].capture > last) last = releases[i].capture;
-    while (dfi_clk0 !== 1'b1) @(negedge aclk);
-    first_edge = cycle + 4;
-    for (int offset = 0; offset <= last; offset++) begin
+    lead = 0;
+    last = releases[0].capture;
+    foreach (releases[i]) begin
+      if (releases[i].capture < releases[lead].capture) lead = i;
+      if (releases[i].capture > last) last = releases[i].capture;
+    end
+    first = releases[lead].capture;
+    while (!dfi_high(releases[lead].channel)) @(negedge aclk);
+    first_edge = cycle + 4 - first;
+    for (int offset = first; offset <= last; offset++) begin
       foreach (releases[i])
-        if (releases[i].capture == offset) chan[releases[i].channel].unpark(placed[releases[i].burst].ctx);
+        if (releases[i].capture == offset)
+          chan[releases[i].channel].unpark(placed[releases[i].burst].ctx, releases[i].chunk);
       @(negedge aclk);
     end
     wait_idle(400, name);
@@ -3210,7 +3299,7 @@
       b        = placed[releases[i].burst];
       edge_now = releases[i].capture;
       for (int k = 0; k < b.chunks; k++) begin
-        if (b.map[k] != releases[i].channel) continue;
+        if (b.map[k] != releases[i].channel || (releases[i].chunk >= 0 && k != releases[i].chunk)) continue;
         for (int half = 0; half < 2 && 2 * k + half < b.beats; half++) begin
           longint taken;
           taken = b.arrival[2 * k + half] - first_edge;
@@ -3226,19 +3315,15 @@
     return good;
   endfunction
 
-  // Report the R cycles of a case, counted from edge 0, and check the bypass rule for each beat
-  // that was deliverable at its capture: it is offered at most BYPASS_CYCLES after that edge, or
-  // the R channel carries another beat in every cycle from that limit until its offer. A beat is
-  // offered on the edge before its handshake, since axi_rready stays high.
+  // Report the R cycles of a case, counted from edge 0, and check the bypass limit of each beat
+  // that was deliverable at its capture
   function automatic int paired_offers(string name, rrm_burst placed[$], longint first_edge);
     string  text;
     string  idle;
     longint first_offer;
     longint last_offer;
-    int     checked;
     first_offer = -1;
     last_offer  = -1;
-    checked     = 0;
 
     // List the offers of each burst
     text = "";
@@ -3259,33 +3344,136 @@
     // List the idle R cycles
     idle = "";
     for (longint c = first_offer; c <= last_offer; c++)
-      if (!offer_history[int'(c % HISTORY)]) idle = {idle, $sformatf(" %0d", c - first_edge)};
+      if (offered_after(c) != 1) idle = {idle, $sformatf(" %0d", c - first_edge)};
     if (idle == "") idle = " none";
     report($sformatf("%s: beats captured/offered after edge, %s; axi_rvalid low after edge%s", name, text, idle));
+    return check_bypass(name, placed, first_edge);
+  endfunction
 
-    // Check the bypass rule
-    foreach (placed[i]) begin
-      rrm_burst b;
-      b = placed[i];
-      for (int beat = 0; beat < b.beats; beat++) begin
+  // Tell whether axi_rvalid was high after an aclk edge, or -1 once that edge is no longer known
+  function automatic int offered_after(longint at);
+    int index;
+    if (trace_start >= 0 && at >= trace_start && at - trace_start < offer_trace.size()) begin
+      index = int'(at - trace_start);
+      return offer_trace[index] ? 1 : 0;
+    end
+    if (at >= 0 && at < cycle && cycle - at < HISTORY) return offer_history[int'(at % HISTORY)] ? 1 : 0;
+    return -1;
+  endfunction
+
+  // Find the contention that a late beat met among the given bursts. Return the clause found, 1 for
+  // a late beat ahead of it in its queue, 2 for a late beat of another queue deliverable no later,
+  // 3 for a busy R channel, 0 for none and -1 when the R channel of a deciding cycle is no longer
+  // known.
+  function automatic int contention(rrm_burst x, int beat, rrm_burst bursts[$], longint first_edge,
+                                    output string found);
+    longint limit;
+    longint offer;
+    limit = x.arrival[beat] + BYPASS_CYCLES;
+    offer = x.accept_cycle[beat] - 1;
+
+    // Find a late beat ahead of it
+    foreach (bursts[i]) begin
+      rrm_burst y;
+      y = bursts[i];
+      for (int other = 0; other < y.beats; other++) begin
+        longint taken;
+        taken = y.accept_cycle[other] - 1;
+        if (taken <= limit) continue;
+        if (y.id[3:0] == x.id[3:0] && (y.serial < x.serial || (y == x && other < beat))) begin
+          found = $sformatf("earlier beat %0d of %s offered after edge %0d", other, y.name(), taken - first_edge);
+          return 1;
+        end
+        if (y.id[3:0] != x.id[3:0] && y.deliverable_at[other] >= 0
+            && y.deliverable_at[other] <= x.deliverable_at[beat]) begin
+          found = $sformatf("beat %0d of %s, deliverable on edge %0d, offered after edge %0d", other, y.name(),
+                            y.deliverable_at[other] - first_edge, taken - first_edge);
+          return 2;
+        end
+      end
+    end
+
+    // Find an idle R cycle
+    for (longint c = limit; c < offer; c++) begin
+      int busy;
+      busy = offered_after(c);
+      if (busy < 0) begin
+        found = $sformatf("axi_rvalid after edge %0d is no longer known", c - first_edge);
+        return -1;
+      end
+      if (busy == 0) begin
+        found = $sformatf("axi_rvalid low after edge %0d", c - first_edge);
+        return 0;
+      end
+    end
+    if (offer - 1 == limit) found = $sformatf("axi_rvalid high with another beat after edge %0d", limit - first_edge);
+    else found = $sformatf("axi_rvalid high with other beats after edges %0d to %0d", limit - first_edge,
+                           offer - 1 - first_edge);
+    return 3;
+  endfunction
+
+  // Check the bypass limit of every beat that was deliverable at the edge that captured it, with
+  // edges counted from first_edge. A beat counts as offered on the edge before its handshake, so
+  // axi_rready must have stayed high from the first capture on.
+  function automatic int check_bypass(string name, rrm_burst bursts[$], longint first_edge);
+    longint earliest;
+    int     checked;
+    int     late;
+    int     excused[4];
+    earliest = -1;
+    checked  = 0;
+    late     = 0;
+    excused  = '{0, 0, 0, 0};
+
+    // Require finished traffic
+    foreach (bursts[i])
+      for (int beat = 0; beat < bursts[i].beats; beat++) begin
+        if (bursts[i].accept_cycle[beat] < 0) begin
+          fail($sformatf("%s: beat %0d of %s has not left, so the bypass limit cannot be judged", name, beat,
+                         bursts[i].name()));
+          return 0;
+        end
+        if (bursts[i].arrival[beat] >= 0 && (earliest < 0 || bursts[i].arrival[beat] < earliest))
+          earliest = bursts[i].arrival[beat];
+      end
+    if (earliest >= 0 && rready_low_cycle >= earliest) begin
+      fail($sformatf("%s: axi_rready low on edge %0d, so the bypass limit cannot be judged", name,
+                     rready_low_cycle - first_edge));
+      return 0;
+    end
+
+    // Judge each beat
+    foreach (bursts[i]) begin
+      rrm_burst x;
+      x = bursts[i];
+      for (int beat = 0; beat < x.beats; beat++) begin
         longint limit;
         longint offer;
-        if (b.arrival[beat] < 0 || b.deliverable_at[beat] != b.arrival[beat]) continue;
+        int     kind;
+        string  found;
+        if (x.arrival[beat] < 0 || x.deliverable_at[beat] != x.arrival[beat]) continue;
         checked++;
-        limit = b.arrival[beat] + BYPASS_CYCLES;
-        offer = b.accept_cycle[beat] - 1;
-        if (cycle - limit >= HISTORY) begin
-          fail($sformatf("%s: beat %0d of %s is too old to check", name, beat, b.name()));
-          continue;
-        end
-        for (longint c = limit; c < offer; c++)
-          if (!offer_history[int'(c % HISTORY)]) begin
-            fail($sformatf("%s: beat %0d of %s captured on edge %0d and offered after edge %0d, with axi_rvalid low after edge %0d",
-                           name, beat, b.name(), b.arrival[beat] - first_edge, offer - first_edge, c - first_edge));
-            break;
-          end
+        limit = x.arrival[beat] + BYPASS_CYCLES;
+        offer = x.accept_cycle[beat] - 1;
+        if (offer <= limit) continue;
+        late++;
+        kind = contention(x, beat, bursts, first_edge, found);
+        if (kind > 0) begin
+          excused[kind]++;
+          if (late <= 8)
+            report($sformatf("%s: beat %0d of %s captured on edge %0d and offered after edge %0d, past its limit %0d, met contention: %s",
+                             name, beat, x.name(), x.arrival[beat] - first_edge, offer - first_edge, limit - first_edge, found));
+        end else if (kind < 0) begin
+          fail($sformatf("%s: beat %0d of %s offered after edge %0d, past its limit %0d, cannot be judged: %s",
+                         name, beat, x.name(), offer - first_edge, limit - first_edge, found));
+        end else begin
+          fail($sformatf("%s: beat %0d of %s captured on edge %0d and offered after edge %0d, past its limit %0d with no contention: %s",
+                         name, beat, x.name(), x.arrival[beat] - first_edge, offer - first_edge, limit - first_edge, found));
+        end
       end
     end
+    report($sformatf("%s: %0d beats deliverable at capture checked against the bypass limit, %0d late, of which %0d behind their queue, %0d behind another queue and %0d on a busy R channel",
+                     name, checked, late, excused[1], excused[2], excused[3]));
     return checked;
   endfunction
 
@@ -3299,8 +3487,8 @@
     longint   first_edge;
     longint   offer[2];
     bursts.push_back(directed(id, 4, first_channel == 1 ? 32'h1 : 32'h2, ORDER_FORWARD));
-    releases.push_back(release_t'{0, first_channel, 0});
-    releases.push_back(release_t'{0, 1 - first_channel, 2});
+    releases.push_back(release_t'{0, first_channel, 0, -1});
+    releases.push_back(release_t'{0, 1 - first_channel, 2, -1});
     paired_case(name, bursts, releases, placed, first_edge);
     if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
     checked += paired_offers(name, placed, first_edge);
@@ -3323,8 +3511,8 @@
     longint   first_edge;
     bursts.push_back(directed(first_id, 4, first_channel == 1 ? '1 : '0, ORDER_FORWARD));
     bursts.push_back(directed(second_id, 4, first_channel == 1 ? '0 : '1, ORDER_FORWARD));
-    releases.push_back(release_t'{0, first_channel, 0});
-    releases.push_back(release_t'{1, 1 - first_channel, 0});
+    releases.push_back(release_t'{0, first_channel, 0, -1});
+    releases.push_back(release_t'{1, 1 - first_channel, 0, -1});
     paired_case(name, bursts, releases, placed, first_edge);
     if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
     checked += paired_offers(name, placed, first_edge);
@@ -3339,8 +3527,8 @@
     rrm_burst placed[$];
     longint   first_edge;
     bursts.push_back(directed(id, 6, first_channel == 1 ? 32'h5 : 32'h2, ORDER_FORWARD));
-    releases.push_back(release_t'{0, first_channel, 0});
-    releases.push_back(release_t'{0, 1 - first_channel, 2});
+    releases.push_back(release_t'{0, first_channel, 0, -1});
+    releases.push_back(release_t'{0, 1 - first_channel, 2, -1});
     paired_case(name, bursts, releases, placed, first_edge);
     if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
     checked += paired_offers(name, placed, first_edge);
@@ -3356,9 +3544,9 @@
     longint   first_edge;
     bursts.push_back(directed(id, 3, first_channel == 1 ? 32'h1 : 32'h2, ORDER_FORWARD));
     bursts.push_back(directed(id, 1, first_channel == 1 ? '1 : '0, ORDER_FORWARD));
-    releases.push_back(release_t'{0, first_channel, 0});
-    releases.push_back(release_t'{0, 1 - first_channel, 2});
-    releases.push_back(release_t'{1, first_channel, 4});
+    releases.push_back(release_t'{0, first_channel, 0, -1});
+    releases.push_back(release_t'{0, 1 - first_channel, 2, -1});
+    releases.push_back(release_t'{1, first_channel, 4, -1});
     paired_case(name, bursts, releases, placed, first_edge);
     if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
     checked += paired_offers(name, placed, first_edge);
@@ -3382,8 +3570,8 @@
     for (int phase = 0; phase < 2; phase++) begin
       // Move the dfi edges by one aclk cycle
       if (phase == 1) begin
-        dfi_stop = 1;
-        while (dfi_stop > 0) @(negedge aclk);
+        dfi_stop = '{1, 1};
+        while (dfi_stop[0] > 0 || dfi_stop[1] > 0) @(negedge aclk);
         wait_cycles(8);
       end
       while (dfi_clk0 !== 1'b1) @(negedge aclk);
@@ -3416,6 +3604,110 @@
     check_counters("paired_handoff");
   endtask
 
+  // A 6-beat burst with chunk 0 on the free channel and chunks 1 and 2 on the held one, and a
+  // 2-beat burst of another queue on the free channel, with the channels on alternate edges. The
+  // held channel captures beats 2 to 5 on edges -8, -6, 0 and 2, and the free channel beats 0 and
+  // 1 on edges -5 and -3, then the other burst on -1 and 1. Beat 4 is deliverable at its capture
+  // and meets both of its hand-off cycles while the other queue competes for the R channel.
+  task automatic missed_match_case(input bit [3:0] queue, input bit [3:0] other, input int held,
+                                   input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    int       free;
+    free = 1 - held;
+    if (dfi_edge_cycle[0] % 2 == dfi_edge_cycle[1] % 2) begin
+      fail($sformatf("%s: both channels capture on the same aclk edges", name));
+      return;
+    end
+    bursts.push_back(directed({4'h7, queue}, 6, held == 1 ? 32'h6 : 32'h1, ORDER_FORWARD));
+    bursts.push_back(directed({4'h7, other}, 2, held == 1 ? 32'h0 : 32'h1, ORDER_FORWARD));
+    releases.push_back(release_t'{0, held, -8, 1});
+    releases.push_back(release_t'{0, free, -5, 0});
+    releases.push_back(release_t'{1, free, -1, -1});
+    releases.push_back(release_t'{0, held, 0, 2});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+  endtask
+
+  // Random traffic in every queue with the bypass on and axi_rready high, checked once all of it
+  // has left
+  task automatic missed_match_random(input int length);
+    int checked;
+    set_channels(2, 8, 1, 200);
+    gen_ids.delete();
+    gen_beats          = '{1, 2, 2, 3, 4, 4, 5, 6, 8, 8, 12, 16};
+    gen_map_kind       = MAP_RANDOM;
+    gen_order          = -1;
+    gen_error_permille = 0;
+    gen_delay_max      = 0;
+    desc_gap_permille  = 800;
+    rready_permille    = 1000;
+
+    // Record bursts and R cycles
+    recorded.delete();
+    offer_trace.delete();
+    trace_start    = cycle;
+    trace_offers   = 1;
+    record_bursts  = 1;
+    report($sformatf("missed_match: random traffic for %0d cycles, %s", length, dfi_phases()));
+    feed_left   = -1;
+    desc_enable = 1;
+    wait_cycles(length);
+    feed_left = 0;
+    wait_idle(4000, "missed_match random");
+    record_bursts = 0;
+    trace_offers  = 0;
+    report($sformatf("missed_match: %0d bursts of random traffic done", recorded.size()));
+
+    // Check the recorded beats
+    checked = check_bypass("missed_match random", recorded, 0);
+    if (checked == 0) fail("missed_match random: no beat was deliverable at its capture");
+    recorded.delete();
+    offer_trace.delete();
+    trace_start       = -1;
+    desc_gap_permille = 0;
+    set_channels(4, 4, 1, 0);
+  endtask
+
+  // Beats deliverable at their capture with the two channels on alternate aclk edges. The case
+  // runs with each channel held in turn and the maps mirrored, in three pairs of queues, and
+  // random traffic follows the first round.
+  task automatic test_missed_match();
+    int queues[3];
+    int checked;
+    int cases;
+    set_channels(4, 4, 1, 0);
+    rready_permille = 1000;
+    queues  = '{8, 2, 15};
+    checked = 0;
+    cases   = 0;
+    write_register(ADDR_CONTROL, 32'h1);
+    wait_idle(600, "missed_match");
+
+    for (int held = 1; held >= 0; held--) begin
+      // Move one channel to the other aclk edges
+      hold_dfi_clock(held, 1, "missed_match");
+      foreach (queues[i]) begin
+        bit [3:0] queue;
+        bit [3:0] other;
+        queue = 4'(queues[i]);
+        other = 4'(queues[i] + 5);
+        missed_match_case(queue, other, held,
+                          $sformatf("missed_match queue %0d and %0d, channel %0d held", queue, other, held), checked);
+        cases++;
+      end
+      if (held == 1) missed_match_random(3000);
+      hold_dfi_clock(held, 1, "missed_match");
+    end
+    report($sformatf("missed_match: %0d cases, %0d beats checked against the bypass limit", cases, checked));
+    if (checked == 0) fail("missed_match: no beat was checked");
+    if (dfi_edge_cycle[0] % 2 != dfi_edge_cycle[1] % 2) fail("missed_match: the channels still capture on alternate edges");
+    check_counters("missed_match");
+  endtask
+
   // Pulse scan_clk once at 100 MHz, so that inputs driven before the call change after its
   // falling edge
   task automatic shift_cycle();
@@ -3478,7 +3770,7 @@
     // Note every reset as asserted
     areset_fall    = cycle;
     areset_rise    = -1;
-    dfi_fall       = '{dfi_cycle, dfi_cycle};
+    dfi_fall       = dfi_cycle;
     dfi_rise       = '{-1, -1};
     dfi_fall_cycle = '{cycle, cycle};
     pend           = '{1, 1};
@@ -3635,7 +3927,7 @@
           quiesce_descriptors("random");
           stray_enable[ch] = 1;
           pulse_channel_reset(ch, urange(4, 16));
-          while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+          while (dfi_cycle[ch] < dfi_rise[ch] + 3) @(negedge aclk);
         end
         2: begin
           report("random: aresetn");
@@ -3681,6 +3973,7 @@
       "random":       return 80000;
       "latency":      return 100000;
       "paired_handoff": return 30000;
+      "missed_match": return 30000;
       "shift_inputs": return 20000;
       default:        return 50000;
     endcase
@@ -3715,6 +4008,7 @@
       "freeze_status": test_freeze_status();
       "latency":      test_latency();
       "paired_handoff": test_paired_handoff();
+      "missed_match": test_missed_match();
       "shift_inputs": test_shift_inputs();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", name));
