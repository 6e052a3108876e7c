--- a/tb/clpc_tb.sv
+++ b/tb/clpc_tb.sv
@@ -176,7 +176,25 @@
   end
 
   longint core_cycle = 0;
-  always @(posedge clk_core) core_cycle++;
+  realtime core_edge_at = 0;
+  realtime core_period = 0;
+
+  always @(posedge clk_core) begin
+    core_cycle++;
+    core_period = $realtime - core_edge_at;
+    core_edge_at = $realtime;
+  end
+
+  // The clk_core count at the clk_host edge where the block first samples host_req high
+  realtime host_edge_at = 0;
+  longint request_cycle = 0;
+  logic request_seen = 0;
+
+  always @(posedge clk_host) begin
+    host_edge_at = $realtime;
+    if (host_req === 1'b1 && request_seen !== 1'b1) request_cycle = core_cycle;
+    request_seen = host_req;
+  end
 
   task automatic wait_core(input int cycles);
     repeat (cycles) @(posedge clk_core);
@@ -334,6 +352,8 @@
 
   // DFE side, which checks what this edge launched and drives the sample that the next edge takes
   int dfe_edge = 0;
+  realtime dfe_edge_at = 0;
+  realtime dfe_period = 0;
 
   always @(posedge clk_dfe) begin
     int sample_i;
@@ -344,6 +364,8 @@
     logic [31:0] packed_x;
     bit valid;
     dfe_edge++;
+    dfe_period = $realtime - dfe_edge_at;
+    dfe_edge_at = $realtime;
     #1;
     observe_gain(dfe_edge);
 
@@ -516,6 +538,16 @@
   longint reg_rf;
   int reg_hold;
 
+  // NEW_RESULT as the bench expects it. A result sets it, except where the bench wrote its
+  // acknowledge in a later clk_core cycle than the result (acked_after_result).
+  bit exp_new_result = 0;
+  bit acked_after_result = 0;
+
+  function automatic void check_new_result(input logic [31:0] status, input string when);
+    if (status[9] !== exp_new_result)
+      fail($sformatf("%s: NEW_RESULT is %0d, expected %0d", when, status[9], exp_new_result));
+  endfunction
+
   task automatic reset_register_image();
     reg_control = 0;
     reg_offset = OFFSET_MIN;
@@ -545,6 +577,7 @@
       A_GAIN_LIMITS: reg_limits = data;
       A_RF_THRESHOLDS: reg_rf = data;
       A_RF_HOLD: reg_hold = int'(data & 'hF);
+      A_COMMAND: if (data[1]) exp_new_result = 0;
       default: ;
     endcase
   endtask
@@ -726,10 +759,12 @@
     wait_core_until(start + meas_offset + 2300);
     reg_read(A_STATUS, status);
     if (status[4]) begin
+      check_new_result(status, "STATUS while measuring");
       wait_core_until(start + meas_offset + 1166 + search_cycles(lanes));
       forever begin
         reg_read(A_STATUS, status);
         if (!status[4]) break;
+        check_new_result(status, "STATUS while measuring");
         if (core_cycle > limit) begin
           fail($sformatf("measurement still busy (STATE %0d) %0d cycles after its strobe",
                          status[3:0], core_cycle - start));
@@ -783,6 +818,7 @@
         fail($sformatf("%s: SEARCH_CYCLES %0d after a DFE reset, expected %0d (kept) or %0d (search done)",
                        label, d.search_cycles, exp_search_cycles, search_length));
       end
+      check_new_result(d.status, {label, ", abandoned"});
       keep_last_results(d);
       $display("  %s: abandoned with cause %0d as expected", label, capture_cause);
       return;
@@ -845,6 +881,9 @@
       else if (!d.open_loop && r.step != c.step_old) hold_left = d.hold_updates;
     end
 
+    if (r.cause == CAUSE_NONE) exp_new_result = !acked_after_result;
+    check_new_result(d.status, label);
+
     if (r.cause != CAUSE_NONE) begin
       if (!d.did_abandon) fail($sformatf("%s: expected an abandon with cause %0d, COUNT_ABANDONED did not move", label, r.cause));
       expect_equal({label, ": ABANDON_CAUSE"}, d.cause, expected_cause);
@@ -1131,7 +1170,7 @@
     gain_armed = 1;
     reg_read(A_VERSION, version);
     lanes = int'(version[7:0]);
