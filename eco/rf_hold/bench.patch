diff -ru a/tb/clpc_arith.sv b/tb/clpc_arith.sv
--- a/tb/clpc_arith.sv	2026-12-22 00:41:42.247198959 +0000
+++ b/tb/clpc_arith.sv	2026-12-22 00:45:07.514286044 +0000
@@ -35,6 +35,7 @@
     int rf_high;
     int gain_old;
     int step_old;
+    bit step_held;
   } config_t;
 
   typedef struct {
@@ -79,6 +80,7 @@
     c.rf_high = 'h2000;
     c.gain_old = 'h1000;
     c.step_old = 0;
+    c.step_held = 0;
     return c;
   endfunction
 
@@ -189,13 +191,16 @@
     if (g > high) g = high;
     if (g < low) g = low;
 
+    // Inside an RF step hold the step and the gain word stay as the step limit left them
     step = c.step_old;
-    if (g > c.rf_high && c.step_old < 63) begin
-      step = c.step_old + 1;
-      g = g >>> 1;
-    end else if (g < c.rf_low && c.step_old > 0) begin
-      step = c.step_old - 1;
-      g = g <<< 1;
+    if (!c.step_held) begin
+      if (g > c.rf_high && c.step_old < 63) begin
+        step = c.step_old + 1;
+        g = g >>> 1;
+      end else if (g < c.rf_low && c.step_old > 0) begin
+        step = c.step_old - 1;
+        g = g <<< 1;
+      end
     end
 
     if (g < c.gain_min) g = c.gain_min;
diff -ru a/tb/clpc_tb.sv b/tb/clpc_tb.sv
--- a/tb/clpc_tb.sv	2026-12-22 00:41:42.247367376 +0000
+++ b/tb/clpc_tb.sv	2026-12-22 01:01:14.147279687 +0000
@@ -32,6 +32,7 @@
   localparam logic [7:0] A_GAIN_STEP_LIMIT = 8'h0B;
   localparam logic [7:0] A_GAIN_LIMITS = 8'h0C;
   localparam logic [7:0] A_RF_THRESHOLDS = 8'h0D;
+  localparam logic [7:0] A_RF_HOLD = 8'h0E;
   localparam logic [7:0] A_LAST_GAIN = 8'h10;
   localparam logic [7:0] A_GAIN_READBACK = 8'h11;
   localparam logic [7:0] A_LAST_DELAY = 8'h12;
@@ -513,6 +514,7 @@
   int reg_step_limit;
   longint reg_limits;
   longint reg_rf;
+  int reg_hold;
 
   task automatic reset_register_image();
     reg_control = 0;
@@ -525,6 +527,7 @@
     reg_step_limit = 'h200;
     reg_limits = 'hF000_0400;
     reg_rf = 'h2000_0800;
+    reg_hold = 0;
   endtask
 
   task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
@@ -541,6 +544,7 @@
       A_GAIN_STEP_LIMIT: reg_step_limit = int'(data & 'hFFFF);
       A_GAIN_LIMITS: reg_limits = data;
       A_RF_THRESHOLDS: reg_rf = data;
+      A_RF_HOLD: reg_hold = int'(data & 'hF);
       default: ;
     endcase
   endtask
@@ -571,6 +575,7 @@
     c.rf_high = int'(reg_rf >> 16);
     c.gain_old = RESET_WORD;
     c.step_old = 0;
+    c.step_held = 0;
     return c;
   endfunction
 
@@ -592,6 +597,12 @@
   config_t meas_config;
   int meas_offset = OFFSET_MIN;
   bit meas_open_loop = 0;
+  int meas_hold_updates = 0;
+
+  // RF step hold: results still to keep the step, and how the last result was formed
+  int hold_left = 0;
+  bit last_step_held = 0;
+  int last_rule_step = 0;
   longint figure_update_max = 0;
   longint figure_search = 0;
   result_t last_result;
@@ -617,6 +628,7 @@
     config_t config_used;
     int offset;
     bit open_loop;
