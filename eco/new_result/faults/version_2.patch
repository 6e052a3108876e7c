new_result, registers, reset_host: VERSION reads revision 2

--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -256,7 +256,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:                read_word = 32'h434C_5043;
-      ADDR_VERSION:           read_word = {16'd0, 8'd3, 8'(LANES)};
+      ADDR_VERSION:           read_word = {16'd0, 8'd2, 8'(LANES)};
       ADDR_CONTROL:           read_word = {30'd0, open_loop, enable};
       ADDR_STATUS:            read_word = {seq, host_seq, 6'd0, new_result, host_bank, fb_in_reset, dfe_in_reset,
                                            shadow_pending, state != 4'd0, state};
