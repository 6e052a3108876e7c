reset_fb, strobes: survivor 18, the ADC capture's falling-edge valid flag u_fb_capture.fall_valid never reset

--- a/rtl/fb_capture.sv
+++ b/rtl/fb_capture.sv
@@ -16,7 +16,7 @@
 
   always_ff @(negedge clk or posedge rst) begin
     if (rst) begin
-      fall_valid <= 1'b0;
+      fall_valid <= fb_valid;
     end else begin
       fall_valid <= fb_valid;
     end
