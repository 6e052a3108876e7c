diff -ru a/rtl/clpc.sv b/rtl/clpc.sv
--- a/rtl/clpc.sv	2026-12-22 00:37:33.618428910 +0000
+++ b/rtl/clpc.sv	2026-12-22 00:37:43.661660516 +0000
@@ -189,6 +189,7 @@
   logic [15:0] gain_max;
   logic [15:0] rf_low;
   logic [15:0] rf_high;
+  logic [3:0]  rf_hold_updates;
   logic [3:0]  state;
   logic        host_bank;
   logic [7:0]  host_seq;
@@ -237,6 +238,7 @@
       .gain_max       (gain_max),
       .rf_low         (rf_low),
       .rf_high        (rf_high),
+      .rf_hold_updates (rf_hold_updates),
       .state          (state),
       .shadow_pending (shadow_pending),
       .dfe_in_reset   (dfe_in_reset),
@@ -272,6 +274,7 @@
   logic [15:0] active_gain_max;
   logic [15:0] active_rf_low;
   logic [15:0] active_rf_high;
+  logic        rf_hold;
   logic        capture_start;
   logic        ring_release;
   logic        fresh;
@@ -346,6 +349,7 @@
       .gain_max             (gain_max),
       .rf_low               (rf_low),
       .rf_high              (rf_high),
+      .rf_hold_updates      (rf_hold_updates),
       .active_fb_shift      (active_fb_shift),
       .active_ref_shift     (active_ref_shift),
       .active_peak_threshold(active_peak_threshold),
@@ -355,6 +359,7 @@
       .active_gain_max      (active_gain_max),
       .active_rf_low        (active_rf_low),
       .active_rf_high       (active_rf_high),
+      .rf_hold              (rf_hold),
       .capture_start        (capture_start),
       .ring_release         (ring_release),
       .fresh                (fresh),
@@ -617,6 +622,7 @@
       .rf_high       (active_rf_high),
       .gain_old      (gain_old),
       .step_old      (step_old),
+      .rf_hold       (rf_hold),
       .div_done      (div_done),
       .div_quotient  (div_quotient),
       .shadow_write  (shadow_write),
diff -ru a/rtl/gain_update.sv b/rtl/gain_update.sv
--- a/rtl/gain_update.sv	2026-12-22 00:37:33.618705507 +0000
+++ b/rtl/gain_update.sv	2026-12-22 00:37:40.347716118 +0000
@@ -19,6 +19,7 @@
     input  logic [15:0]        rf_high,
     input  logic [15:0]        gain_old,
     input  logic [5:0]         step_old,
+    input  logic               rf_hold,
     input  logic               div_done,
     input  logic [31:0]        div_quotient,
     input  logic               shadow_write,
@@ -232,10 +233,10 @@
       new_step <= '0;
       new_gain <= '0;
     end else if (state == RF_STEP) begin
-      if (limited > 17'(rf_high) && step_old != 6'd63) begin
+      if (!rf_hold && limited > 17'(rf_high) && step_old != 6'd63) begin
         stepped <= limited >> 1;
         new_step <= step_old + 1'b1;
-      end else if (limited < 17'(rf_low) && step_old != 6'd0) begin
+      end else if (!rf_hold && limited < 17'(rf_low) && step_old != 6'd0) begin
         stepped <= limited << 1;
         new_step <= step_old - 1'b1;
       end else begin
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv	2026-12-22 00:37:33.618964911 +0000
+++ b/rtl/regfile.sv	2026-12-22 00:37:40.345742688 +0000
@@ -34,6 +34,7 @@
     output logic [15:0] gain_max,
     output logic [15:0] rf_low,
     output logic [15:0] rf_high,
+    output logic [3:0]  rf_hold_updates,
 
     input  logic [3:0]  state,
     input  logic        shadow_pending,
@@ -84,6 +85,7 @@
   localparam logic [7:0] ADDR_GAIN_STEP_LIMIT = 8'h0B;
   localparam logic [7:0] ADDR_GAIN_LIMITS = 8'h0C;
   localparam logic [7:0] ADDR_RF_THRESHOLDS = 8'h0D;
