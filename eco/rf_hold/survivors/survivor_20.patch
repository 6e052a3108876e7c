workload, rf_hold: survivor 20, the test enable at SCE of u_divider_gate.u_cell inverted

--- a/rtl/clpc.sv
+++ b/rtl/clpc.sv
@@ -489,7 +489,7 @@
   clock_gate u_divider_gate (
       .clk        (clk_core),
       .enable     (divider_clock_enable | div_busy),
-      .test_enable(scan_en),
+      .test_enable(~scan_en),
       .gated_clk  (clk_divider)
   );
 
