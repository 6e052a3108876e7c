new_result, reset_core, strobes, rf_hold: NEW_RESULT is kept through a clk_core reset

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -222,9 +222,7 @@
   assign ack_result = write & (access_addr == ADDR_COMMAND) & access_wdata[1];
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      new_result <= 1'b0;
-    end else if (result_write) begin
+    if (result_write) begin
       new_result <= 1'b1;
     end else if (ack_result) begin
       new_result <= 1'b0;
