count_15: the hold count stops at 14, so RF_HOLD_UPDATES 15 holds 14 results

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -439,7 +439,7 @@
       active_gain_max <= gain_max;
       active_rf_low <= rf_low;
       active_rf_high <= rf_high;
-      active_rf_hold <= rf_hold_updates;
+      active_rf_hold <= rf_hold_updates == 4'd15 ? 4'd14 : rf_hold_updates;
     end
   end
 
