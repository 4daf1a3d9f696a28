--- a/constraints/rrm_func.sdc
+++ b/constraints/rrm_func.sdc
@@ -96,22 +96,6 @@
     set_false_path -hold -from [get_ports $reset] -to $first_stage
 }
 
-# Hand-off into aclk
-# The handoff_* registers of each channel and their clock gates load on the aclk edge in the
-# middle of the DFI period while the dfi clock runs on, and these exceptions move their hold
-# check back by one aclk period. The first load after a hold of an odd number of aclk cycles
-# can fall on a dfi edge, so the ECO of release 2.3 drops both exceptions and meets the
-# same-edge hold (eco/rrm_func_sdc.patch). They stay here so that the base layout of release
-# 2.1 rebuilds as released.
-foreach channel {0 1} {
-    set handoff [get_pins u_ingress${channel}.handoff_*/D]
-    # Move the hold check of DFI data into the hand-off registers back by one aclk period.
-    set_multicycle_path -hold 1 -end -from [get_clocks dfi_clk$channel] -to $handoff
-    set handoff_gates [get_pins u_ingress${channel}.handoff_gate*/ENA]
-    # Move the hold check of the DFI accept flag into the hand-off gates back by one aclk period.
-    set_multicycle_path -hold 1 -end -from [get_clocks dfi_clk$channel] -to $handoff_gates
-}
-
 # Register port crossings
 # reg_clk and aclk are unrelated and meet only in the rrm_sync synchronisers of the register
 # block. The address is loaded a reg_clk cycle ahead of the request. The read word is loaded two
