reset_host: survivor 5 of the sign-off's draw, the host acknowledge synchronizer u_host_bridge.u_ack_sync never reset (only that instance)

--- a/rtl/host_bridge.sv
+++ b/rtl/host_bridge.sv
@@ -53,7 +53,7 @@
     end
   end
 
-  sync_bit #(.ASYNC_RESET(1'b1)) u_ack_sync (
+  sync_bit #(.ASYNC_RESET(1'b1), .MUTANT(1'b1)) u_ack_sync (
       .clk(host_clk),
       .rst(host_rst),
       .d  (ack_core),
--- a/rtl/sync_bit.sv
+++ b/rtl/sync_bit.sv
@@ -2,7 +2,8 @@
 module sync_bit #(
     parameter bit ASYNC_RESET = 1'b0,
     parameter bit RESET_VALUE = 1'b0,
-    parameter int STAGES = 2
+    parameter int STAGES = 2,
+    parameter bit MUTANT = 1'b0
 ) (
     input  logic clk,
     input  logic rst,
@@ -15,7 +16,7 @@
   if (ASYNC_RESET) begin : g_async_reset
     always_ff @(posedge clk or posedge rst) begin
       if (rst) begin
-        stage <= {STAGES{RESET_VALUE}};
+        stage <= MUTANT ? {stage[STAGES-2:0], d} : {STAGES{RESET_VALUE}};
       end else begin
         stage <= {stage[STAGES-2:0], d};
       end
