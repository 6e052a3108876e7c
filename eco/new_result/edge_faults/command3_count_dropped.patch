command3_counts: a clear in the result's cycle also drops the count that follows it

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -197,8 +197,11 @@
 
   // Counters
   // A clear in the same cycle as an event wins, so that event is not counted.
+  logic clear_late;
+  always_ff @(posedge clk) clear_late <= clear_counters;
+
   always_ff @(posedge clk) begin
-    if (rst || clear_counters) begin
+    if (rst || clear_counters || clear_late) begin
       accepted <= '0;
       ignored <= '0;
       abandoned <= '0;