+  localparam logic [7:0] ADDR_RF_HOLD = 8'h0E;
   localparam logic [7:0] ADDR_LAST_GAIN = 8'h10;
   localparam logic [7:0] ADDR_GAIN_READBACK = 8'h11;
   localparam logic [7:0] ADDR_LAST_DELAY = 8'h12;
@@ -144,6 +146,7 @@
       gain_max <= 16'hF000;
       rf_low <= 16'h0800;
       rf_high <= 16'h2000;
+      rf_hold_updates <= 4'd0;
     end else if (write) begin
       case (access_addr)
         ADDR_CONTROL: begin
@@ -180,6 +183,9 @@
           rf_low <= access_wdata[15:0];
           rf_high <= access_wdata[31:16];
         end
+        ADDR_RF_HOLD: begin
+          rf_hold_updates <= access_wdata[3:0];
+        end
         default: begin
         end
       endcase
@@ -233,7 +239,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:                read_word = 32'h434C_5043;
-      ADDR_VERSION:           read_word = {16'd0, 8'd1, 8'(LANES)};
+      ADDR_VERSION:           read_word = {16'd0, 8'd2, 8'(LANES)};
       ADDR_CONTROL:           read_word = {30'd0, open_loop, enable};
       ADDR_STATUS:            read_word = {seq, host_seq, 7'd0, host_bank, fb_in_reset, dfe_in_reset,
                                            shadow_pending, state != 4'd0, state};
@@ -246,6 +252,7 @@
       ADDR_GAIN_STEP_LIMIT:   read_word = {16'd0, step_limit};
       ADDR_GAIN_LIMITS:       read_word = {gain_max, gain_min};
       ADDR_RF_THRESHOLDS:     read_word = {rf_high, rf_low};
+      ADDR_RF_HOLD:           read_word = {28'd0, rf_hold_updates};
       ADDR_LAST_GAIN:         read_word = {10'd0, last_gain};
       ADDR_GAIN_READBACK:     read_word = {10'd0, gain_readback};
       ADDR_LAST_DELAY:        read_word = {14'd0, last_delay};
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-22 00:37:33.619038279 +0000
+++ b/rtl/sequencer.sv	2026-12-22 00:37:40.346898623 +0000
@@ -33,6 +33,7 @@
     input  logic [15:0] gain_max,
     input  logic [15:0] rf_low,
     input  logic [15:0] rf_high,
+    input  logic [3:0]  rf_hold_updates,
 
     // Configuration of the running measurement
     output logic [3:0]  active_fb_shift,
@@ -44,6 +45,7 @@
     output logic [15:0] active_gain_max,
     output logic [15:0] active_rf_low,
     output logic [15:0] active_rf_high,
+    output logic        rf_hold,
 
     // Memory
     output logic        capture_start,
@@ -138,6 +140,8 @@
   logic        active_open_loop;
   logic [10:0] active_lag_base;
   logic [31:0] active_energy_floor;
+  logic [3:0]  active_rf_hold;
+  logic [3:0]  hold_left;
   logic        energy_low;
   logic        energy_checked;
 
@@ -435,9 +439,27 @@
       active_gain_max <= gain_max;
       active_rf_low <= rf_low;
       active_rf_high <= rf_high;
+      active_rf_hold <= rf_hold_updates;
     end
   end
 
+  // RF step hold
+  // A written result that changes the RF step holds the step for the next results,
+  // OPEN_LOOP ones included. A DFE reset returns the DFE to step 0, so it ends the hold.
+  always_ff @(posedge clk) begin
+    if (rst || dfe_in_reset) begin
+      hold_left <= '0;
+    end else if (state == SHADOW && !abandon) begin
+      if (!active_open_loop && step_new != step_old) begin
+        hold_left <= active_rf_hold;
+      end else if (hold_left != 4'd0) begin
+        hold_left <= hold_left - 1'b1;
+      end
+    end
+  end
+
+  assign rf_hold = hold_left != 4'd0;
+
   // Stream addresses
   // A correlator pass p starts its reference at x[-(LAG_BASE + p LANES) - (LANES - 1)]
   // and fills the delay line for LANES - 1 beats before the feedback y[0] joins. The
