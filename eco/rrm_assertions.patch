--- a/rtl/rrm_channel_ingress.sv
+++ b/rtl/rrm_channel_ingress.sv
@@ -168,9 +168,9 @@
 
   // Check the hand-off phase
   // A load enabled in this cycle happens on the next aclk edge, which is a mid edge only if the
-  // dfi clock is high now.
+  // dfi clock is high now. In shift mode every clock runs on scan_clk, so the check is off.
   always @(negedge aclk) begin
-    if (handoff_phase && (capture_accept || capture_drop))
+    if (!test_enable && handoff_phase && (capture_accept || capture_drop))
       a_handoff_phase : assert (dfi_clk)
         else $error("hand-off registers load on an aclk edge that coincides with a dfi edge");
   end
--- a/rtl/rrm_slice.sv
+++ b/rtl/rrm_slice.sv
@@ -143,9 +143,10 @@
 
   // Check that no word is read before its write
   // A read must find its word written since the last aclk reset, and not on the same edge or the
-  // one before. Reads of beats lost to a channel reset are exempt.
+  // one before. Reads of beats lost to a channel reset are exempt, and so is shift mode, in which
+  // the dfi clock level tells nothing.
   always @(negedge aclk) begin
-    if (check_read && !check_reset && !check_lost)
+    if (!test_enable && check_read && !check_reset && !check_lost)
       a_read_after_write : assert (written[check_read_address]
                                    && !(write_now && check_write_address == check_read_address)
                                    && !(previous_write && previous_write_address == check_read_address))