+    int hold_updates;
     bit did_update;
     bit did_abandon;
   } readout_t;
@@ -688,6 +700,7 @@
       meas_config = image_config();
       meas_offset = reg_offset;
       meas_open_loop = reg_control[1];
+      meas_hold_updates = reg_hold;
     end else begin
       exp_ignored++;
     end
@@ -708,6 +721,7 @@
     d.config_used = meas_config;
     d.offset = meas_offset;
     d.open_loop = meas_open_loop;
+    d.hold_updates = meas_hold_updates;
     if (deadline != 0 && deadline < limit) limit = deadline;
     wait_core_until(start + meas_offset + 2300);
     reg_read(A_STATUS, status);
@@ -744,6 +758,7 @@
     int seq;
     int capture_index;
     logic [31:0] expected_cause;
+    string held_note;
 
     seq = int'(d.status[31:24]);
     if (d.status[4]) fail({label, ": STATUS still busy"});
@@ -810,11 +825,25 @@
 
     c.gain_old = int'(d.readback[15:0]);
     c.step_old = int'(d.readback[21:16]);
+    c.step_held = hold_left > 0;
     r = measure(c);
     last_result = r;
     expected_cause = r.cause == CAUSE_NONE ? 0 : 1 << r.cause;
-    $display("  %s: stamps %0d/%0d, j_pk %0d, D %0d, P %0d, ENERGY %0d, RATIO %0d, gain 0x%0h step %0d, cause %0d",
-             label, d.stamp[15:0], d.stamp[31:16], r.j_pk, r.d, r.p, r.energy, r.ratio, r.gain, r.step, r.cause);
+    held_note = c.step_held ? " (held)" : "";
+    $display("  %s: stamps %0d/%0d, j_pk %0d, D %0d, P %0d, ENERGY %0d, RATIO %0d, gain 0x%0h step %0d%s, cause %0d",
+             label, d.stamp[15:0], d.stamp[31:16], r.j_pk, r.d, r.p, r.energy, r.ratio, r.gain, r.step, held_note,
+             r.cause);
+
+    // Hold bookkeeping: every result inside a hold uses one up, OPEN_LOOP or not, and a new
+    // step written to the shadow starts a hold with the count copied at its strobe
+    if (r.cause == CAUSE_NONE) begin
+      int rule_gain;
+      last_step_held = c.step_held;
+      c.step_held = 0;
+      update_gain(r.ratio, c, rule_gain, last_rule_step);
+      if (hold_left > 0) hold_left--;
+      else if (!d.open_loop && r.step != c.step_old) hold_left = d.hold_updates;
+    end
 
     if (r.cause != CAUSE_NONE) begin
       if (!d.did_abandon) fail($sformatf("%s: expected an abandon with cause %0d, COUNT_ABANDONED did not move", label, r.cause));
@@ -910,6 +939,7 @@
     c.rf_high = int'(case_cfg[at + 11]);
     c.gain_old = int'(case_cfg[at + 12]);
     c.step_old = int'(case_cfg[at + 13]);
+    c.step_held = 0;
     return c;
   endfunction
 
@@ -1101,7 +1131,7 @@
     gain_armed = 1;
     reg_read(A_VERSION, version);
     lanes = int'(version[7:0]);
-    if (version[15:8] != 1) fail($sformatf("VERSION revision %0d", version[15:8]));
+    if (version[15:8] != 2) fail($sformatf("VERSION revision %0d", version[15:8]));
     if (lanes < 12 || lanes > 20) begin
       fail($sformatf("VERSION reports %0d lanes", lanes));
       lanes = 16;
@@ -1166,6 +1196,7 @@
     exp_search_cycles = 0;
     shadow_pending = 0;
     last_seq = -1;
+    hold_left = 0;
   endtask
 
   task automatic resume_reference(input int edges);