-    if (version[15:8] != 2) fail($sformatf("VERSION revision %0d", version[15:8]));
+    if (version[15:8] != 3) fail($sformatf("VERSION revision %0d", version[15:8]));
     if (lanes < 12 || lanes > 20) begin
       fail($sformatf("VERSION reports %0d lanes", lanes));
       lanes = 16;
@@ -1175,6 +1214,7 @@
     wait_core(1500);
     reg_read(A_STATUS, status);
     if (status[4]) fail({label, ": a measurement started without a strobe"});
+    check_new_result(status, label);
     read_counters(d);
     check_counters(d, label);
   endtask
@@ -1197,6 +1237,7 @@
     shadow_pending = 0;
     last_seq = -1;
     hold_left = 0;
+    exp_new_result = 0;
   endtask
 
   task automatic resume_reference(input int edges);
@@ -1212,6 +1253,9 @@
   endtask
 
   task automatic check_reset_values(input string label);
+    logic [31:0] status;
+    reg_read(A_STATUS, status);
+    check_new_result(status, label);
     reg_expect(A_CONTROL, 0, label);
     reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, label);
     reg_expect(A_QUANT_SHIFT, 'h600, label);
@@ -1499,11 +1543,13 @@
         wait_dfe(5);
         reg_read(A_STATUS, data);
         if (!data[6]) fail("DFE_IN_RESET clear during the DFE reset");
+        check_new_result(data, "during the DFE reset");
       end
     join
     resume_reference(5);
     reg_read(A_STATUS, data);
     if (data[6]) fail("DFE_IN_RESET still set after the DFE reset");
+    check_new_result(data, "after the DFE reset");
     finish_measurement(d);
     score(d, CAUSE_DFE_RESET, -1, "reset during the search");
     expect_idle_without_strobe("after the DFE reset during the search");
@@ -1573,6 +1619,7 @@
       join
       reg_read(A_STATUS, status);
       if (status[7]) fail("FB_IN_RESET still set after the feedback reset");
+      check_new_result(status, "after the feedback reset");
     end
   endtask
 
@@ -1593,6 +1640,7 @@
         wait_fb(3);
         reg_read(A_STATUS, data);
         if (!data[7]) fail("FB_IN_RESET clear during the feedback reset");
+        check_new_result(data, "during the feedback reset");
       end
     join
     finish_measurement(d);
@@ -1652,7 +1700,7 @@
     #2 host_req = 0;
     wait_host(5);
     #2 rst_host_n = 1;
-    reg_expect(A_VERSION, 'h0200 | lanes, "first read after a host reset with host_ack high");
+    reg_expect(A_VERSION, 'h0300 | lanes, "first read after a host reset with host_ack high");
 
     // Short host reset pulse while host_ack is high
     @(posedge clk_host);
@@ -1667,7 +1715,7 @@
     #5 rst_host_n = 1;
     host_req = 0;
     wait_host(8);
-    reg_expect(A_VERSION, 'h0200 | lanes, "first read after a short host reset pulse");
+    reg_expect(A_VERSION, 'h0300 | lanes, "first read after a short host reset pulse");
 
     // Read cut by the host reset
     @(posedge clk_host);
@@ -1853,7 +1901,7 @@
                         A_LAST_ENERGY, A_LAST_RATIO, A_UPDATE_CYCLES, A_UPDATE_CYCLES_MAX, A_SEARCH_CYCLES,
                         A_COUNT_ACCEPTED, A_COUNT_IGNORED, A_COUNT_ABANDONED, A_COUNT_UPDATES, A_COUNT_LOADS,
                         A_ABANDON_CAUSE, A_CAPTURE_STAMP, A_COMMAND, A_WINDOW_DATA, A_WINDOW_DATA};
-    int ro_reset[22] = '{'h434C_5043, 'h0214, 0, RESET_WORD, RESET_WORD, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
+    int ro_reset[22] = '{'h434C_5043, 'h0314, 0, RESET_WORD, RESET_WORD, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                          0, -2, -2};
     int distinct[12] = '{0, 'h1234, 'h155, 'h0307, 'h1357_9BDF, 'h2468_ACE0, 'h0ACE, 'h0135, 'hE123_0456,
                          'h1A2B_0C3D, 'h2AA, 'h9};
@@ -1908,9 +1956,11 @@
     strobe(1);
     reg_read(A_STATUS, status_before);
     if (status_before[3:0] != 1) fail($sformatf("STATE %0d during the offset wait", status_before[3:0]));
+    check_new_result(status_before, "STATUS during the offset wait");
     wait_core_until(strobe_cycle + meas_offset + 100);
     read_window(16, 16, g0, status_after);
     if (status_after[8] == status_before[8]) fail("HOST_BANK did not switch at the capture start");
+    check_new_result(status_after, "STATUS at the host window read");
     expect_equal("HOST_SEQ during the next measurement", status_after[23:16], d.status[31:24]);
     if (g0 != first_fb) fail($sformatf("host window starts at feedback sample %0d, y[0] was %0d", g0, first_fb));
     finish_measurement(d);
@@ -2189,6 +2239,252 @@
     hold_measure("after the core reset inside a hold", 0, 0);
   endtask
 
+  // New-result flag. A trial strobes in frame and places one host access on a chosen clk_core
+  // cycle near the shadow write. A strobe in frame is sampled on a fixed clk_core phase, and the
+  // core sees a request from the first clk_core edge after the clk_host edge that samples it, so
+  // the access lands request_cycle - strobe_cycle - UPDATE_CYCLES cycles from the shadow write,
+  // plus a constant of the design. A STATUS read that shows STATE 7 measures that constant.
+  // The first guesses were placed in simulation at 20 lanes, and the run corrects them.
+  localparam int UPDATE_GUESS = 17528;
+  localparam int SHADOW_GUESS = -2;
+  int update_guess = UPDATE_GUESS;
+  int shadow_at = 0;
+  bit shadow_found = 0;
+
+  function automatic longint cycle_at(realtime t);
+    return core_cycle + longint'($floor((t - core_edge_at) / core_period));
+  endfunction
+
+  // The first strobe in frame for which a clk_host edge samples the request in the clk_core
+  // cycle at `offset` from strobe_cycle + update_guess, at least 1 ns from either clk_core edge
+  task automatic plan_trial(input int offset, output int strobe_edge, output longint strobe_count,
+                            output realtime request_edge, output longint request_count);
+    realtime strobe_time;
+    realtime cycle_start;
+    strobe_edge = dfe_edge + 6 - dfe_edge % 3;
+    forever begin
+      strobe_time = dfe_edge_at + (strobe_edge - dfe_edge) * dfe_period;
+      strobe_count = cycle_at(strobe_time);
+      request_count = strobe_count + update_guess + offset;
+      cycle_start = core_edge_at + (request_count - core_cycle) * core_period;
+      request_edge = host_edge_at + $ceil((cycle_start + 1.0 - host_edge_at) / 25.0) * 25.0;
+      if (request_edge <= cycle_start + core_period - 1.0) break;
+      strobe_edge += 3;
+    end
+  endtask
+
+  // One measurement with an access placed near its shadow write: a STATUS read, or an
+  // acknowledge followed at once by a LAST_GAIN read as software does it. Returns where the
+  // request was seen, counted from strobe_cycle + UPDATE_CYCLES.
+  task automatic flag_trial(input int offset, input bit acknowledge, input string label, output int landed,
+                            output logic [31:0] data, output readout_t d);
+    int strobe_edge;
+    longint strobe_count;
+    realtime request_edge;
+    longint request_count;
+    longint seen;
+    plan_trial(offset, strobe_edge, strobe_count, request_edge, request_count);
+    strobe_at(strobe_edge, 1);
+    if (strobe_cycle != strobe_count)
+      fail($sformatf("%s: strobe sampled in clk_core cycle %0d, planned %0d", label, strobe_cycle, strobe_count));
+
+    // The port idles, so the request rises after the next clk_host edge and the block samples
+    // it on request_edge
+    if (request_edge - 30.0 < $realtime) fail({label, ": planned request already passed"});
+    else #(request_edge - 30.0 - $realtime);
+    if (acknowledge) reg_write(A_COMMAND, 2);
+    else reg_read(A_STATUS, data);
+    seen = request_cycle;
+    if (acknowledge) reg_read(A_LAST_GAIN, data);
+    if (seen != request_count)
+      fail($sformatf("%s: request seen in clk_core cycle %0d, planned %0d", label, seen, request_count));
+    finish_measurement(d);
+    landed = int'(seen - strobe_cycle - longint'(d.update_cycles));
+    update_guess = int'(d.update_cycles);
+  endtask
+
+  // STATUS reads stepped a cycle at a time until one shows the shadow write (STATE 7)
+  task automatic find_shadow_write();
+    readout_t d;
+    logic [31:0] data;
+    int offset = SHADOW_GUESS;
+    int landed;
+    int earliest_late = 1000;
+    int latest_early = -1000;
+    for (int tries = 1; tries <= 4 && !shadow_found; tries++) begin
+      flag_trial(offset, 0, "STATUS read at the shadow write", landed, data, d);
+      if (data[4]) check_new_result(data, "STATUS read before the result");
+      score(d, CAUSE_NONE, -1, $sformatf("STATUS read placed at %0d, STATE %0d", landed, data[3:0]));
+      if (data[4] && data[3:0] == 7) begin
+        shadow_at = landed;
+        shadow_found = 1;
+      end else if (data[4]) begin
+        if (landed > latest_early) latest_early = landed;
+        offset = landed + 1;
+      end else begin
+        if (landed < earliest_late) earliest_late = landed;
+        offset = landed - 1;
+      end
+      if (earliest_late <= latest_early + 1) begin
+        fail($sformatf("no cycle shows STATE 7 between reads placed at %0d and %0d", latest_early, earliest_late));
+        break;
+      end
+    end
+    if (shadow_found) $display("  shadow write found: a request seen at %0d lands on it", shadow_at);
+    else fail("no STATUS read landed on the shadow write");
+  endtask
+
+  // Acknowledge placed `relative` cycles from the shadow write of its measurement. The flag must
+  // stay set unless the acknowledge came later than the result, and a result is never lost:
+  // the LAST_GAIN read after the acknowledge shows it, or the next poll does.
+  task automatic acknowledge_trial(input int relative, output int landed_relative, output bit flag);
+    readout_t d;
+    logic [31:0] after_ack;
+    int landed;
+    string label = $sformatf("acknowledge at %0d from the shadow write", relative);
+    flag_trial(shadow_at + relative, 1, label, landed, after_ack, d);
+    landed_relative = landed - shadow_at;
+    label = $sformatf("acknowledge at %0d from the shadow write", landed_relative);
+    acked_after_result = landed_relative > 0;
+    score(d, CAUSE_NONE, -1, label);
+    acked_after_result = 0;
+    flag = d.status[9];
+    if (after_ack != d.last_gain && !flag) fail({label, ": result lost, neither read after the acknowledge nor flagged"});
+    if (landed_relative == 0)
+      $display("  same cycle: the acknowledge landed on the shadow write, NEW_RESULT reads %0d", flag);
+    if (flag && after_ack == d.last_gain)
+      $display("  %s: result read after the acknowledge and again at the next poll", label);
+  endtask
+
+  // Host reset alone, then a STATUS read raised in the first clk_host cycle after it
+  task automatic host_reset_status(input string label);
+    logic [31:0] data;
+    @(posedge clk_host);
+    #2 rst_host_n = 0;
+    wait_host(5);
+    #2 rst_host_n = 1;
+    reg_read(A_STATUS, data);
+    check_new_result(data, label);
+  endtask
+
+  task automatic clear_counter_image();
+    exp_accepted = 0;
+    exp_ignored = 0;
+    exp_abandoned = 0;
+    exp_updates = 0;
+    exp_loads = 0;
+    exp_update_max = 0;
+  endtask
+
+  task automatic run_new_result();
+    readout_t d;
+    logic [31:0] data;
+    int release_edge;
+    int relatives[4] = '{1, -2, -1, 0};
+    int landed[4];
+    bit flags[4];
+    bit same_cycle = 0;
+    string sweep = "";
+    logic [7:0] near_command[8] = '{8'h02, 8'h01, 8'h07, 8'h0B, 8'h13, 8'h23, 8'h43, 8'h83};
+    radio_loop = 3254;
+    configure();
+
+    // A result sets the flag
+    find_shadow_write();
+
+    // No acknowledge: a COMMAND read, whose junk word has bit 1 set, and bit 1 written to every
+    // address one bit away from COMMAND
+    reg_read(A_COMMAND, data);
+    foreach (near_command[k]) reg_write(near_command[k], 2);
+    configure();
+    reg_read(A_STATUS, data);
+    check_new_result(data, "after accesses that are no acknowledge");
+
+    // Acknowledge alone: the counters stay
+    reg_write(A_COMMAND, 2);
+    reg_read(A_STATUS, data);
+    check_new_result(data, "after ACK_RESULT");
+    read_counters(d);
+    check_counters(d, "after ACK_RESULT");
+
+    // Set by an OPEN_LOOP result, and kept by CLEAR_COUNTERS alone
+    reg_write(A_CONTROL, 3);
+    measure_once("open loop", CAUSE_NONE, d);
+    reg_write(A_CONTROL, 1);
+    reg_write(A_COMMAND, 1);
+    clear_counter_image();
+    reg_read(A_STATUS, data);
+    check_new_result(data, "after CLEAR_COUNTERS");
+    read_counters(d);
+    check_counters(d, "after CLEAR_COUNTERS");
+
+    // Acknowledges swept across the shadow write, with other cases between the trials
+    acknowledge_trial(relatives[0], landed[0], flags[0]);
+
+    // An abandon leaves the flag clear
+    strobe(1);
+    wait_core_until(strobe_cycle + meas_offset + 3000);
+    dfe_reset(8, 0, release_edge);
+    resume_reference(5);
+    finish_measurement(d);
+    score(d, CAUSE_DFE_RESET, -1, "DFE reset during the search");
+
+    acknowledge_trial(relatives[1], landed[1], flags[1]);
+
+    // Both bits clear the counters and the flag
+    reg_write(A_COMMAND, 3);
+    clear_counter_image();
+    reg_read(A_STATUS, data);
+    check_new_result(data, "after COMMAND written with 3");
+    read_counters(d);
+    check_counters(d, "after COMMAND written with 3");
+
+    acknowledge_trial(relatives[2], landed[2], flags[2]);
+    acknowledge_trial(relatives[3], landed[3], flags[3]);
+    foreach (landed[k]) begin
+      if (landed[k] == 0) same_cycle = 1;
+      sweep = {sweep, $sformatf(" %0d:%0d", landed[k], flags[k])};
+    end
+    $display("  NEW_RESULT after acknowledges placed from the shadow write (cycles:flag)%s", sweep);
+    if (!same_cycle) fail("no acknowledge landed on the shadow write");
+
+    // A host reset alone keeps the flag, and a DFE reset that cancels the pending result too
+    host_reset_status("first read after a host reset, NEW_RESULT set");
+    if (!shadow_pending) fail("no pending result for the DFE reset");
+    dfe_reset(8, 0, release_edge);
+    reg_read(A_ABANDON_CAUSE, data);
+    expect_equal("ABANDON_CAUSE after the cancelled result", data, 1 << CAUSE_DFE_RESET);
+    reg_read(A_STATUS, data);
+    check_new_result(data, "after a DFE reset that cancelled the result");
+    resume_reference(5);
+
+    // Core reset in mid-traffic with the flag set. A STATUS read raised during the reset waits
+    // for it, so it is the first access after the reset ends.
+    strobe(1);
+    wait_core_until(strobe_cycle + meas_offset + 2500);
+    ref_hold = 1;
+    fb_hold = 1;
+    @(posedge clk_core);
+    #1 rst_core_n = 0;
+    fork
+      begin
+        wait_core(3);
+        reg_read(A_STATUS, data);
+      end
+      begin
+        wait_core(16);
+        @(posedge clk_core);
+        #1 rst_core_n = 1;
+      end
+    join
+    forget_core_state();
+    check_new_result(data, "STATUS read that waited for the core reset");
+    resume_reference(6);
+    resume_feedback(40);
+    check_reset_values("after the core reset in mid-traffic");
+    host_reset_status("first read after a host reset, NEW_RESULT clear");
+  endtask
+
 
   // Watchdog
   longint limit_ns = 2_000_000;
@@ -2207,6 +2503,7 @@
     tick_ns = period_ns / 3.0;
     if (test_name == "workload") limit_ns = 2_400_000;
     if (test_name == "rf_hold") limit_ns = 4_200_000;
+    if (test_name == "new_result") limit_ns = 2_500_000;
     if (test_name == "reset_fb") fb_period_ns = 16.284;
     clocks_ready = 1;
     $display("run %s, clk_core %0.3f ns", test_name, period_ns);
@@ -2225,6 +2522,7 @@
       "cases": run_cases();
       "divider": run_divider();
       "rf_hold": run_rf_hold();
+      "new_result": run_new_result();
       default: fail({"unknown test ", test_name});
     endcase
     wait_core(50);
