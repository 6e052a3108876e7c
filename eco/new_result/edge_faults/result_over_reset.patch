reset_pulse: a result in the cycle of a clk_core reset sets NEW_RESULT

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -222,10 +222,10 @@
   assign ack_result = write & (access_addr == ADDR_COMMAND) & access_wdata[1];
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      new_result <= 1'b0;
-    end else if (result_write) begin
+    if (result_write) begin
       new_result <= 1'b1;
+    end else if (rst) begin
+      new_result <= 1'b0;
     end else if (ack_result) begin
       new_result <= 1'b0;
     end
