abandon_set: NEW_RESULT takes result_write in every STATE 7 cycle, so an abandon in the result's cycle clears it

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -224,8 +224,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       new_result <= 1'b0;
-    end else if (result_write) begin
-      new_result <= 1'b1;
+    end else if (state == 4'd7) begin
+      new_result <= result_write;
     end else if (ack_result) begin
       new_result <= 1'b0;
     end
