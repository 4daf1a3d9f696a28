--- a/rtl/rrm_csr.sv
+++ b/rtl/rrm_csr.sv
@@ -11,7 +11,7 @@
   input  logic        csr_req,
   input  logic        csr_write,
   input  logic [5:0]  csr_addr,
-  // Only CONTROL takes write data, in its two low bits
+  // Only CONTROL takes write data, in its three low bits
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] csr_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -37,8 +37,8 @@
   localparam logic [5:0]  STATUS = 6'h02;
   localparam logic [5:0]  BEATS = 6'h04;
   localparam logic [5:0]  BURSTS = 6'h09;
-  localparam logic [31:0] IDENT_VALUE = {16'h524D, 8'h01, 8'(OUTSTANDING - 1)};
-  localparam logic [1:0]  CONTROL_RESET = 2'b01;
+  localparam logic [31:0] IDENT_VALUE = {16'h524D, 8'h02, 8'(OUTSTANDING - 1)};
+  localparam logic [2:0]  CONTROL_RESET = 3'b001;
   localparam int          COUNTERS = 6;
 
   typedef enum logic [1:0] {
@@ -60,14 +60,15 @@
   logic [31:0]  local_data;
   logic         request;
   logic [3:0]   request_address;
-  logic [1:0]   control;
+  logic [2:0]   control;
   logic         answer_synced;
   logic [31:0]  answer_data_synced;
 
   serve_state_t serve_state;
   logic         request_synced;
   logic [3:0]   address_synced;
-  logic [1:0]   control_synced;
+  logic [2:0]   control_synced;
+  logic         counter_freeze;
   logic         answer;
   logic [31:0]  answer_data;
   logic [31:0]  selected;
@@ -80,7 +81,7 @@
   always_comb begin
     case (csr_addr)
       IDENT: local_data = IDENT_VALUE;
-      CONTROL: local_data = {30'd0, control};
+      CONTROL: local_data = {29'd0, control};
       default: local_data = '0;
     endcase
   end
@@ -102,7 +103,7 @@
         PORT_IDLE: begin
           if (csr_req && !remote) begin
             if (csr_write && csr_addr == CONTROL)
-              control <= csr_wdata[1:0];
+              control <= csr_wdata[2:0];
             csr_rdata <= local_data;
             csr_ack <= 1'b1;
             port_state <= PORT_DONE;
@@ -146,7 +147,7 @@
     .data_out (address_synced)
   );
 
-  rrm_sync #(.WIDTH(2)) u_control_sync (
+  rrm_sync #(.WIDTH(3)) u_control_sync (
     .clock    (aclk),
     .data_in  (control),
     .data_out (control_synced)
@@ -154,8 +155,11 @@
 
   assign bypass_enable = control_synced[0];
   assign allocation_hold = control_synced[1];
+  assign counter_freeze = control_synced[2];
 
   // Count events
+  // The events register still samples while frozen, and only the counting stops. A frozen
+  // window therefore drops the events that are registered in it.
   always_ff @(posedge aclk) begin
     if (aclk_reset)
       events <= '0;
@@ -167,7 +171,7 @@
     for (int i = 0; i < COUNTERS; i++) begin
       if (aclk_reset)
         counters[i] <= '0;
-      else if (events[i])
+      else if (events[i] && !counter_freeze)
         counters[i] <= counters[i] + 32'd1;
     end
   end