@@ -1191,6 +1222,7 @@
     reg_expect(A_COUNT_LOADS, 0, label);
     reg_expect(A_COUNT_UPDATES, 0, label);
     reg_expect(A_ABANDON_CAUSE, 0, label);
+    reg_expect(A_RF_HOLD, 0, label);
   endtask
 
   // Sustained closed loop at the largest offset: a 1 dB droop is corrected over the slots
@@ -1437,6 +1469,7 @@
     ref_hold = 1;
     @(posedge clk_dfe);
     #1.5 rst_dfe_n = 0;
+    hold_left = 0;
     if (shadow_pending) begin
       shadow_pending = 0;
       exp_abandoned++;
@@ -1619,7 +1652,7 @@
     #2 host_req = 0;
     wait_host(5);
     #2 rst_host_n = 1;
-    reg_expect(A_VERSION, 'h0100 | lanes, "first read after a host reset with host_ack high");
+    reg_expect(A_VERSION, 'h0200 | lanes, "first read after a host reset with host_ack high");
 
     // Short host reset pulse while host_ack is high
     @(posedge clk_host);
@@ -1634,7 +1667,7 @@
     #5 rst_host_n = 1;
     host_req = 0;
     wait_host(8);
-    reg_expect(A_VERSION, 'h0100 | lanes, "first read after a short host reset pulse");
+    reg_expect(A_VERSION, 'h0200 | lanes, "first read after a short host reset pulse");
 
     // Read cut by the host reset
     @(posedge clk_host);
@@ -1812,28 +1845,28 @@
     logic [31:0] status_after;
     int g0;
     int first_fb;
-    int rw_addr[11] = '{A_CONTROL, A_CAPTURE_OFFSET, A_LAG_BASE, A_QUANT_SHIFT, A_PEAK_THRESHOLD, A_ENERGY_FLOOR,
-                        A_TARGET_GAIN, A_GAIN_STEP_LIMIT, A_GAIN_LIMITS, A_RF_THRESHOLDS, A_WINDOW_ADDR};
-    int rw_reset[11] = '{0, OFFSET_MIN, 2, 'h600, 'h100, 'h100, 'h100, 'h200, 'hF000_0400, 'h2000_0800, 0};
-    int rw_ones[11] = '{3, 0, 767, 'h0F0F, -1, -1, 'hFFFF, 'hFFFF, -1, -1, 'h3FF};
+    int rw_addr[12] = '{A_CONTROL, A_CAPTURE_OFFSET, A_LAG_BASE, A_QUANT_SHIFT, A_PEAK_THRESHOLD, A_ENERGY_FLOOR,
+                        A_TARGET_GAIN, A_GAIN_STEP_LIMIT, A_GAIN_LIMITS, A_RF_THRESHOLDS, A_WINDOW_ADDR, A_RF_HOLD};
+    int rw_reset[12] = '{0, OFFSET_MIN, 2, 'h600, 'h100, 'h100, 'h100, 'h200, 'hF000_0400, 'h2000_0800, 0, 0};
+    int rw_ones[12] = '{3, 0, 767, 'h0F0F, -1, -1, 'hFFFF, 'hFFFF, -1, -1, 'h3FF, 'hF};
     int ro_addr[22] = '{A_ID, A_VERSION, A_STATUS, A_LAST_GAIN, A_GAIN_READBACK, A_LAST_DELAY, A_LAST_PEAK,
                         A_LAST_ENERGY, A_LAST_RATIO, A_UPDATE_CYCLES, A_UPDATE_CYCLES_MAX, A_SEARCH_CYCLES,
                         A_COUNT_ACCEPTED, A_COUNT_IGNORED, A_COUNT_ABANDONED, A_COUNT_UPDATES, A_COUNT_LOADS,
                         A_ABANDON_CAUSE, A_CAPTURE_STAMP, A_COMMAND, A_WINDOW_DATA, A_WINDOW_DATA};
