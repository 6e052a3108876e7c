diff -ruN a/rtl/clpc.sv b/rtl/clpc.sv
--- a/rtl/clpc.sv
+++ b/rtl/clpc.sv
@@ -205,6 +205,7 @@
   logic [8:0]  abandon_cause;
   logic [31:0] capture_stamp;
   logic        update_recorded;
+  logic        result_write;
   logic        count_accepted;
   logic        count_ignored;
   logic        count_abandoned;
@@ -247,6 +248,7 @@
       .host_seq       (host_seq),
       .seq            (seq),
       .last_gain      (last_gain),
+      .result_write   (result_write),
       .gain_readback  (gain_readback),
       .last_delay     (last_delay),
       .last_peak      (last_peak),
@@ -405,6 +407,7 @@
       .seq                  (seq),
       .host_seq             (host_seq),
       .last_gain            (last_gain),
+      .result_write         (result_write),
       .gain_readback        (gain_readback),
       .last_delay           (last_delay),
       .last_peak            (last_peak),
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -44,6 +44,7 @@
     input  logic [7:0]  host_seq,
     input  logic [7:0]  seq,
     input  logic [21:0] last_gain,
+    input  logic        result_write,
     input  logic [21:0] gain_readback,
     input  logic [17:0] last_delay,
     input  logic [31:0] last_peak,
@@ -107,6 +108,8 @@
 
   logic        write;
   logic        clear_counters;
+  logic        ack_result;
+  logic        new_result;
   logic        window_wait;
   logic [15:0] accepted;
   logic [15:0] ignored;
@@ -214,6 +217,20 @@
     end
   end
 
+  // New-result flag
+  // A result in the cycle of an acknowledge wins, so that it is still reported.
+  assign ack_result = write & (access_addr == ADDR_COMMAND) & access_wdata[1];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      new_result <= 1'b0;
+    end else if (result_write) begin
+      new_result <= 1'b1;
+    end else if (ack_result) begin
+      new_result <= 1'b0;
+    end
+  end
+
   // Window port
   assign window_read = access & ~access_write & (access_addr == ADDR_WINDOW_DATA);
 
@@ -239,9 +256,9 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:                read_word = 32'h434C_5043;
-      ADDR_VERSION:           read_word = {16'd0, 8'd2, 8'(LANES)};
+      ADDR_VERSION:           read_word = {16'd0, 8'd3, 8'(LANES)};
       ADDR_CONTROL:           read_word = {30'd0, open_loop, enable};
-      ADDR_STATUS:            read_word = {seq, host_seq, 7'd0, host_bank, fb_in_reset, dfe_in_reset,
+      ADDR_STATUS:            read_word = {seq, host_seq, 6'd0, new_result, host_bank, fb_in_reset, dfe_in_reset,
                                            shadow_pending, state != 4'd0, state};
       ADDR_CAPTURE_OFFSET:    read_word = {16'd0, capture_offset};
       ADDR_LAG_BASE:          read_word = {21'd0, lag_base};
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -99,6 +99,7 @@
     output logic [7:0]  seq,
     output logic [7:0]  host_seq,
     output logic [21:0] last_gain,
+    output logic        result_write,
     output logic [21:0] gain_readback,
     output logic [17:0] last_delay,
     output logic [31:0] last_peak,
@@ -227,6 +228,9 @@
   // A pending result is cancelled once, on the first cycle that shows a DFE reset
   assign cancel = shadow_pending & dfe_in_reset & ~shadow_cancel;
 
+  // LAST_GAIN is written in this cycle, shadow write or open loop
+  assign result_write = state == SHADOW && !abandon;
+
   // Delay found by the search and refine
   assign delay_found = 18'({active_lag_base + 11'(peak_index), 6'd0}) + 18'(signed'(refine_fraction));
   assign delay_negated = -signed'(19'(delay));
