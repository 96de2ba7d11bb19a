--- a/rtl/mdd_regs.sv
+++ b/rtl/mdd_regs.sv
@@ -40,7 +40,7 @@
   input  logic [127:0]      tbl_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0002;
 
   localparam logic [1:0] SEL_DIRECTORY = 2'd0;
   localparam logic [1:0] SEL_DESC0 = 2'd1;
@@ -72,6 +72,7 @@
   logic [31:0]      overflow_count_q;
   logic [1:0]       filtered_sum;
   logic [1:0]       overflow_sum;
+  logic             clear_counters;
 
   assign filtered_sum = {1'b0, filtered_q[0]} + {1'b0, filtered_q[1]} + {1'b0, filtered_q[2]};
 
@@ -79,7 +80,7 @@
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < 8; i++) begin
-      if (rst) begin
+      if (rst || clear_counters) begin
         count_q[i] <= 32'd0;
       end else if (event_q[i]) begin
         count_q[i] <= count_q[i] + ((i == 4) ? {29'd0, replay_discard_q} : 32'd1);
@@ -88,7 +89,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || clear_counters) begin
       filtered_count_q <= 32'd0;
       overflow_count_q <= 32'd0;
     end else begin
@@ -216,6 +217,9 @@
     end
   end
 
+  // the counter clear acts at the end of the write's own cycle
+  assign clear_counters = write_simple && reg_addr == 16'h0001 && reg_wdata[2];
+
   assign cmd_resync = cmd_resync_q;
 
   assign cmd_abandon = cmd_abandon_q;