-    int ro_reset[22] = '{'h434C_5043, 'h0114, 0, RESET_WORD, RESET_WORD, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
+    int ro_reset[22] = '{'h434C_5043, 'h0214, 0, RESET_WORD, RESET_WORD, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                          0, -2, -2};
-    int distinct[11] = '{0, 'h1234, 'h155, 'h0307, 'h1357_9BDF, 'h2468_ACE0, 'h0ACE, 'h0135, 'hE123_0456,
-                         'h1A2B_0C3D, 'h2AA};
-    int unmapped[5] = '{'h0E, 'h0F, 'h22, 'h80, 'hFF};
+    int distinct[12] = '{0, 'h1234, 'h155, 'h0307, 'h1357_9BDF, 'h2468_ACE0, 'h0ACE, 'h0135, 'hE123_0456,
+                         'h1A2B_0C3D, 'h2AA, 'h9};
+    int unmapped[5] = '{'h0F, 'h22, 'h3F, 'h80, 'hFF};
     int offsets[7] = '{0, 1399, 1400, 'h1_0000 + 5000, offset_max(lanes), offset_max(lanes) + 1, 'hFFFF};
     int lag_bases[7] = '{0, 1, 2, 767, 768, 'h7FF, 'h805};
     rw_ones[1] = offset_max(lanes);
 
-    for (int k = 0; k < 11; k++) reg_expect(rw_addr[k], rw_reset[k], "reset value");
+    for (int k = 0; k < 12; k++) reg_expect(rw_addr[k], rw_reset[k], "reset value");
     for (int k = 0; k < 22; k++) if (ro_reset[k] != -2) reg_expect(ro_addr[k], ro_reset[k], "reset value");
     for (int k = 0; k < 5; k++) reg_expect(unmapped[k], 0, "unmapped address");
 
