// Edge cases of the RF step hold on the release 1.1 RTL
module rf_hold_edges_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clpc_arith::*;

  localparam int RESET_WORD = 'h0_1000;
  localparam int CASES = 7;

  // Register addresses
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] A_LAG_BASE = 8'h06;
  localparam logic [7:0] A_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] A_GAIN_STEP_LIMIT = 8'h0B;
  localparam logic [7:0] A_RF_THRESHOLDS = 8'h0D;
  localparam logic [7:0] A_RF_HOLD = 8'h0E;
  localparam logic [7:0] A_LAST_GAIN = 8'h10;
  localparam logic [7:0] A_GAIN_READBACK = 8'h11;
  localparam logic [7:0] A_LAST_RATIO = 8'h15;
  localparam logic [7:0] A_COUNT_ABANDONED = 8'h1B;
  localparam logic [7:0] A_COUNT_UPDATES = 8'h1C;
  localparam logic [7:0] A_ABANDON_CAUSE = 8'h1E;

  // Pins
  logic clk_core = 0;
  logic clk_dfe = 0;
  logic clk_fb = 0;
  logic clk_host = 0;
  logic rst_core_n = 0;
  logic rst_dfe_n = 0;
  logic rst_fb_n = 0;
  logic rst_host_n = 0;
  logic dfe_ref_valid = 0;
  logic [15:0] dfe_ref_i = 0;
  logic [15:0] dfe_ref_q = 0;
  logic dfe_slot = 0;
  logic [15:0] dfe_gain;
  logic [5:0] dfe_rf_step;
  logic fb_valid = 0;
  logic [11:0] fb_i = 0;
  logic [11:0] fb_q = 0;
  logic host_req = 0;
  logic host_we = 0;
  logic [7:0] host_addr = 0;
  logic [31:0] host_wdata = 0;
  logic host_ack;
  logic [31:0] host_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  clpc dut (.*);

  // Failures and verdicts
  int failures = 0;
  int results = 0;
  int cases_passed = 0;
  int cases_run = 0;
  string failed_cases = "";

  function automatic void fail(input string what);
    failures++;
    $display("  FAIL %s (at %0.1f ns)", what, $realtime);
  endfunction

  function automatic void expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // A run that stops early never passes
  task automatic verdict(input string reason = "");
    string detail = $sformatf("%0d of %0d cases passed, %0d results in %0.2f ms", cases_passed, CASES, results,
                              $realtime / 1e6);
    if (reason == "" && failures == 0 && cases_passed == CASES) begin
      $display("EDGES PASS %s", detail);
      $finish;
    end
    if (failed_cases != "") detail = {detail, ", failed:", failed_cases};
    if (reason != "") detail = {detail, ", ", reason};
    $display("EDGES FAIL %s", detail);
    $finish;
  endtask

  // Clocks, as in the block's own testbench: clk_core and clk_dfe from one tick of a third of
  // the core period, edges together every 48.828 ns with clk_dfe 0.1 ns late
  real period_ns = 12.207;
  real tick_ns;
  real fb_period_ns = 16.276;
  bit clocks_ready = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      clk_core = 1;
      #(2 * tick_ns);
      clk_core = 0;
      #(tick_ns);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.1;
    forever begin
      clk_dfe = 1;
      #(2 * tick_ns);
      clk_dfe = 0;
      #(2 * tick_ns);
    end
  end

  initial begin
    wait (clocks_ready);
    #5.3;
    forever begin
      clk_fb = 1;
      #(fb_period_ns / 2);
      clk_fb = 0;
      #(fb_period_ns / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #3.7;
    forever begin
      clk_host = 1;
      #12.5;
      clk_host = 0;
      #12.5;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  task automatic wait_core_until(input longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Reference stream, a 4-tap boxcar over uniform 13-bit noise
  localparam int SENT = 1024;
  int unsigned noise_state = 32'h1234_5678;
  int raw_i[4];
  int raw_q[4];
  bit streams_on = 0;
  longint sent_i[SENT];
  longint sent_q[SENT];
  int dfe_index = 0;
  int dfe_edge = 0;
  int load_edge = 0;
  bit slot_request = 0;

  function automatic void next_noise(output int i, output int q);
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    for (int k = 3; k > 0; k--) begin
      raw_i[k] = raw_i[k - 1];
      raw_q[k] = raw_q[k - 1];
    end
    raw_i[0] = int'(noise_state[12:0]) - 4096;
    raw_q[0] = int'(noise_state[28:16]) - 4096;
    i = raw_i[0] + raw_i[1] + raw_i[2] + raw_i[3];
    q = raw_q[0] + raw_q[1] + raw_q[2] + raw_q[3];
  endfunction

  function automatic int pin_word();
    logic [21:0] word = {dfe_rf_step, dfe_gain};
    if ($isunknown(word)) return -1;
    return int'(word);
  endfunction

  // The radio scales each sample by the gain word alone and ignores the RF step, so the loop
  // settles on the same gain word at every step. RF_THRESHOLDS then decides which way the
  // step rule moves, and steps 0 to 63 can be walked without clipping the ADC.
  always @(posedge clk_dfe) begin
    int sample_i;
    int sample_q;
    longint gain_value;
    dfe_edge++;
    #1;
    sample_i = 0;
    sample_q = 0;
    if (streams_on) next_noise(sample_i, sample_q);
    gain_value = pin_word() < 0 ? 0 : pin_word() % 65536;
    sent_i[dfe_index % SENT] = (longint'(sample_i) * gain_value) >>> 12;
    sent_q[dfe_index % SENT] = (longint'(sample_q) * gain_value) >>> 12;
    dfe_ref_valid = streams_on;
    dfe_ref_i = 16'(sample_i);
    dfe_ref_q = 16'(sample_q);
    dfe_slot = slot_request;
    if (slot_request) begin
      slot_request = 0;
      load_edge = dfe_edge + 3;
    end
    dfe_index++;
  end

  // Radio delay of 100 + 20/64 samples with linear interpolation, loop gain in Q16 and a 12-bit ADC
  localparam int RADIO_DELAY = 100;
  localparam int RADIO_FRAC = 20;
  localparam longint RADIO_LOOP = 2048;
  int fb_index = 0;

  always @(posedge clk_fb) begin
    int source;
    longint mixed_i;
    longint mixed_q;
    int value_i;
    int value_q;
    #2;
    source = fb_index - RADIO_DELAY;
    value_i = 0;
    value_q = 0;
    if (source >= 1 && source < dfe_index && dfe_index - source < SENT - 1) begin
      mixed_i = (64 - RADIO_FRAC) * sent_i[source % SENT] + RADIO_FRAC * sent_i[(source - 1) % SENT];
      mixed_q = (64 - RADIO_FRAC) * sent_q[source % SENT] + RADIO_FRAC * sent_q[(source - 1) % SENT];
      value_i = int'(sat((mixed_i * RADIO_LOOP + (1 << 21)) >>> 22, 12));
      value_q = int'(sat((mixed_q * RADIO_LOOP + (1 << 21)) >>> 22, 12));
    end
    fb_valid = streams_on;
    fb_i = 12'(value_i);
    fb_q = 12'(value_q);
    fb_index++;
  end

  // Register port
  task automatic host_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk_host);
    #2;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_req = 1;
    do begin
      @(posedge clk_host);
      #2;
      waited++;
      if (waited > 2000) verdict($sformatf("no host_ack for the access to 0x%0h", addr));
    end while (host_ack !== 1'b1);
    rdata = host_rdata;
    host_req = 0;
    do begin
      @(posedge clk_host);
      #2;
      waited++;
      if (waited > 4000) verdict($sformatf("host_ack stuck high after the access to 0x%0h", addr));
    end while (host_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5, data);
  endtask

  // Settings of the measurements, as the block copies them at each strobe
  int lanes = 20;
  int hold_updates = 0;
  int rf_thresholds = 'h2000_0800;

  // The gain word settles near 0x2170 (0x2134 to 0x21A0 seen), more than 20% clear of RF_HIGH
  // of RULE_UP and of RF_LOW of RULE_DOWN, so the step rule moves the step up, or down, on
  // every result that no hold keeps
  localparam int RULE_UP = 'h1800_0400;
  localparam int RULE_DOWN = 'h3000_2C00;

  task automatic set_hold(input int updates);
    reg_write(A_RF_HOLD, updates);
    hold_updates = updates;
  endtask

  task automatic set_rule(input int thresholds);
    reg_write(A_RF_THRESHOLDS, thresholds);
    rf_thresholds = thresholds;
  endtask

  task automatic power_up();
    logic [31:0] version;
    wait_core_until(40);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    @(posedge clk_dfe);
    #1 rst_dfe_n = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 1;
    @(posedge clk_host);
    #2 rst_host_n = 1;
    wait_core_until(core_cycle + 20);
    expect_equal("dfe_gain/dfe_rf_step after reset", pin_word(), RESET_WORD);
    reg_read(A_VERSION, version);
    if (version[15:8] != 2) verdict($sformatf("VERSION revision %0d, not the RTL of release 1.1", version[15:8]));
    lanes = int'(version[7:0]);
    @(posedge clk_dfe);
    streams_on = 1;
    reg_write(A_CAPTURE_OFFSET, OFFSET_MIN);
    reg_write(A_LAG_BASE, 40);
    reg_write(A_QUANT_SHIFT, 'h0905);
    reg_write(A_GAIN_STEP_LIMIT, 'hFFFF);
    reg_write(A_CONTROL, 1);
    // a full ring of reference before the first capture
    wait_core_until(core_cycle + 3000);
  endtask

  // Bench model of the hold: results still to keep the step, and the word at the pins
  int hold_left = 0;
  int pins_word = RESET_WORD;
  int updates = 0;
  int case_results;
  int case_failures;
  string case_name;
  string until_case = "";

  task automatic begin_case(input string name, input string what);
    case_name = name;
    case_results = results;
    case_failures = failures;
    $display("case %s: %s", name, what);
  endtask

  task automatic end_case();
    cases_run++;
    if (failures == case_failures) begin
      cases_passed++;
      $display("CASE %s: PASS (%0d results)", case_name, results - case_results);
    end else begin
      failed_cases = {failed_cases, " ", case_name};
      $display("CASE %s: FAIL (%0d failed checks in %0d results)", case_name, failures - case_failures,
               results - case_results);
    end
    if (case_name == until_case) verdict({"stopped after case ", case_name});
  endtask

  // One measurement, strobed and read back. The result must be the gain update of clpc_arith
  // from the block's own RATIO and read-back word, with the step held while the bench model
  // holds it, and it must follow the plan: the RF step, whether the hold kept it, and for a
  // held result a step that the rule would have changed.
  task automatic expect_result(input string label, input int step, input bit held);
    logic [31:0] status;
    logic [31:0] count_updates;
    logic [31:0] count_abandoned;
    logic [31:0] cause;
    logic [31:0] last_gain;
    logic [31:0] readback;
    logic [31:0] ratio;
    config_t c = default_config();
    int copied_hold = hold_updates;
    int gain;
    int new_step;
    int rule_gain;
    int rule_step;
    longint start;
    string note;

    c.step_limit = 'hFFFF;
    c.rf_low = rf_thresholds & 'hFFFF;
    c.rf_high = (rf_thresholds >> 16) & 'hFFFF;

    // Strobe, and the last result at the pins two clk_dfe edges after the edge that takes it
    slot_request = 1;
    wait (slot_request == 0);
    start = core_cycle;
    wait (dfe_edge == load_edge);
    #2;
    expect_equal({label, ": dfe_rf_step/dfe_gain after the load edge"}, pin_word(), pins_word);

    wait_core_until(start + OFFSET_MIN + 2300);
    forever begin
      reg_read(A_STATUS, status);
      if (!status[4]) break;
      if (core_cycle > start + OFFSET_MIN + t_max(lanes) + 600)
        verdict($sformatf("%s: measurement still busy (STATE %0d)", label, status[3:0]));
      wait_core_until(core_cycle + 64);
    end
    results++;

    reg_read(A_COUNT_UPDATES, count_updates);
    reg_read(A_COUNT_ABANDONED, count_abandoned);
    reg_read(A_LAST_GAIN, last_gain);
    reg_read(A_GAIN_READBACK, readback);
    reg_read(A_LAST_RATIO, ratio);
    if (count_updates != updates + 1 || count_abandoned != 0) begin
      reg_read(A_ABANDON_CAUSE, cause);
      fail($sformatf("%s: no result (COUNT_UPDATES %0d, COUNT_ABANDONED %0d, ABANDON_CAUSE 0x%0h)", label,
                     count_updates, count_abandoned, cause));
      updates = int'(count_updates);
      return;
    end
    updates++;

    expect_equal({label, ": GAIN_READBACK"}, readback, pins_word);
    c.gain_old = int'(readback[15:0]);
    c.step_old = int'(readback[21:16]);
    c.step_held = hold_left > 0;
    update_gain(ratio, c, gain, new_step);
    c.step_held = 0;
    update_gain(ratio, c, rule_gain, rule_step);
    note = hold_left > 0 ? " (held)" : "";
    $display("  %s: RATIO %0d, step %0d to %0d%s, gain 0x%0h, LAST_GAIN 0x%0h", label, ratio, c.step_old,
             new_step, note, gain, last_gain);
    expect_equal({label, ": LAST_GAIN"}, last_gain, (new_step << 16) | gain);

    if (new_step != step) fail($sformatf("%s: plan: RF step %0d, the bench model gives %0d", label, step, new_step));
    if ((hold_left > 0) != held)
      fail($sformatf("%s: plan: step %s, the bench model has %0d results left in the hold", label,
                     held ? "held" : "free", hold_left));
    if (held && rule_step == c.step_old) fail({label, ": plan: the rule would have kept the step anyway"});

    if (hold_left > 0) hold_left--;
    else if (new_step != c.step_old) hold_left = copied_hold;
    pins_word = int'(last_gain[21:0]);
  endtask

  // Cases. Each hold case clears RF_HOLD as soon as its hold has started, which the hold in
  // progress ignores, so that a hold that ends early in a faulty block starts no other one.
  task automatic run_cases();
    // Step 0: a hold that begins with the step moving down to 0, kept against a rule that steps up
    begin_case("step0_hold", "a hold of 3 that begins at RF step 0");
    set_rule(RULE_UP);
    expect_result("step 0 to 1, RF_HOLD 0", 1, 0);
    set_rule(RULE_DOWN);
    set_hold(3);
    expect_result("step 1 to 0, starts a hold of 3", 0, 0);
    set_hold(0);
    set_rule(RULE_UP);
    for (int k = 1; k <= 3; k++) expect_result($sformatf("held at step 0, %0d of 3", k), 0, 1);
    expect_result("step 0 to 1 after the hold", 1, 0);
    end_case();

    // Step 0 with the gain word below RF_LOW: the step cannot move, so no hold starts
    begin_case("step0_end", "a result at step 0 below RF_LOW starts no hold");
    set_rule(RULE_DOWN);
    expect_result("step 1 to 0, RF_HOLD 0", 0, 0);
    set_hold(3);
    expect_result("step 0 below RF_LOW with RF_HOLD 3", 0, 0);
    set_hold(0);
    set_rule(RULE_UP);
    expect_result("step 0 to 1, not held", 1, 0);
    end_case();

    begin_case("count_1", "RF_HOLD_UPDATES 1 holds exactly one result");
    set_hold(1);
    expect_result("step 1 to 2, starts a hold of 1", 2, 0);
    set_hold(0);
    expect_result("held at step 2, 1 of 1", 2, 1);
    expect_result("step 2 to 3 on the second result", 3, 0);
    end_case();

    begin_case("count_15", "RF_HOLD_UPDATES 15 holds exactly 15 results");
    set_hold(15);
    expect_result("step 3 to 4, starts a hold of 15", 4, 0);
    set_hold(0);
    for (int k = 1; k <= 15; k++) expect_result($sformatf("held at step 4, %0d of 15", k), 4, 1);
    expect_result("step 4 to 5 on the sixteenth result", 5, 0);
    end_case();

    // Walk to step 62 with RF_HOLD at 0, one step a result, from where the last case left it
    begin_case("climb", "RF_HOLD 0 holds nothing, steps up to 62");
    for (int k = 0; k < 64 && (pins_word >> 16) < 62; k++)
      expect_result($sformatf("step %0d to %0d", pins_word >> 16, (pins_word >> 16) + 1), (pins_word >> 16) + 1, 0);
    if ((pins_word >> 16) != 62) fail($sformatf("climb ended at step %0d, not 62", pins_word >> 16));
    end_case();

    // Step 63: a hold that begins with the step moving up to 63, kept against a rule that steps down
    begin_case("step63_hold", "a hold of 3 that begins at RF step 63");
    set_hold(3);
    expect_result("step 62 to 63, starts a hold of 3", 63, 0);
    set_hold(0);
    set_rule(RULE_DOWN);
    for (int k = 1; k <= 3; k++) expect_result($sformatf("held at step 63, %0d of 3", k), 63, 1);
    expect_result("step 63 to 62 after the hold", 62, 0);
    end_case();

    // Step 63 with the gain word above RF_HIGH: the step cannot move, so no hold starts
    begin_case("step63_end", "a result at step 63 above RF_HIGH starts no hold");
    set_rule(RULE_UP);
    expect_result("step 62 to 63, RF_HOLD 0", 63, 0);
    set_hold(3);
    expect_result("step 63 above RF_HIGH with RF_HOLD 3", 63, 0);
    set_hold(0);
    set_rule(RULE_DOWN);
    expect_result("step 63 to 62, not held", 62, 0);
    end_case();
  endtask

  // Watchdog, over twice the run
  localparam longint LIMIT_NS = 50_000_000;

  initial begin
    wait (clocks_ready);
    #(LIMIT_NS * 1.0);
    verdict($sformatf("watchdog: the run exceeded %0d ns", LIMIT_NS));
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    // The fault test stops after the last case that it expects to fail
    void'($value$plusargs("until=%s", until_case));
    tick_ns = period_ns / 3.0;
    clocks_ready = 1;
    $display("rf_hold edges, clk_core %0.3f ns", period_ns);
    power_up();
    run_cases();
    if (cases_run != CASES) verdict($sformatf("%0d cases run, expected %0d", cases_run, CASES));
    verdict();
  end

endmodule
