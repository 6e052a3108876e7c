workload, rf_hold: survivor 21, bit 3 of u_sequencer.pass cleared in the least-squares setup cycle

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -471,6 +471,7 @@
       stream_fb_index <= '0;
       stream_ref_offset <= 11'd0 - active_lag_base - 11'(LANES - 1);
     end else if (ls_setup) begin
+      pass[3] <= 1'b0;
       beat <= '0;
       stream_fb_index <= '0;
       stream_ref_offset <= 11'((delay_negated >>> 6) - 19'sd1);