-    for (int k = 1; k < 11; k++) begin
+    for (int k = 1; k < 12; k++) begin
       reg_write(rw_addr[k], 'hFFFF_FFFF);
       reg_expect(rw_addr[k], rw_ones[k], "all ones written");
     end
@@ -1842,10 +1875,10 @@
     for (int k = 0; k < 20; k++) if (ro_reset[k] != -2) reg_expect(ro_addr[k], ro_reset[k], "read-only after a write");
     for (int k = 0; k < 5; k++) reg_expect(unmapped[k], 0, "unmapped address after a write");
     reg_expect(A_CONTROL, 0, "CONTROL after writes elsewhere");
-    for (int k = 1; k < 11; k++) reg_write(rw_addr[k], distinct[k]);
-    repeat (2) for (int k = 1; k < 11; k++) reg_expect(rw_addr[k], distinct[k], "distinct values read back");
-    for (int k = 1; k < 11; k++) reg_write(rw_addr[k], rw_reset[k]);
-    for (int k = 0; k < 11; k++) reg_expect(rw_addr[k], rw_reset[k], "reset values written back");
+    for (int k = 1; k < 12; k++) reg_write(rw_addr[k], distinct[k]);
+    repeat (2) for (int k = 1; k < 12; k++) reg_expect(rw_addr[k], distinct[k], "distinct values read back");
+    for (int k = 1; k < 12; k++) reg_write(rw_addr[k], rw_reset[k]);
+    for (int k = 0; k < 12; k++) reg_expect(rw_addr[k], rw_reset[k], "reset values written back");
 
     // Clamps
     foreach (offsets[k]) begin
@@ -2005,6 +2038,157 @@
     end
   endtask
 
+  // RF step hold. The radio's loop gain puts the converged gain word near 0x3000 at step 0 and
+  // 0x1800 at step 1, and RF_LOW/RF_HIGH are 0x1C00/0x2000, so the step rule changes the step
+  // on every result that no hold keeps. hold_pins is the word at the DFE pins, and hold_shadow
+  // the one that the next strobe loads.
+  localparam int HOLD_THRESHOLDS = 'h2000_1C00;
+  int hold_pins = RESET_WORD;
+  int hold_shadow = RESET_WORD;
+
+  task automatic hold_strobe(input bit open_loop);
+    int control = open_loop ? 3 : 1;
+    if (reg_control != control) reg_write(A_CONTROL, control);
+    strobe(1);
+    wait (dfe_edge > load_edge);
+    expect_equal("dfe_rf_step/dfe_gain after the load edge", pin_word(), hold_shadow);
+    hold_pins = hold_shadow;
+  endtask
+
+  // Scores the result and checks it against the plan: the RF step, whether a hold kept it, and
+  // that a kept step is one the rule would have changed
+  task automatic hold_result(input string label, input int step, input bit held);
+    readout_t d;
+    finish_measurement(d);
+    score(d, CAUSE_NONE, -1, label);
+    if (last_result.cause != CAUSE_NONE) begin
+      fail({label, ": scenario gave no result"});
+      return;
+    end
+    expect_equal({label, ": GAIN_READBACK against the planned pins"}, d.readback, hold_pins);
+    expect_equal({label, ": RF step of the result"}, d.last_gain[21:16], step);
+    if (last_step_held != held) fail($sformatf("%s: scenario expected the step %s", label, held ? "held" : "free"));
+    if (held && last_rule_step == step) fail({label, ": scenario: the step rule would have kept the step anyway"});
+    if (!held && last_rule_step == int'(d.readback[21:16])) fail({label, ": scenario: the step rule did not fire"});
+    if (!d.open_loop) hold_shadow = (last_result.step << 16) | last_result.gain;
+  endtask
+
+  task automatic hold_measure(input string label, input int step, input bit held, input bit open_loop = 0);
+    hold_strobe(open_loop);
+    hold_result(label, step, held);
+  endtask
+
+  // DFE reset with a result pending: cancelled with cause 3, and any hold ends with it
+  task automatic hold_dfe_reset(input string label);
+    readout_t d;
+    logic [31:0] data;
+    int release_edge;
+    if (!shadow_pending) fail({label, ": no pending result to cancel"});
+    dfe_reset(8, 0, release_edge);
+    hold_pins = RESET_WORD;
+    hold_shadow = RESET_WORD;
+    reg_read(A_ABANDON_CAUSE, data);
+    expect_equal({label, ": ABANDON_CAUSE"}, data, 1 << CAUSE_DFE_RESET);
+    read_counters(d);
+    check_counters(d, label);
+    reg_expect(A_RF_HOLD, reg_hold, {label, ": RF_HOLD"});
+    resume_reference(5);
+  endtask
+
+  task automatic run_rf_hold();
+    readout_t d;
+    int release_count;
+    int release_edge;
+
+    // Read-back: bits 3:0, reset value 0
+    reg_expect(A_RF_HOLD, 0, "RF_HOLD reset value");
+    reg_write(A_RF_HOLD, 'hFFFF_FFFF);
+    reg_expect(A_RF_HOLD, 'hF, "RF_HOLD written with all ones");
+    reg_write(A_RF_HOLD, 'h1234_56A5);
+    reg_expect(A_RF_HOLD, 'h5, "RF_HOLD written with 0x123456A5");
+    reg_expect(A_RF_THRESHOLDS, 'h2000_0800, "RF_THRESHOLDS after writes to RF_HOLD");
+
+    radio_loop = 1365;
+    configure(.step_limit('hFFFF));
+    reg_write(A_RF_THRESHOLDS, HOLD_THRESHOLDS);
+    reg_write(A_RF_HOLD, 2);
+
+    // An OPEN_LOOP result that changes the step writes nothing, so no hold starts
+    hold_measure("open loop, new step", 1, 0, 1);
+
+    // Hold of two. RF_HOLD written during the measurement that starts it counts from the next
+    // strobe. A host reset and an abandoned capture inside the hold leave it running.
+    hold_strobe(0);
+    reg_write(A_RF_HOLD, 3);
+    hold_result("hold of two starts", 1, 0);
+    hold_strobe(0);
+    wait_core(2000);
+    @(posedge clk_host);
+    #2 rst_host_n = 0;
+    wait_host(5);
+    #2 rst_host_n = 1;
+    reg_expect(A_RF_HOLD, 3, "RF_HOLD after the host reset");
+    hold_result("hold of two, first, host reset", 1, 1);
+    hold_strobe(0);
+    wait_core_until(strobe_cycle + meas_offset + 400);
+    fb_pulse(8 * fb_period_ns, 1, release_count);
+    finish_measurement(d);
+    score(d, CAUSE_LOST_FB, -1, "feedback reset inside the hold");
+    hold_measure("hold of two, second", 1, 1);
+    hold_measure("after the hold of two", 0, 0);
+
+    // Hold of three, with RF_HOLD cleared in its course and an OPEN_LOOP result inside it
+    hold_strobe(0);
+    reg_write(A_RF_HOLD, 0);
+    hold_result("hold of three, first", 0, 1);
+    hold_measure("hold of three, second, open loop", 0, 1, 1);
+    hold_measure("hold of three, third", 0, 1);
+
+    // With RF_HOLD at 0 the step changes on consecutive results, as in release 1.0. The second
+    // change is taken with RF_HOLD at 3, so it starts a hold.
+    hold_measure("no hold, step up", 1, 0);
+    reg_write(A_RF_HOLD, 3);
+    hold_measure("no hold, step down", 0, 0);
+
+    // DFE reset with the result that starts a hold pending, then with a held result pending.
+    // Each time the next result steps from 0x1000 and step 0.
+    hold_dfe_reset("DFE reset at the start of a hold");
+    hold_measure("after the cancelled start of a hold", 1, 0);
+    hold_measure("hold after the first DFE reset, first", 1, 1);
+    hold_dfe_reset("DFE reset inside a hold");
+    hold_measure("after the DFE reset inside a hold", 1, 0);
+
+    // DFE reset during the search of a held measurement: abandoned with cause 3, and the hold
+    // ends although no pending result was cancelled
+    hold_strobe(0);
+    wait_core_until(strobe_cycle + meas_offset + 3000);
+    dfe_reset(8, 0, release_edge);
+    hold_pins = RESET_WORD;
+    hold_shadow = RESET_WORD;
+    resume_reference(5);
+    finish_measurement(d);
+    score(d, CAUSE_DFE_RESET, -1, "DFE reset during a held measurement");
+    hold_measure("after the DFE reset during a held measurement", 1, 0);
+
+    // Core reset inside a hold: the pending result is dropped, RF_HOLD reads 0 and the hold ends
+    hold_measure("hold after the third DFE reset, first", 1, 1);
+    ref_hold = 1;
+    fb_hold = 1;
+    @(posedge clk_core);
+    #1 rst_core_n = 0;
+    wait_core(16);
+    @(posedge clk_core);
+    #1 rst_core_n = 1;
+    forget_core_state();
+    hold_shadow = hold_pins;
+    resume_reference(6);
+    resume_feedback(40);
+    check_reset_values("after the core reset inside a hold");
+    configure(.step_limit('hFFFF));
+    reg_write(A_RF_THRESHOLDS, HOLD_THRESHOLDS);
+    hold_measure("after the core reset inside a hold", 0, 0);
+  endtask
+
 
   // Watchdog
   longint limit_ns = 2_000_000;
@@ -2022,6 +2206,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
     tick_ns = period_ns / 3.0;
     if (test_name == "workload") limit_ns = 2_400_000;
+    if (test_name == "rf_hold") limit_ns = 4_200_000;
     if (test_name == "reset_fb") fb_period_ns = 16.284;
     clocks_ready = 1;
     $display("run %s, clk_core %0.3f ns", test_name, period_ns);
@@ -2039,6 +2224,7 @@
       "registers": run_registers();
       "cases": run_cases();
       "divider": run_divider();
+      "rf_hold": run_rf_hold();
       default: fail({"unknown test ", test_name});
     endcase
     wait_core(50);
