step0_end, step63_end: a hold starts where the step rule fires, even where the step is at its end and stays

--- a/rtl/clpc.sv
+++ b/rtl/clpc.sv
@@ -318,6 +318,7 @@
   logic [31:0] gain_ratio;
   logic [15:0] gain_new;
   logic [5:0]  step_new;
+  logic        rule_fired;
   logic        shadow_write;
   logic        shadow_cancel;
   logic        load_seen;
@@ -394,6 +395,7 @@
       .gain_ratio           (gain_ratio),
       .gain_new             (gain_new),
       .step_new             (step_new),
+      .rule_fired           (rule_fired),
       .shadow_write         (shadow_write),
       .shadow_cancel        (shadow_cancel),
       .load_seen            (load_seen),
@@ -636,6 +638,7 @@
       .ratio         (gain_ratio),
       .new_gain      (gain_new),
       .new_step      (step_new),
+      .rule_fired    (rule_fired),
       .shadow_gain   (shadow_gain),
       .shadow_step   (shadow_step),
       .shadow_pending(shadow_pending)
--- a/rtl/gain_update.sv
+++ b/rtl/gain_update.sv
@@ -33,6 +33,7 @@
     output logic [31:0]        ratio,
     output logic [15:0]        new_gain,
     output logic [5:0]         new_step,
+    output logic               rule_fired,
     output logic [15:0]        shadow_gain,
     output logic [5:0]         shadow_step,
     output logic               shadow_pending
@@ -232,7 +233,9 @@
       stepped <= '0;
       new_step <= '0;
       new_gain <= '0;
+      rule_fired <= 1'b0;
     end else if (state == RF_STEP) begin
+      rule_fired <= !rf_hold && (limited > 17'(rf_high) || limited < 17'(rf_low));
       if (!rf_hold && limited > 17'(rf_high) && step_old != 6'd63) begin
         stepped <= limited >> 1;
         new_step <= step_old + 1'b1;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -84,6 +84,7 @@
     input  logic [31:0] gain_ratio,
     input  logic [15:0] gain_new,
     input  logic [5:0]  step_new,
+    input  logic        rule_fired,
     output logic        shadow_write,
     output logic        shadow_cancel,
     output logic        load_seen,
@@ -450,7 +451,7 @@
     if (rst || dfe_in_reset) begin
       hold_left <= '0;
     end else if (state == SHADOW && !abandon) begin
-      if (!active_open_loop && step_new != step_old) begin
+      if (!active_open_loop && rule_fired) begin
         hold_left <= active_rf_hold;
       end else if (hold_left != 4'd0) begin
         hold_left <= hold_left - 1'b1;
