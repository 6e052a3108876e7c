count_15: the hold count is loaded without bit 3, so RF_HOLD_UPDATES 15 holds 7 results

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -451,7 +451,7 @@
       hold_left <= '0;
     end else if (state == SHADOW && !abandon) begin
       if (!active_open_loop && step_new != step_old) begin
-        hold_left <= active_rf_hold;
+        hold_left <= {1'b0, active_rf_hold[2:0]};
       end else if (hold_left != 4'd0) begin
         hold_left <= hold_left - 1'b1;
       end
