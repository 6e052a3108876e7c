new_result: the acknowledge wins over a result recorded in the same clk_core cycle

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -224,10 +224,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       new_result <= 1'b0;
-    end else if (result_write) begin
-      new_result <= 1'b1;
     end else if (ack_result) begin
       new_result <= 1'b0;
+    end else if (result_write) begin
+      new_result <= 1'b1;
     end
   end
 
