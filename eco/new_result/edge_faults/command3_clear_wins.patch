command3: COMMAND 3 clears NEW_RESULT over a result recorded in its clk_core cycle

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -224,6 +224,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       new_result <= 1'b0;
+    end else if (ack_result && clear_counters) begin
+      new_result <= 1'b0;
     end else if (result_write) begin
       new_result <= 1'b1;
     end else if (ack_result) begin
