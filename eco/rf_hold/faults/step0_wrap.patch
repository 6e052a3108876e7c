step0_end: no limit at step 0, so a result below RF_LOW wraps the step to 63

--- a/rtl/gain_update.sv
+++ b/rtl/gain_update.sv
@@ -236,7 +236,7 @@
       if (!rf_hold && limited > 17'(rf_high) && step_old != 6'd63) begin
         stepped <= limited >> 1;
         new_step <= step_old + 1'b1;
-      end else if (!rf_hold && limited < 17'(rf_low) && step_old != 6'd0) begin
+      end else if (!rf_hold && limited < 17'(rf_low)) begin
         stepped <= limited << 1;
         new_step <= step_old - 1'b1;
       end else begin
