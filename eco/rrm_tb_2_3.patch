diff -ru a/tb/rrm_ref_model.sv b/tb/rrm_ref_model.sv
--- a/tb/rrm_ref_model.sv
+++ b/tb/rrm_ref_model.sv
@@ -107,6 +107,7 @@
     longint      deadline[64];
     longint      source[64];
     longint      deliverable_at[64];
+    longint      accept_cycle[64];
 
     int          deliverable;
     int          next_beat;
@@ -133,6 +134,7 @@
         deadline[h]       = -1;
         source[h]         = -1;
         deliverable_at[h] = -1;
+        accept_cycle[h]   = -1;
       end
       deliverable = 0;
       next_beat   = 0;
@@ -595,6 +597,9 @@
         if (limit - taken < least_margin) least_margin = limit - taken;
       end
 
+      // Record the handshake
+      b.accept_cycle[beat] = cycle;
+
       // Free the slot once the chunk has left, and the burst with its last beat
       b.next_beat++;
       if (beat % 2 == 1 || beat == b.beats - 1) free_slot(b.map[beat / 2], b.chunk_slot[beat / 2]);
diff -ru a/tb/rrm_tb.sv b/tb/rrm_tb.sv
--- a/tb/rrm_tb.sv
+++ b/tb/rrm_tb.sv
@@ -288,6 +288,12 @@
   bit           record_accepts;
   longint       accept_cycles[$];
 
+  // axi_rvalid by the aclk edge after which the block drove it
+  bit           offer_history[HISTORY];
+
+  // Functional clocks held low for scan shift
+  bit           functional_hold;
+
   // Generate aclk and both dfi clocks in one loop, so every second aclk edge is a dfi edge
   initial begin : clock_aclk_dfi
     realtime high_time;
@@ -301,6 +307,13 @@
     high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     low_time  = period_ns - high_time;
     forever begin
+      // Hold aclk and both dfi clocks low while a test shifts
+      if (functional_hold) begin
+        dfi_phase = 0;
+        dfi_clk0  = 0;
+        dfi_clk1  = 0;
+        wait (!functional_hold);
+      end
       #(low_time);
       // Hold both dfi clocks low for a requested number of aclk cycles
       if (dfi_stop > 0 && !dfi_phase) dfi_stop--;
@@ -313,11 +326,12 @@
     end
   end
 
-  // Offset reg_clk by an odd amount to keep its edges away from aclk edges
+  // Offset reg_clk by an odd amount to keep its edges away from aclk edges, and hold it low
+  // with the other functional clocks
   initial begin : clock_reg
     reg_clk = 0;
     #3.217;
-    forever #5.0 reg_clk = !reg_clk;
+    forever #5.0 reg_clk = !reg_clk && !functional_hold;
   end
 
   initial begin : bench_state
@@ -424,6 +438,8 @@
     accept_first       = 0;
     accept_last        = 0;
     accept_count       = 0;
+    functional_hold    = 0;
+    offer_history      = '{default: 0};
   end
 
   // Port checks and bench models, all in one process on aclk
