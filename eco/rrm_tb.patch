diff -ru a/tb/rrm_ref_model.sv b/tb/rrm_ref_model.sv
--- a/tb/rrm_ref_model.sv	2026-12-22 06:05:10.651176488 +0000
+++ b/tb/rrm_ref_model.sv	2026-12-22 06:05:10.655172228 +0000
@@ -18,7 +18,7 @@
   // the reset synchroniser and the capture pipeline to settle first.
   localparam int MARK_GRACE = 16;
 
-  localparam bit [31:0] IDENT_BUILT = {16'h524D, 8'h02, 8'(BUILT_CONTEXTS - 1)};
+  localparam bit [31:0] IDENT_BUILT = {16'h524D, 8'h03, 8'(BUILT_CONTEXTS - 1)};
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam bit [31:0] CONTROL_BITS  = 32'h0000_0007;
   localparam bit [31:0] FREEZE_BIT    = 32'h0000_0004;
@@ -251,7 +251,7 @@
     endfunction
 
     function bit [31:0] ident_value();
-      return {16'h524D, 8'h02, 8'(contexts - 1)};
+      return {16'h524D, 8'h03, 8'(contexts - 1)};
     endfunction
 
     // Record a change of CONTROL bit 2 on the cycle in which csr_ack rose for its write, or in
diff -ru a/tb/rrm_tb.sv b/tb/rrm_tb.sv
--- a/tb/rrm_tb.sv	2026-12-22 06:05:10.651251414 +0000
+++ b/tb/rrm_tb.sv	2026-12-22 06:05:10.655309928 +0000
@@ -252,8 +252,9 @@
   bit [31:0]    control_value;
   longint       ack_rise_cycle;
 
-  // STATUS as the ports show it, by cycle
+  // STATUS as the ports show it, by cycle, and the cycles in which bit 12 may read either value
   bit [31:0]    status_history[HISTORY];
+  bit           status_doubt[HISTORY];
 
   // R handshakes since the test last cleared the count
   longint       accept_first;
@@ -781,6 +782,7 @@
     check_allocation_progress();
     model.record_history();
     status_history[int'(cycle % HISTORY)] = status_value();
+    status_doubt[int'(cycle % HISTORY)]   = freeze_in_doubt();
 
     // Drive the descriptor port. The null test stands alone, because in a
     // compound condition here it is dropped by Verilator 5.046.
@@ -943,7 +945,14 @@
   endtask
 
   function automatic bit [31:0] status_value();
-    return {20'd0, pend[1], pend[0], model.epoch, 8'(model.live)};
+    return {19'd0, model.frozen, pend[1], pend[0], model.epoch, 8'(model.live)};
+  endfunction
+
+  // Tell whether the freeze may still be changing in the aclk domain. The change of CONTROL
+  // bit 2 reaches STATUS bit 12 within four aclk cycles, and a read loaded on the cycle before
+  // the change may already show it.
+  function automatic bit freeze_in_doubt();
+    return cycle >= model.freeze_cycle - 1 && cycle <= model.freeze_cycle + FREEZE_CYCLES;
   endfunction
 
   // Resets
@@ -2369,8 +2378,12 @@
 
   // Tell whether STATUS showed a value at some cycle from the given one until now
   function automatic bit status_seen(bit [31:0] value, longint from);
-    for (longint c = from < 0 ? 0 : from; c <= cycle; c++)
-      if (cycle - c < HISTORY && status_history[int'(c % HISTORY)] == value) return 1;
+    for (longint c = from < 0 ? 0 : from; c <= cycle; c++) begin
+      bit [31:0] shown;
+      if (cycle - c >= HISTORY) continue;
+      shown = status_history[int'(c % HISTORY)];
+      if (shown == value || (status_doubt[int'(c % HISTORY)] && (shown ^ value) == 32'h0000_1000)) return 1;
+    end
     return 0;
   endfunction
 
@@ -2769,6 +2782,103 @@
     freeze_aclk_reset();
   endtask
 
+  // Read STATUS in the first reg_clk cycle and require bit 12 to show the freeze as given
+  task automatic expect_freeze_status(input bit frozen, input string when);
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    @(negedge reg_clk);
+    chained_access(0, ADDR_STATUS, '0, value, req_cycle, length);
+    if (value[12] !== frozen)
+      fail($sformatf("%s: STATUS bit 12 = %b, expected %b (STATUS 0x%08h)", when, value[12], frozen, value));
+    else if (!status_seen(value, req_cycle - COUNTER_LAG))
+      fail($sformatf("%s: STATUS = 0x%08h, not shown since cycle %0d (now 0x%08h)", when, value,
+                     req_cycle - COUNTER_LAG, status_value()));
+  endtask
+
+  // Set CONTROL, with or without the freeze, and read STATUS at once
+  task automatic set_freeze_status(input bit frozen, input string when);
+    write_register(ADDR_CONTROL, frozen ? CONTROL_RESET | FREEZE_BIT : CONTROL_RESET);
+    expect_freeze_status(frozen, when);
+  endtask
+
+  // STATUS bit 12 shows the freeze as the aclk domain applies it. It follows each write of
+  // CONTROL, and each reset alone leaves it as the specification gives: aresetn and a channel
+  // reset keep CONTROL and so the freeze, while reg_rst_n clears the freeze.
+  task automatic test_freeze_status();
+    bit [31:0] value;
+    longint    req_cycle;
+    int        length;
+    report("freeze_status: STATUS bit 12 as the freeze is set and cleared");
+    set_channels(6, 20, 4, 0);
+    rready_permille = 1000;
+    write_register(ADDR_CONTROL, CONTROL_RESET);
+    wait_idle(8000, "freeze_status");
+    expect_freeze_status(0, "freeze_status, freeze off");
+    for (int round = 0; round < 8; round++) begin
+      set_freeze_status(1, $sformatf("freeze_status, freeze set in round %0d", round));
+      set_freeze_status(0, $sformatf("freeze_status, freeze cleared in round %0d", round));
+    end
+
+    for (int frozen = 0; frozen < 2; frozen++) begin
+      string state;
+      state = frozen ? "frozen" : "not frozen";
+      report($sformatf("freeze_status: each reset alone, %s", state));
+      set_freeze_status(frozen, $sformatf("freeze_status, %s", state));
+
+      // Each channel reset alone, read during the reset and after it
+      for (int ch = 0; ch < 2; ch++) begin
+        fork
+          pulse_channel_reset(ch, 40);
+          begin
+            wait_cycles(8);
+            expect_freeze_status(frozen, $sformatf("freeze_status, %s, during dfi_rst%0d_n", state, ch));
+          end
+        join
+        while (dfi_cycle < dfi_rise[ch] + 3) @(negedge aclk);
+        expect_freeze_status(frozen, $sformatf("freeze_status, %s, after dfi_rst%0d_n", state, ch));
+        wait_pending_end(ch, 400, "freeze_status");
+      end
+
+      // aresetn alone, with a read that waits through the reset and one after it
+      fork
+        pulse_aresetn(24);
+        begin
+          wait_cycles(4);
+          expect_freeze_status(frozen, $sformatf("freeze_status, %s, read during aresetn", state));
+        end
+      join
+      resume_controllers();
+      while (cycle < areset_rise + 3) @(negedge aclk);
+      expect_freeze_status(frozen, $sformatf("freeze_status, %s, after aresetn", state));
+      wait_pending_end(0, 400, "freeze_status, aresetn");
+      wait_pending_end(1, 400, "freeze_status, aresetn");
+
+      // reg_rst_n alone returns CONTROL to its default, which ends the freeze
+      pulse_reg_reset(6);
+      while (reg_edge < reg_rise + 2) @(negedge reg_clk);
+      chained_access(0, ADDR_CONTROL, '0, value, req_cycle, length);
+      if (value !== CONTROL_RESET) fail($sformatf("freeze_status: CONTROL = 0x%08h after reg_rst_n", value));
+      expect_freeze_status(0, $sformatf("freeze_status, %s, after reg_rst_n", state));
+    end
+
+    // Traffic with STATUS bit 12 checked on every chained read
+    report("freeze_status: traffic with the freeze set and cleared");
+    set_channels(8, 30, 8, 50);
+    gen_order   = -1;
+    feed_left   = 200;
+    desc_enable = 1;
+    for (int round = 0; round < 4; round++) begin
+      set_freeze_status(1, $sformatf("freeze_status, traffic, round %0d", round));
+      wait_cycles(100);
+      expect_freeze_status(1, $sformatf("freeze_status, traffic, frozen in round %0d", round));
+      set_freeze_status(0, $sformatf("freeze_status, traffic, cleared in round %0d", round));
+    end
+    feed_left = 0;
+    wait_idle(8000, "freeze_status, traffic");
+    check_counters("freeze_status");
+  endtask
+
   // Check the drop counters against the model
   task automatic expect_drops(input string when);
     bit [31:0] value;
@@ -3119,6 +3229,7 @@
       "back_to_back": test_back_to_back();
       "freeze":       test_freeze();
       "freeze_edges": test_freeze_edges();
+      "freeze_status": test_freeze_status();
       "latency":      test_latency();
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", name));
