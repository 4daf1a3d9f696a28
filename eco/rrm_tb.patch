--- a/tb/rrm_ref_model.sv
+++ b/tb/rrm_ref_model.sv
@@ -18,12 +18,16 @@
   // the reset synchroniser and the capture pipeline to settle first.
   localparam int MARK_GRACE = 16;
 
-  localparam bit [31:0] IDENT_BUILT = {16'h524D, 8'h01, 8'(BUILT_CONTEXTS - 1)};
+  localparam bit [31:0] IDENT_BUILT = {16'h524D, 8'h02, 8'(BUILT_CONTEXTS - 1)};
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
-  localparam bit [31:0] CONTROL_BITS  = 32'h0000_0003;
+  localparam bit [31:0] CONTROL_BITS  = 32'h0000_0007;
+  localparam bit [31:0] FREEZE_BIT    = 32'h0000_0004;
   localparam bit [1:0]  OKAY        = 2'b00;
   localparam bit [1:0]  SLVERR      = 2'b10;
 
+  // A change of the counter freeze takes effect within this many aclk cycles
+  localparam int FREEZE_CYCLES = 4;
+
   // Counter registers, in address order from 0x04
   localparam int COUNTERS    = 6;
   localparam int CNT_BEATS   = 0;
@@ -165,6 +169,8 @@
     int unsigned serial;
     int          live;
     longint unsigned count[COUNTERS];
+    longint unsigned uncounted[COUNTERS];
+    longint unsigned doubt[COUNTERS];
     longint unsigned history[COUNTERS][HISTORY];
     longint unsigned stale[2];
     longint unsigned wraps[2];
@@ -180,6 +186,19 @@
     bit          tolerate_stale;
     bit          touched;
 
+    // Counter freeze as last set, and the cycle of its last change
+    bit          frozen;
+    longint      freeze_cycle;
+
+    // Returns dropped on the aclk edge before a change of the freeze
+    longint      last_drop[2];
+    int          edge_drops;
+
+    // Events of the current cycle that are not in doubt, counted and left out
+    longint      tally_cycle[COUNTERS];
+    longint unsigned counted_now[COUNTERS];
+    longint unsigned uncounted_now[COUNTERS];
+
     function new();
       epoch          = 2'b00;
       serial         = 0;
@@ -192,6 +211,11 @@
       bypass_checks  = 0;
       slice_checks   = 0;
       wraps          = '{0, 0};
+      frozen         = 0;
+      freeze_cycle   = -FREEZE_CYCLES - 1;
+      last_drop      = '{-1, -1};
+      edge_drops     = 0;
+      for (int i = 0; i < COUNTERS; i++) tally_cycle[i] = -1;
       clear();
     endfunction
 
@@ -209,11 +233,16 @@
       end
       live = 0;
       late.delete();
-      for (int i = 0; i < COUNTERS; i++) count[i] = 0;
+      for (int i = 0; i < COUNTERS; i++) begin
+        count[i]     = 0;
+        uncounted[i] = 0;
+        doubt[i]     = 0;
+        tally_cycle[i] = -1;
+      end
     endfunction
 
     function void record_history();
-      for (int i = 0; i < COUNTERS; i++) history[i][int'(cycle % HISTORY)] = count[i];
+      for (int i = 0; i < COUNTERS; i++) history[i][int'(cycle % HISTORY)] = counter_low(i);
     endfunction
 
     function longint unsigned count_at(int index, longint at_cycle);
@@ -222,7 +251,55 @@
     endfunction
 
     function bit [31:0] ident_value();
-      return {16'h524D, 8'h01, 8'(contexts - 1)};
+      return {16'h524D, 8'h02, 8'(contexts - 1)};
+    endfunction
+
+    // Record a change of CONTROL bit 2 on the cycle in which csr_ack rose for its write, or in
+    // which reg_rst_n took effect
+    // A dropped return reaches its counter one aclk cycle later than a beat, so the events of
+    // the cycle of the change itself are in doubt too, also those counted before the call.
+    function void set_freeze(bit value);
+      if (value == frozen) return;
+      frozen       = value;
+      freeze_cycle = cycle;
+      for (int ch = 0; ch < 2; ch++)
+        if (last_drop[ch] == cycle) edge_drops++;
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (tally_cycle[i] != cycle) continue;
+        doubt[i]         += counted_now[i] + uncounted_now[i];
+        uncounted[i]     -= uncounted_now[i];
+        counted_now[i]   = 0;
+        uncounted_now[i] = 0;
+      end
+    endfunction
+
+    // Count one event. count holds every event, and the counter leaves out those of the freeze.
+    // An event in the cycle of a change of the freeze and the cycles after it may be left out or
+    // not.
+    function void tally(int index);
+      if (tally_cycle[index] != cycle) begin
+        tally_cycle[index]   = cycle;
+        counted_now[index]   = 0;
+        uncounted_now[index] = 0;
+      end
+      count[index]++;
+      if (cycle >= freeze_cycle && cycle <= freeze_cycle + FREEZE_CYCLES) begin
+        doubt[index]++;
+      end else if (frozen) begin
+        uncounted[index]++;
+        uncounted_now[index]++;
+      end else begin
+        counted_now[index]++;
+      end
+    endfunction
+
+    // Range of values that a counter may read now
+    function longint unsigned counter_high(int index);
+      return count[index] - uncounted[index];
+    endfunction
+
+    function longint unsigned counter_low(int index);
+      return count[index] - uncounted[index] - doubt[index];
     endfunction
 
     function int ring_free(int r);
@@ -332,7 +409,7 @@
       if (owner[ctx] == null) live++;
       owner[ctx] = b;
       order[b.id[3:0]].push_back(b);
-      count[CNT_BURSTS]++;
+      tally(CNT_BURSTS);
       return b;
     endfunction
 
@@ -344,7 +421,8 @@
       rrm_burst b;
       int       h;
       if (pending || tag_epoch != epoch[ch]) begin
-        if (counting) count[CNT_DROP0 + ch]++;
+        if (counting) tally(CNT_DROP0 + ch);
+        last_drop[ch] = cycle;
         return;
       end
 
@@ -464,8 +542,8 @@
       int       beat;
       bit       free_data;
       q = id[3:0];
-      count[CNT_BEATS]++;
-      if (resp == SLVERR) count[CNT_ERRORS]++;
+      tally(CNT_BEATS);
+      if (resp == SLVERR) tally(CNT_ERRORS);
       if (order[q].size() == 0) begin
         fail($sformatf("R beat with RID %02h, but queue %0d holds no live burst", id, q));
         return;
--- a/tb/rrm_tb.sv
+++ b/tb/rrm_tb.sv
@@ -848,6 +848,8 @@
 
   always @(posedge reg_clk) begin : bench_reg
     reg_edge++;
+    // End the freeze on the edge at which reg_rst_n resets CONTROL
+    if (reg_edge == reg_fall + 3) model.set_freeze(0);
     if (reg_fall >= 0 && reg_edge >= reg_fall + 4 && (reg_rise < 0 || reg_edge <= reg_rise + 3)
         && csr_ack !== 1'b0)
       fail("csr_ack high while the register block is in reset");
@@ -859,6 +861,7 @@
     if (control_write) begin
       control_hold   = control_next[1];
       control_value  = control_next & CONTROL_BITS;
+      model.set_freeze(control_next[2]);
       control_cycle  = cycle;
       control_write  = 0;
     end
@@ -920,8 +923,8 @@
     longint unsigned low;
     longint unsigned high;
     register_access(0, 6'(ADDR_BEATS + index), '0, value, req_cycle);
-    high = model.count[index];
-    low  = exact ? high : model.count_at(index, req_cycle - COUNTER_LAG);
+    high = model.counter_high(index);
+    low  = exact ? model.counter_low(index) : model.count_at(index, req_cycle - COUNTER_LAG);
     if (value < 32'(low) || value > 32'(high))
       fail($sformatf("counter 0x%02h = %0d, expected %0d to %0d", ADDR_BEATS + index, value, low, high));
   endtask
@@ -2299,7 +2302,7 @@
                            model.count[CNT_BEATS]));
           bypass_seen = value;
         end else begin
-          high = model.count[index];
+          high = model.counter_high(index);
           low  = model.count_at(index, req_cycle - COUNTER_LAG);
           if (value < 32'(low) || value > 32'(high))
             fail($sformatf("%s: counter 0x%02h = %0d, expected %0d to %0d", when, addr, value, low, high));
@@ -2418,6 +2421,322 @@
     check_counters("back_to_back");
   endtask
 
+  // Read the six counters back to back
+  task automatic read_counters(output bit [31:0] values[COUNTERS]);
+    longint req_cycle;
+    int     length;
+    @(negedge reg_clk);
+    while (csr_ack !== 1'b0) @(negedge reg_clk);
+    foreach (values[i]) chained_access(0, 6'(ADDR_BEATS + i), '0, values[i], req_cycle, length);
+  endtask
+
+  // Check a snapshot against the model's range, which holds still while the freeze lasts.
+  // BYPASS_BEATS is not predicted and may not exceed BEATS.
+  function automatic void check_snapshot(bit [31:0] values[COUNTERS], string when);
+    foreach (values[i])
+      if (i == CNT_BYPASS) begin
+        if (values[i] > values[CNT_BEATS])
+          fail($sformatf("%s: BYPASS_BEATS %0d exceeds BEATS %0d", when, values[i], values[CNT_BEATS]));
+      end else if (values[i] < 32'(model.counter_low(i)) || values[i] > 32'(model.counter_high(i))) begin
+        fail($sformatf("%s: counter 0x%02h = %0d, expected %0d to %0d", when, ADDR_BEATS + i, values[i],
+                       model.counter_low(i), model.counter_high(i)));
+      end
+  endfunction
+
+  function automatic void check_unchanged(bit [31:0] earlier[COUNTERS], bit [31:0] later[COUNTERS], string when);
+    foreach (earlier[i])
+      if (later[i] !== earlier[i])
+        fail($sformatf("%s: counter 0x%02h moved from %0d to %0d", when, ADDR_BEATS + i, earlier[i], later[i]));
+  endfunction
+
+  function automatic string snapshot_text(bit [31:0] values[COUNTERS]);
+    return $sformatf("%0d beats, %0d bypass beats, %0d/%0d dropped, %0d error beats, %0d bursts", values[CNT_BEATS],
+                     values[CNT_BYPASS], values[CNT_DROP0], values[CNT_DROP1], values[CNT_ERRORS], values[CNT_BURSTS]);
+  endfunction
+
+  // Require that the given counters moved on from a snapshot
+  task automatic expect_counting(input bit [31:0] earlier[COUNTERS], input bit [COUNTERS-1:0] which, input string when);
+    bit [31:0] later[COUNTERS];
+    read_counters(later);
+    report($sformatf("%s: %s", when, snapshot_text(later)));
+    foreach (later[i])
+      if (which[i] && later[i] <= earlier[i])
+        fail($sformatf("%s: counter 0x%02h still at %0d, counting did not resume", when, ADDR_BEATS + i, later[i]));
+  endtask
+
+  task automatic freeze_traffic();
+    set_channels(8, 30, 8, 50);
+    gen_beats          = '{};
+    gen_map_kind       = MAP_RANDOM;
+    gen_order          = -1;
+    gen_error_permille = 40;
+    gen_delay_max      = 40;
+    rready_permille    = 850;
+    feed_left          = -1;
+    desc_enable        = 1;
+  endtask
+
+  // Freeze under traffic, reset each channel while frozen, and end the freeze under traffic.
+  // The channel resets add dropped returns and beats cut off with SLVERR to the window.
+  task automatic freeze_window();
+    bit [31:0]       first[COUNTERS];
+    bit [31:0]       second[COUNTERS];
+    bit [31:0]       value;
+    longint unsigned left_out[COUNTERS];
+    longint unsigned in_doubt[COUNTERS];
+    longint          req_cycle;
+    int              length;
+
+    freeze_traffic();
+    report("freeze: traffic before the freeze");
+    wait_cycles(600);
+    left_out = model.uncounted;
+    in_doubt = model.doubt;
+
+    // Freeze and read the counters twice
+    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
+    read_counters(first);
+    report($sformatf("freeze: frozen at %s", snapshot_text(first)));
+    check_snapshot(first, "freeze, first read");
+    read_counters(second);
+    check_unchanged(first, second, "freeze, second read");
+
+    // Reset each channel while frozen
+    for (int ch = 0; ch < 2; ch++) begin
+      quiesce_descriptors("freeze");
+      report($sformatf("freeze: dfi_rst%0d_n with %0d reads in the splitter and %0d in the controller", ch,
+                       chan[ch].splitter.size(), chan[ch].pool.size() + (chan[ch].current != null)));
+      stray_enable[ch] = 1;
+      pulse_channel_reset(ch, 12);
+
+      // Read STATUS in the first reg_clk cycle after the channel leaves its reset
+      while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+      @(negedge reg_clk);
+      chained_access(0, ADDR_STATUS, '0, value, req_cycle, length);
+      if (!status_seen(value, req_cycle - COUNTER_LAG))
+        fail($sformatf("freeze: STATUS = 0x%08h after dfi_rst%0d_n, now 0x%08h", value, ch, status_value()));
+      feed_left = -1;
+      wait_pending_end(ch, 2000, "freeze");
+      wait_cycles(300);
+    end
+    read_counters(second);
+    check_unchanged(first, second, "freeze, after both channel resets");
+
+    // End the freeze under traffic and count what the window left out
+    write_register(ADDR_CONTROL, CONTROL_RESET);
+    wait_cycles(200);
+    expect_counting(first, 6'b100001, "freeze, after the freeze ended");
+    for (int i = 0; i < COUNTERS; i++) begin
+      left_out[i] = model.uncounted[i] - left_out[i];
+      in_doubt[i] = model.doubt[i] - in_doubt[i];
+    end
+    report($sformatf("freeze: the window left out %0d beats, %0d/%0d dropped, %0d error beats and %0d bursts",
+                     left_out[CNT_BEATS], left_out[CNT_DROP0], left_out[CNT_DROP1], left_out[CNT_ERRORS],
+                     left_out[CNT_BURSTS]));
+    report($sformatf("freeze: %0d beats, %0d/%0d dropped, %0d error beats and %0d bursts fell at its ends",
+                     in_doubt[CNT_BEATS], in_doubt[CNT_DROP0], in_doubt[CNT_DROP1], in_doubt[CNT_ERRORS],
+                     in_doubt[CNT_BURSTS]));
+    foreach (left_out[i])
+      if (i != CNT_BYPASS && left_out[i] == 0)
+        fail($sformatf("freeze: no event of counter 0x%02h in the window", ADDR_BEATS + i));
+    feed_left          = 0;
+    gen_error_permille = 0;
+    gen_delay_max      = 0;
+    wait_idle(8000, "freeze, window");
+    check_counters("freeze, window");
+  endtask
+
+  // Freeze with the block idle and pass bursts that take the bypass. The model does not
+  // predict BYPASS_BEATS, so the counters must read the same earlier, during and after.
+  task automatic freeze_bypass();
+    bit [31:0] first[COUNTERS];
+    bit [31:0] second[COUNTERS];
+    set_channels(6, 6, 1, 0);
+    rready_permille = 1000;
+    report("freeze: in-order bursts through the bypass while frozen");
+    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
+    read_counters(first);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < 8; i++) begin
+        send(directed(8'(i), 8, interleaved_map(i % 2 == 1), ORDER_FORWARD));
+        wait_idle(400, "freeze, bypass");
+      end
+      read_counters(second);
+      if (pass == 0) begin
+        check_unchanged(first, second, "freeze, bypass beats while frozen");
+        write_register(ADDR_CONTROL, CONTROL_RESET);
+        read_counters(second);
+        check_unchanged(first, second, "freeze, idle after the freeze ended");
+      end else begin
+        report($sformatf("freeze: after the freeze %s", snapshot_text(second)));
+        if (second[CNT_BYPASS] <= first[CNT_BYPASS]) fail("freeze: BYPASS_BEATS did not count after the freeze");
+      end
+    end
+    check_counters("freeze, bypass");
+  endtask
+
+  // reg_rst_n while frozen ends the freeze, and the counters go on from their values
+  task automatic freeze_reg_reset();
+    bit [31:0] first[COUNTERS];
+    bit [31:0] second[COUNTERS];
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    freeze_traffic();
+    report("freeze: reg_rst_n while frozen");
+    wait_cycles(300);
+    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
+    read_counters(first);
+    check_snapshot(first, "freeze, before reg_rst_n");
+    pulse_reg_reset(6);
+
+    // Read CONTROL in the first reg_clk cycle after the reset
+    while (reg_edge < reg_rise + 2) @(negedge reg_clk);
+    chained_access(0, ADDR_CONTROL, '0, value, req_cycle, length);
+    if (value !== CONTROL_RESET) fail($sformatf("freeze: CONTROL = 0x%08h after reg_rst_n", value));
+
+    // Require the values kept and counting again
+    read_counters(second);
+    foreach (second[i])
+      if (second[i] < first[i])
+        fail($sformatf("freeze: counter 0x%02h fell from %0d to %0d at reg_rst_n", ADDR_BEATS + i, first[i], second[i]));
+    wait_cycles(200);
+    expect_counting(first, 6'b100001, "freeze, after reg_rst_n");
+    for (int i = 0; i < COUNTERS; i++)
+      if (i != CNT_BYPASS) expect_counter(i, 0);
+    feed_left = 0;
+    wait_idle(8000, "freeze, reg_rst_n");
+    check_counters("freeze, reg_rst_n");
+  endtask
+
+  // aresetn while frozen clears the counters, which stay at 0 until the freeze ends
+  task automatic freeze_aclk_reset();
+    bit [31:0] first[COUNTERS];
+    bit [31:0] second[COUNTERS];
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    freeze_traffic();
+    report("freeze: aresetn while frozen");
+    wait_cycles(300);
+    write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
+    chan[0].hold = 1;
+    chan[1].hold = 1;
+    wait_cycles(100);
+    pulse_aresetn(24);
+
+    // Read BEATS in the first reg_clk cycle after the reset
+    while (cycle < areset_rise + 3) @(negedge aclk);
+    @(negedge reg_clk);
+    chained_access(0, ADDR_BEATS, '0, value, req_cycle, length);
+    if (value !== 32'h0) fail($sformatf("freeze: BEATS = %0d after aresetn", value));
+
+    // Drop the old reads and start new traffic while frozen
+    feed_left   = -1;
+    desc_enable = 1;
+    resume_controllers();
+    wait_cycles(800);
+    read_counters(first);
+    report($sformatf("freeze: since aresetn %0d beats, %0d/%0d dropped and %0d bursts, counters at %s",
+                     model.count[CNT_BEATS], model.count[CNT_DROP0], model.count[CNT_DROP1],
+                     model.count[CNT_BURSTS], snapshot_text(first)));
+    foreach (first[i])
+      if (first[i] !== 32'h0) fail($sformatf("freeze: counter 0x%02h = %0d while frozen after aresetn", ADDR_BEATS + i, first[i]));
+    if (model.count[CNT_BEATS] == 0 || model.count[CNT_BURSTS] == 0 || model.count[CNT_DROP0] + model.count[CNT_DROP1] == 0)
+      fail("freeze: no beat, burst or dropped return while frozen after aresetn");
+    read_counters(second);
+    check_unchanged(first, second, "freeze, second read after aresetn");
+    expect_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT, "CONTROL after aresetn");
+
+    // End the freeze and drain
+    write_register(ADDR_CONTROL, CONTROL_RESET);
+    wait_cycles(200);
+    expect_counting(first, 6'b100001, "freeze, after the freeze ended");
+    feed_left          = 0;
+    gen_error_permille = 0;
+    gen_delay_max      = 0;
+    wait_idle(8000, "freeze, aresetn");
+    check_counters("freeze, aresetn");
+  endtask
+
+  // Counter freeze. A counter that wraps while frozen would need 2^32 events, far beyond a
+  // simulation, so that case is left out.
+  task automatic test_freeze();
+    write_register(ADDR_CONTROL, CONTROL_RESET);
+    expect_register(ADDR_IDENT, model.ident_value(), "IDENT");
+    freeze_window();
+    freeze_bypass();
+    freeze_reg_reset();
+    freeze_aclk_reset();
+  endtask
+
+  // Check the drop counters against the model
+  task automatic expect_drops(input string when);
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    @(negedge reg_clk);
+    while (csr_ack !== 1'b0) @(negedge reg_clk);
+    for (int ch = 0; ch < 2; ch++) begin
+      chained_access(0, 6'(ADDR_BEATS + CNT_DROP0 + ch), '0, value, req_cycle, length);
+      if (value < 32'(model.counter_low(CNT_DROP0 + ch)) || value > 32'(model.counter_high(CNT_DROP0 + ch)))
+        fail($sformatf("%s: DROPPED%0d = %0d, expected %0d to %0d", when, ch, value,
+                       model.counter_low(CNT_DROP0 + ch), model.counter_high(CNT_DROP0 + ch)));
+    end
+  endtask
+
+  // Set or clear the freeze while both channels drop a return on every dfi edge. The reads
+  // held in the controllers over aresetn come back at once after it, and all are dropped until
+  // the epoch change ends. Odd rounds set the freeze before aresetn and clear it in the stream.
+  // The writes start a reg_clk cycle later every second round, which moves csr_ack against the
+  // dfi edges.
+  task automatic test_freeze_edges();
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    freeze_traffic();
+    gen_error_permille = 0;
+    gen_delay_max      = 0;
+    set_channels(150, 250, 64, 0);
+    write_register(ADDR_CONTROL, CONTROL_RESET);
+    report("freeze_edges: traffic with long read latencies");
+    wait_cycles(1500);
+    for (int round = 0; round < 8; round++) begin
+      string when;
+      bit    clear;
+      clear = round % 2 == 1;
+      if (clear) when = $sformatf("freeze_edges, round %0d, freeze cleared in the drops", round);
+      else when = $sformatf("freeze_edges, round %0d, freeze set in the drops", round);
+      if (clear) write_register(ADDR_CONTROL, CONTROL_RESET | FREEZE_BIT);
+      chan[0].hold = 1;
+      chan[1].hold = 1;
+      wait_cycles(300);
+      pulse_aresetn(16);
+      while (cycle < areset_rise + 2) @(negedge aclk);
+      resume_controllers();
+      @(negedge reg_clk);
+      repeat ((round / 2) % 4) @(negedge reg_clk);
+      chained_access(1, ADDR_CONTROL, clear ? CONTROL_RESET : CONTROL_RESET | FREEZE_BIT, value, req_cycle, length);
+      report($sformatf("%s at cycle %0d, %0d/%0d reads still to return", when, model.freeze_cycle,
+                       chan[0].pool.size(), chan[1].pool.size()));
+      if (!clear) expect_drops(when);
+      while (chan[0].pool.size() + chan[1].pool.size() > 0 || pend[0] || pend[1]) @(negedge aclk);
+      expect_drops(when);
+      report($sformatf("%s: %0d/%0d dropped, %0d/%0d left out", when, model.count[CNT_DROP0],
+                       model.count[CNT_DROP1], model.uncounted[CNT_DROP0], model.uncounted[CNT_DROP1]));
+      if (!clear) write_register(ADDR_CONTROL, CONTROL_RESET);
+      feed_left   = -1;
+      desc_enable = 1;
+      wait_cycles(300);
+    end
+    report($sformatf("freeze_edges: %0d returns dropped on the aclk edge before csr_ack rose", model.edge_drops));
+    if (model.edge_drops == 0) fail("freeze_edges: no return dropped on the aclk edge before csr_ack rose");
+    feed_left = 0;
+    set_channels(8, 30, 8, 0);
+    wait_idle(8000, "freeze_edges");
+    check_counters("freeze_edges");
+  endtask
+
   // Hold both dfi clocks low between returns. An odd count of aclk cycles
   // moves their edges to the other aclk edges. A burst on the given channel
   // is let go during the stop, so it returns on the first dfi edge after it.
@@ -2698,6 +3017,8 @@
         test_reset_reg();
       end
       "back_to_back": test_back_to_back();
+      "freeze":       test_freeze();
+      "freeze_edges": test_freeze_edges();
       "latency":      test_latency();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", name));