@@ -473,6 +489,7 @@
     if (measuring && axi_rready === 1'b1) measure_ready++;
     if (measuring && model.waiting_beats() == 0) measure_starved++;
     count_stalls(axi_rready === 1'b1 && axi_rvalid !== 1'b1);
+    offer_history[int'((cycle - 1) % HISTORY)] = axi_rvalid === 1'b1;
     prev_rvalid = axi_rvalid;
     prev_rready = axi_rready;
     prev_rdata  = axi_rdata;
@@ -3080,6 +3097,13 @@
       send(cases[i]);
       wait_idle(600, $sformatf("latency case %0d without bypass", i));
     end
+
+    // Send an in-order burst through every queue, so that every queue's match meets the
+    // disabled bypass
+    for (int queue = 0; queue < QUEUES; queue++) begin
+      send(directed(8'({4'h3, 4'(queue)}), 4, interleaved_map(0), ORDER_FORWARD));
+      wait_idle(600, $sformatf("queue %0d without bypass", queue));
+    end
     read_register(6'(ADDR_BEATS + CNT_BYPASS), bypass_after);
     if (bypass_after != bypass_before) fail("BYPASS_BEATS counted with the bypass disabled");
     model.latency_armed = 0;
@@ -3093,6 +3117,463 @@
     check_counters("latency");
   endtask
 
+  // One release of a paired case: a controller lets the reads of one burst go, so that the lower
+  // half of the first of them is captured on the given edge, counted in aclk cycles from edge 0
+  typedef struct {
+    int burst;
+    int channel;
+    int capture;
+  } release_t;
+
+  // Count the parked reads that the controllers could return at once
+  function automatic int parked_ready();
+    int count;
+    count = 0;
+    for (int ch = 0; ch < 2; ch++)
+      foreach (chan[ch].pool[i])
+        if (chan[ch].pool[i].parked && chan[ch].pool[i].ready_cycle <= cycle) count++;
+    return count;
+  endfunction
+
+  // Run one paired case. The reads of every burst are parked, then let go channel by channel so
+  // that each controller returns them back to back from its edge. Edge 0 is four aclk cycles
+  // after the dfi edge found here, because a controller chooses a beat on the dfi edge before
+  // the one that captures it.
+  task automatic paired_case(input string name, input rrm_desc bursts[$], input release_t releases[$],
+                             output rrm_burst placed[$], output longint first_edge);
+    int     taken[QUEUES];
+    int     reads;
+    int     last;
+    int     waited;
+    longint allocated;
+
+    // Park every read of the case
+    allocated = model.count[CNT_BURSTS];
+    reads     = 0;
+    foreach (bursts[i]) begin
+      bursts[i].park = 1;
+      reads += (bursts[i].beats + 1) / 2;
+      send(bursts[i]);
+    end
+    wait_allocated(allocated + bursts.size(), 200, waited);
+    placed.delete();
+    first_edge = -1;
+    if (model.count[CNT_BURSTS] != allocated + bursts.size()) begin
+      fail($sformatf("%s: the bursts were not allocated", name));
+      return;
+    end
+
+    // Find each burst in its queue
+    taken = '{default: 0};
+    foreach (bursts[i]) begin
+      int queue;
+      queue = int'(bursts[i].id[3:0]);
+      placed.push_back(model.order[queue][taken[queue]]);
+      taken[queue]++;
+    end
+
+    // Wait for the reads to be ready
+    waited = 0;
+    while (parked_ready() < reads && waited < 100) begin
+      @(negedge aclk);
+      waited++;
+    end
+    if (parked_ready() != reads) begin
+      fail($sformatf("%s: %0d of %0d reads parked and ready in the controllers", name, parked_ready(), reads));
+      unpark(-1);
+      wait_idle(400, name);
+      return;
+    end
+
+    // Let the reads go on their edges
+    last = 0;
+    foreach (releases[i]) if (releases[i].capture > last) last = releases[i].capture;
+    while (dfi_clk0 !== 1'b1) @(negedge aclk);
+    first_edge = cycle + 4;
+    for (int offset = 0; offset <= last; offset++) begin
+      foreach (releases[i])
+        if (releases[i].capture == offset) chan[releases[i].channel].unpark(placed[releases[i].burst].ctx);
+      @(negedge aclk);
+    end
+    wait_idle(400, name);
+  endtask
+
+  // Check that every half was captured on the edge that its release gives. Each controller
+  // returns the chunks of a burst on its channel in order, four aclk cycles apart.
+  function automatic bit paired_captures(string name, rrm_burst placed[$], release_t releases[$],
+                                         longint first_edge);
+    bit good;
+    good = 1;
+    foreach (releases[i]) begin
+      rrm_burst b;
+      int       edge_now;
+      b        = placed[releases[i].burst];
+      edge_now = releases[i].capture;
+      for (int k = 0; k < b.chunks; k++) begin
+        if (b.map[k] != releases[i].channel) continue;
+        for (int half = 0; half < 2 && 2 * k + half < b.beats; half++) begin
+          longint taken;
+          taken = b.arrival[2 * k + half] - first_edge;
+          if (taken != edge_now + 2 * half) begin
+            fail($sformatf("%s: beat %0d of %s captured on edge %0d, expected %0d", name, 2 * k + half, b.name(),
+                           taken, edge_now + 2 * half));
+            good = 0;
+          end
+        end
+        edge_now += 4;
+      end
+    end
+    return good;
+  endfunction
+
+  // Report the R cycles of a case, counted from edge 0, and check the bypass rule for each beat
+  // that was deliverable at its capture: it is offered at most BYPASS_CYCLES after that edge, or
+  // the R channel carries another beat in every cycle from that limit until its offer. A beat is
+  // offered on the edge before its handshake, since axi_rready stays high.
+  function automatic int paired_offers(string name, rrm_burst placed[$], longint first_edge);
+    string  text;
+    string  idle;
+    longint first_offer;
+    longint last_offer;
+    int     checked;
+    first_offer = -1;
+    last_offer  = -1;
+    checked     = 0;
+
+    // List the offers of each burst
+    text = "";
+    foreach (placed[i]) begin
+      rrm_burst b;
+      b    = placed[i];
+      if (i > 0) text = {text, "; "};
+      text = {text, $sformatf("id %02h:", b.id)};
+      for (int beat = 0; beat < b.beats; beat++) begin
+        longint offer;
+        offer = b.accept_cycle[beat] - 1;
+        text  = {text, $sformatf(" %0d/%0d", b.arrival[beat] - first_edge, offer - first_edge)};
+        if (first_offer < 0 || offer < first_offer) first_offer = offer;
+        if (offer > last_offer) last_offer = offer;
+      end
+    end
+
+    // List the idle R cycles
+    idle = "";
+    for (longint c = first_offer; c <= last_offer; c++)
+      if (!offer_history[int'(c % HISTORY)]) idle = {idle, $sformatf(" %0d", c - first_edge)};
+    if (idle == "") idle = " none";
+    report($sformatf("%s: beats captured/offered after edge, %s; axi_rvalid low after edge%s", name, text, idle));
+
+    // Check the bypass rule
+    foreach (placed[i]) begin
+      rrm_burst b;
+      b = placed[i];
+      for (int beat = 0; beat < b.beats; beat++) begin
+        longint limit;
+        longint offer;
+        if (b.arrival[beat] < 0 || b.deliverable_at[beat] != b.arrival[beat]) continue;
+        checked++;
+        limit = b.arrival[beat] + BYPASS_CYCLES;
+        offer = b.accept_cycle[beat] - 1;
+        if (cycle - limit >= HISTORY) begin
+          fail($sformatf("%s: beat %0d of %s is too old to check", name, beat, b.name()));
+          continue;
+        end
+        for (longint c = limit; c < offer; c++)
+          if (!offer_history[int'(c % HISTORY)]) begin
+            fail($sformatf("%s: beat %0d of %s captured on edge %0d and offered after edge %0d, with axi_rvalid low after edge %0d",
+                           name, beat, b.name(), b.arrival[beat] - first_edge, offer - first_edge, c - first_edge));
+            break;
+          end
+      end
+    end
+    return checked;
+  endfunction
+
+  // Split a 4-beat burst: chunk 0 on one channel and chunk 1 on the other. Beat 0 is captured on
+  // edge 0, beats 1 and 2 on edge 2 from both channels, and beat 3 on edge 4. Beat 2 loses the
+  // bypass to beat 1, and must still follow it at once, by edge 9.
+  task automatic paired_split(input bit [7:0] id, input int first_channel, input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    longint   offer[2];
+    bursts.push_back(directed(id, 4, first_channel == 1 ? 32'h1 : 32'h2, ORDER_FORWARD));
+    releases.push_back(release_t'{0, first_channel, 0});
+    releases.push_back(release_t'{0, 1 - first_channel, 2});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+
+    // Require beat 2 directly after beat 1
+    offer[0] = placed[0].accept_cycle[1] - 1 - first_edge;
+    offer[1] = placed[0].accept_cycle[2] - 1 - first_edge;
+    if (offer[1] > 9 || offer[1] != offer[0] + 1)
+      fail($sformatf("%s: beat 1 offered after edge %0d and beat 2 after edge %0d, expected beat 2 after beat 1 by edge 9",
+                     name, offer[0], offer[1]));
+  endtask
+
+  // Put two 4-beat bursts in two queues, one on each channel. Both channels hand off a lower half
+  // on edges 0 and 4 and an upper half on edges 2 and 6, and one queue loses each bypass.
+  task automatic paired_queues(input bit [7:0] first_id, input bit [7:0] second_id, input int first_channel,
+                               input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    bursts.push_back(directed(first_id, 4, first_channel == 1 ? '1 : '0, ORDER_FORWARD));
+    bursts.push_back(directed(second_id, 4, first_channel == 1 ? '0 : '1, ORDER_FORWARD));
+    releases.push_back(release_t'{0, first_channel, 0});
+    releases.push_back(release_t'{1, 1 - first_channel, 0});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+  endtask
+
+  // Chain two pairs in a 6-beat burst, with chunks 0 and 2 on one channel and chunk 1 on the
+  // other. Beats 1 and 2 are captured on edge 2 and beats 3 and 4 on edge 4, so the head reads
+  // beat 2 from its slice while beats 3 and 4 are handed off.
+  task automatic paired_chain(input bit [7:0] id, input int first_channel, input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    bursts.push_back(directed(id, 6, first_channel == 1 ? 32'h5 : 32'h2, ORDER_FORWARD));
+    releases.push_back(release_t'{0, first_channel, 0});
+    releases.push_back(release_t'{0, 1 - first_channel, 2});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+  endtask
+
+  // Split a 3-beat burst like the 4-beat one, so that its last beat loses the bypass to beat 1,
+  // and capture a 1-beat burst of the same ID on edge 4, while that last beat waits for its slice
+  // read
+  task automatic paired_single(input bit [7:0] id, input int first_channel, input string name, inout int checked);
+    rrm_desc  bursts[$];
+    release_t releases[$];
+    rrm_burst placed[$];
+    longint   first_edge;
+    bursts.push_back(directed(id, 3, first_channel == 1 ? 32'h1 : 32'h2, ORDER_FORWARD));
+    bursts.push_back(directed(id, 1, first_channel == 1 ? '1 : '0, ORDER_FORWARD));
+    releases.push_back(release_t'{0, first_channel, 0});
+    releases.push_back(release_t'{0, 1 - first_channel, 2});
+    releases.push_back(release_t'{1, first_channel, 4});
+    paired_case(name, bursts, releases, placed, first_edge);
+    if (placed.size() == 0 || !paired_captures(name, placed, releases, first_edge)) return;
+    checked += paired_offers(name, placed, first_edge);
+  endtask
+
+  // Beats that two channels hand off on one dfi edge, where one of them loses its bypass cycle
+  // to the other. Each case runs with its channels both ways round, in three queues and with the
+  // dfi edges on either half of the aclk edges. Every beat that is deliverable at its capture is
+  // checked against the bypass limit, which gives way only to a busy R channel.
+  task automatic test_paired_handoff();
+    int    queues[3];
+    int    checked;
+    int    cases;
+    string parity;
+    set_channels(4, 4, 1, 0);
+    rready_permille = 1000;
+    queues  = '{2, 9, 15};
+    checked = 0;
+    cases   = 0;
+    wait_cycles(20);
+    for (int phase = 0; phase < 2; phase++) begin
+      // Move the dfi edges by one aclk cycle
+      if (phase == 1) begin
+        dfi_stop = 1;
+        while (dfi_stop > 0) @(negedge aclk);
+        wait_cycles(8);
+      end
+      while (dfi_clk0 !== 1'b1) @(negedge aclk);
+      if (cycle % 2 == 0) parity = "even";
+      else parity = "odd";
+      report($sformatf("paired_handoff: dfi edges on %s aclk cycles", parity));
+
+      foreach (queues[i]) begin
+        bit [3:0] queue;
+        bit [3:0] other;
+        queue = 4'(queues[i]);
+        other = 4'(queues[i] + 5);
+        for (int first_channel = 0; first_channel < 2; first_channel++) begin
+          string side;
+          side = $sformatf("queue %0d, first channel %0d", queue, first_channel);
+          paired_split({4'h4, queue}, first_channel,
+                       $sformatf("paired_handoff %s, split burst", side), checked);
+          paired_queues({4'h5, queue}, {4'h6, other}, first_channel,
+                        $sformatf("paired_handoff %s and queue %0d, two queues", side, other), checked);
+          paired_chain({4'h7, queue}, first_channel,
+                       $sformatf("paired_handoff %s, chained pairs", side), checked);
+          paired_single({4'h8, queue}, first_channel,
+                        $sformatf("paired_handoff %s, 1-beat burst behind a slice read", side), checked);
+          cases += 4;
+        end
+      end
+    end
+    report($sformatf("paired_handoff: %0d cases, %0d beats checked against the bypass limit", cases, checked));
+    if (checked == 0) fail("paired_handoff: no beat was checked");
+    check_counters("paired_handoff");
+  endtask
+
+  // Pulse scan_clk once at 100 MHz, so that inputs driven before the call change after its
+  // falling edge
+  task automatic shift_cycle();
+    #5.0;
+    scan_clk = 1;
+    #5.0;
+    scan_clk = 0;
+  endtask
+
+  // Drive every functional input but the clocks with random values
+  function automatic void scramble_inputs();
+    aresetn    = 1'(next_random());
+    dfi_rst0_n = 1'(next_random());
+    dfi_rst1_n = 1'(next_random());
+    reg_rst_n  = 1'(next_random());
+    desc_valid = 1'(next_random());
+    desc_id    = 8'(next_random());
+    desc_beats = 6'(next_random());
+    desc_map   = 32'(next_random());
+    axi_rready = 1'(next_random());
+    csr_req    = 1'(next_random());
+    csr_write  = 1'(next_random());
+    csr_addr   = 6'(next_random());
+    csr_wdata  = 32'(next_random());
+    for (int ch = 0; ch < 2; ch++) begin
+      ch_valid[ch]   = 1'(next_random());
+      ch_data[ch]    = random_data();
+      ch_ctx[ch]     = CTX_W'(next_random());
+      ch_chunk[ch]   = 5'(next_random());
+      ch_slot[ch]    = 6'(next_random());
+      ch_beat[ch]    = 1'(next_random());
+      ch_error[ch]   = 1'(next_random());
+      ch_epoch[ch]   = 1'(next_random());
+      ch_drained[ch] = 1'(next_random());
+    end
+  endfunction
+
+  // Leave shift with all four resets asserted and start again as from power-up. The reset
+  // stages are clocked low while test_mode still bypasses them, so the resets hold when it falls.
+  task automatic leave_shift();
+    aresetn    = 0;
+    dfi_rst0_n = 0;
+    dfi_rst1_n = 0;
+    reg_rst_n  = 0;
+    repeat (4) shift_cycle();
+
+    // Quiet the functional inputs
+    scan_in    = '0;
+    desc_valid = 0;
+    axi_rready = 0;
+    csr_req    = 0;
+    for (int ch = 0; ch < 2; ch++) begin
+      ch_valid[ch]   = 0;
+      ch_stray[ch]   = 0;
+      ch_drained[ch] = 1;
+    end
+    scan_en   = 0;
+    test_mode = 0;
+
+    // Note every reset as asserted
+    areset_fall    = cycle;
+    areset_rise    = -1;
+    dfi_fall       = '{dfi_cycle, dfi_cycle};
+    dfi_rise       = '{-1, -1};
+    dfi_fall_cycle = '{cycle, cycle};
+    pend           = '{1, 1};
+    pend_fall      = '{cycle, cycle};
+    pend_release   = '{-1, -1};
+    reg_fall       = reg_edge;
+    reg_rise       = -1;
+    control_hold   = 0;
+    control_value  = CONTROL_RESET;
+
+    // Restart the clocks and release the resets as at power-up
+    functional_hold = 0;
+    initial_reset();
+  endtask
+
+  // Shift while the functional inputs change, the resets included. The functional clocks stop
+  // first, and the four resets, which act directly in shift, are pulsed on scan_clk.
+  // The first pass toggles ch0_valid on every shift cycle, the second drives every functional
+  // input at random, and the third does so with the resets released, while scan_in takes random
+  // bits. No assertion may fire. The block then starts again from all four resets and passes
+  // traffic.
+  task automatic test_shift_inputs();
+    int cycles;
+    if (!$value$plusargs("shift_cycles=%d", cycles)) cycles = 300;
+
+    // Stop the functional clocks
+    report("shift_inputs: stopping the functional clocks");
+    @(negedge aclk);
+    functional_hold = 1;
+    @(negedge aclk);
+    #20.0;
+
+    // Enter shift and pulse the resets
+    test_mode  = 1;
+    scan_en    = 1;
+    aresetn    = 0;
+    dfi_rst0_n = 0;
+    dfi_rst1_n = 0;
+    reg_rst_n  = 0;
+    repeat (8) shift_cycle();
+    aresetn    = 1;
+    dfi_rst0_n = 1;
+    dfi_rst1_n = 1;
+    reg_rst_n  = 1;
+    report($sformatf("shift_inputs: resets released after 8 shift cycles at %0.3f ns", $realtime));
+
+    // Toggle ch0_valid after each shift cycle, so that it rises for the second
+    report($sformatf("shift_inputs: pass 1, %0d shift cycles from %0.3f ns, 10 ns apart, with ch0_valid toggling",
+                     cycles, $realtime + 5.0));
+    for (int i = 0; i < cycles; i++) begin
+      scan_in = 16'(next_random());
+      shift_cycle();
+      ch_valid[0] = !ch_valid[0];
+    end
+
+    // Change every functional input
+    report($sformatf("shift_inputs: pass 2, %0d shift cycles from %0.3f ns with every functional input random",
+                     cycles, $realtime + 5.0));
+    for (int i = 0; i < cycles; i++) begin
+      scan_in = 16'(next_random());
+      scramble_inputs();
+      shift_cycle();
+    end
+
+    // Hold the resets released and aim the returns at the first contexts and chunks, so that
+    // bursts are allocated, written and read from their slices while shifting
+    report($sformatf("shift_inputs: pass 3, %0d shift cycles from %0.3f ns with the resets released and returns for contexts 0 to 3",
+                     cycles, $realtime + 5.0));
+    for (int i = 0; i < cycles; i++) begin
+      scan_in = 16'(next_random());
+      scramble_inputs();
+      aresetn    = 1;
+      dfi_rst0_n = 1;
+      dfi_rst1_n = 1;
+      reg_rst_n  = 1;
+      for (int ch = 0; ch < 2; ch++) begin
+        ch_ctx[ch]   = CTX_W'(urange(0, 3));
+        ch_chunk[ch] = 5'(urange(0, 1));
+      end
+      shift_cycle();
+    end
+    report($sformatf("shift_inputs: shift done at %0.3f ns; the block's assertions judge the shift, and any that fired is listed above",
+                     $realtime));
+    report("shift_inputs: restarting from all four resets");
+    leave_shift();
+
+    // Pass traffic after the shift
+    set_channels(4, 20, 4, 0);
+    rready_permille = 1000;
+    feed_left       = 24;
+    desc_enable     = 1;
+    wait_idle(6000, "shift_inputs, traffic after the shift");
+    check_counters("shift_inputs");
+  endtask
+
   // Constrained-random mix
   task automatic test_random();
     int rounds;
@@ -3199,6 +3680,8 @@
       "sixteen_ids":  return 30000;
       "random":       return 80000;
       "latency":      return 100000;
+      "paired_handoff": return 30000;
+      "shift_inputs": return 20000;
       default:        return 50000;
     endcase
   endfunction
@@ -3231,6 +3714,8 @@
       "freeze_edges": test_freeze_edges();
       "freeze_status": test_freeze_status();
       "latency":      test_latency();
+      "paired_handoff": test_paired_handoff();
+      "shift_inputs": test_shift_inputs();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", name));
     endcase
