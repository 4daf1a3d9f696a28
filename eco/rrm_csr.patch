--- a/rtl/rrm_csr.sv
+++ b/rtl/rrm_csr.sv
@@ -39,7 +39,7 @@
   localparam logic [5:0]  STATUS = 6'h02;
   localparam logic [5:0]  BEATS = 6'h04;
   localparam logic [5:0]  BURSTS = 6'h09;
-  localparam logic [31:0] IDENT_VALUE = {16'h524D, 8'h02, 8'(OUTSTANDING - 1)};
+  localparam logic [31:0] IDENT_VALUE = {16'h524D, 8'h03, 8'(OUTSTANDING - 1)};
   localparam logic [2:0]  CONTROL_RESET = 3'b001;
   localparam int          COUNTERS = 6;
 
@@ -189,7 +189,8 @@
   end
 
   // Select the read word
-  // Only STATUS and the counters reach this side, so STATUS takes the default.
+  // Only STATUS and the counters reach this side, so STATUS takes the default. Its bit 12 is
+  // the freeze as the counters see it, after the synchroniser.
   always_comb begin
     case (address_synced)
       4'h4: selected = counters[0];
@@ -198,7 +199,7 @@
       4'h7: selected = counters[3];
       4'h8: selected = counters[4];
       4'h9: selected = counters[5];
-      default: selected = {20'd0, pending, epoch, live_count};
+      default: selected = {19'd0, counter_freeze, pending, epoch, live_count};
     endcase
   end
 
