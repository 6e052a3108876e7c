abandon, rf_hold: survivor 22, an abandon raises u_sequencer.refine_start

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -328,6 +328,7 @@
       end
 
       if (abandon) begin
+        refine_start <= 1'b1;
         state <= IDLE;
         ring_release <= 1'b1;
         issuing <= 1'b0;
