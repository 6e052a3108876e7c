step63_end: no limit at step 63, so a result above RF_HIGH wraps the step to 0

--- a/rtl/gain_update.sv
+++ b/rtl/gain_update.sv
@@ -233,7 +233,7 @@
       new_step <= '0;
       new_gain <= '0;
     end else if (state == RF_STEP) begin
-      if (!rf_hold && limited > 17'(rf_high) && step_old != 6'd63) begin
+      if (!rf_hold && limited > 17'(rf_high)) begin
         stepped <= limited >> 1;
         new_step <= step_old + 1'b1;
       end else if (!rf_hold && limited < 17'(rf_low) && step_old != 6'd0) begin
