// Testbench of the release 1.5 speed grade: clk_core at 8.138 ns, clk_dfe at two core periods
module speed_grade_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clpc_arith::config_t;
  import clpc_arith::result_t;
  import clpc_arith::default_config;
  import clpc_arith::sat;
  import clpc_arith::CAUSE_NONE;
  import clpc_arith::CAUSE_STALE;
  import clpc_arith::CAUSE_TIMEOUT;
  import clpc_arith::CAUSE_LOST_FB;
  import clpc_arith::CAUSE_DFE_RESET;
  import clpc_arith::CAUSE_PEAK;
  import clpc_arith::CAUSE_EDGE;
  import clpc_arith::CAUSE_ENERGY;

  // Grade constants, in clk_core cycles
  localparam int LANES = 20;
  localparam int SLOT_CYCLES = 61_440;
  localparam int OFFSET_MIN = 2_100;
  localparam int CAPTURE_LIMIT = 3_072;
  // Must equal STAGE_CYCLES of the register file, the cycles that the grade's pipeline stages
  // add to the longest measurement
  localparam int STAGE_CYCLES = 2;
  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int SEARCH_LENGTH = PASSES * (1_023 + LANES);
  localparam int T_MAX = CAPTURE_LIMIT + SEARCH_LENGTH + STAGE_CYCLES + 1_536;
  localparam int OFFSET_MAX = SLOT_CYCLES - T_MAX - 256;
  localparam int WINDOW_CYCLES = 2 * 1_024;
  localparam int SLOT_EDGES = SLOT_CYCLES / 2;

  localparam realtime CORE_PERIOD = 8.138;
  localparam realtime DFE_PERIOD = 2 * CORE_PERIOD;
  localparam realtime HOST_PERIOD = 25.0;

  localparam int RESET_WORD = 'h0_1000;
  localparam int HISTORY = 1 << 16;
  localparam int MAX_CASES = 32;

  // Register addresses
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] A_LAG_BASE = 8'h06;
  localparam logic [7:0] A_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] A_PEAK_THRESHOLD = 8'h08;
  localparam logic [7:0] A_ENERGY_FLOOR = 8'h09;
  localparam logic [7:0] A_TARGET_GAIN = 8'h0A;
  localparam logic [7:0] A_GAIN_STEP_LIMIT = 8'h0B;
  localparam logic [7:0] A_GAIN_LIMITS = 8'h0C;
  localparam logic [7:0] A_RF_THRESHOLDS = 8'h0D;
  localparam logic [7:0] A_LAST_GAIN = 8'h10;
  localparam logic [7:0] A_GAIN_READBACK = 8'h11;
  localparam logic [7:0] A_LAST_DELAY = 8'h12;
  localparam logic [7:0] A_LAST_PEAK = 8'h13;
  localparam logic [7:0] A_LAST_ENERGY = 8'h14;
  localparam logic [7:0] A_LAST_RATIO = 8'h15;
  localparam logic [7:0] A_UPDATE_CYCLES = 8'h16;
  localparam logic [7:0] A_UPDATE_CYCLES_MAX = 8'h17;
  localparam logic [7:0] A_SEARCH_CYCLES = 8'h18;
  localparam logic [7:0] A_COUNT_ACCEPTED = 8'h19;
  localparam logic [7:0] A_COUNT_IGNORED = 8'h1A;
  localparam logic [7:0] A_COUNT_ABANDONED = 8'h1B;
  localparam logic [7:0] A_COUNT_UPDATES = 8'h1C;
  localparam logic [7:0] A_COUNT_LOADS = 8'h1D;
  localparam logic [7:0] A_ABANDON_CAUSE = 8'h1E;
  localparam logic [7:0] A_CAPTURE_STAMP = 8'h1F;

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
  string first_failure = "";
  string case_name = "setup";
  int case_failures = 0;
  int cases_passed = 0;
  int cases_run = 0;
  int cases_planned = 0;
  string failed_cases = "";

  function automatic void fail(input string what);
    failures++;
    if (first_failure == "") first_failure = {case_name, ": ", what};
    $display("BENCH FAIL %s: %s (at %0.1f ns)", case_name, what, $realtime);
  endfunction

  function automatic void expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  task automatic verdict(input string reason = "");
    string detail = $sformatf("%0d of %0d cases passed in %0.3f ms", cases_passed, cases_planned, $realtime / 1e6);
    if (reason == "" && failures == 0 && cases_run == cases_planned && cases_passed == cases_planned) begin
      $display("%s", detail);
      $display("BENCH PASS");
      $finish;
      return;
    end
    if (reason != "") fail(reason);
    if (failed_cases != "") detail = {detail, ", failed:", failed_cases};
    $display("BENCH FAIL %s (%s)", first_failure, detail);
    $finish;
  endtask

  always @(failures) begin
    if (failures >= 20) begin
      $display("BENCH FAIL %s (stopped after %0d failed checks)", first_failure, failures);
      $finish;
    end
  end

  task automatic begin_case(input string name, input string what);
    case_name = name;
    case_failures = failures;
    $display("case %s: %s", name, what);
  endtask

  task automatic end_case();
    cases_run++;
    if (failures == case_failures) begin
      cases_passed++;
      $display("CASE %s: PASS", case_name);
    end else begin
      failed_cases = {failed_cases, " ", case_name};
      $display("CASE %s: FAIL (%0d failed checks)", case_name, failures - case_failures);
    end
  endtask

  // Clocks
  // Every clk_dfe rising edge comes 0.1 ns after a clk_core rising edge. clk_fb has the clk_dfe
  // period at a phase of its own, and a run can make it drift.
  bit clocks_ready = 0;
  realtime fb_period = 16.276;

  initial begin
    wait (clocks_ready);
    forever begin
      clk_core = 1;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.1;
    forever begin
      clk_dfe = 1;
      #(DFE_PERIOD / 2);
      clk_dfe = 0;
      #(DFE_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #5.3;
    forever begin
      clk_fb = 1;
      #(fb_period / 2);
      clk_fb = 0;
      #(fb_period / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #3.7;
    forever begin
      clk_host = 1;
      #(HOST_PERIOD / 2);
      clk_host = 0;
      #(HOST_PERIOD / 2);
    end
  end

  // clk_core count
  longint core_cycle = 0;
  realtime core_edge_at = 0;
  event core_tick;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_at = $realtime;
    -> core_tick;
  end

  task automatic wait_core_until(input longint cycle);
    while (core_cycle < cycle) @(core_tick);
  endtask

  task automatic wait_core(input int cycles);
    wait_core_until(core_cycle + cycles);
  endtask

  // First clk_core rising edge after t
  function automatic realtime core_edge_after(input realtime t);
    longint n = longint'($floor((t - core_edge_at) / CORE_PERIOD + 1e-6)) + 1;
    return core_edge_at + n * CORE_PERIOD;
  endfunction

  task automatic wait_until_time(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Register port
  realtime host_edge_at = 0;
  int acks = 0;

  always @(posedge clk_host) host_edge_at = $realtime;

  always @(posedge host_ack) begin
    acks++;
    if (host_req !== 1'b1) fail("host_ack rose with no request up");
    if (rst_core_n !== 1'b1) fail("host_ack rose while rst_core_n is low");
  end

  always @(negedge clk_host) begin
    if (rst_host_n === 1'b0 && clocks_ready) begin
      if (host_ack !== 1'b0) fail("host_ack not low during the host reset");
      if (host_rdata !== 32'd0) fail("host_rdata not 0 during the host reset");
    end
  end

  task automatic host_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int waited = 0;
    int acks_before = acks;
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
      if (waited > 4000) verdict($sformatf("no host_ack for the access to 0x%0h", addr));
    end while (host_ack !== 1'b1);
    rdata = host_rdata;
    host_req = 0;
    do begin
      @(posedge clk_host);
      #2;
      waited++;
      if (waited > 8000) verdict($sformatf("host_ack stuck high after the access to 0x%0h", addr));
    end while (host_ack !== 1'b0);
    if (acks != acks_before + 1) fail($sformatf("access to 0x%0h acknowledged %0d times", addr, acks - acks_before));
  endtask

  // Register image
  int reg_control;
  int reg_offset;
  int reg_lag_base;
  int reg_quant;
  longint reg_peak;
  longint reg_floor;
  int reg_target;
  int reg_step_limit;
  longint reg_limits;
  longint reg_rf;

  function automatic int clamp_offset(input longint data);
    int value = int'(data & 'hFFFF);
    if (value < OFFSET_MIN) return OFFSET_MIN;
    if (value > OFFSET_MAX) return OFFSET_MAX;
    return value;
  endfunction

  function automatic int clamp_lag_base(input longint data);
    int value = int'(data & 'h7FF);
    if (value < 2) return 2;
    if (value > 767) return 767;
    return value;
  endfunction

  function automatic void reset_image();
    reg_control = 0;
    reg_offset = OFFSET_MIN;
    reg_lag_base = 2;
    reg_quant = 'h600;
    reg_peak = 'h100;
    reg_floor = 'h100;
    reg_target = 'h100;
    reg_step_limit = 'h200;
    reg_limits = 'hF000_0400;
    reg_rf = 'h2000_0800;
  endfunction

  function automatic void image_write(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      A_CONTROL: reg_control = int'(data & 3);
      A_CAPTURE_OFFSET: reg_offset = clamp_offset(data);
      A_LAG_BASE: reg_lag_base = clamp_lag_base(data);
      A_QUANT_SHIFT: reg_quant = int'(data & 'h0F0F);
      A_PEAK_THRESHOLD: reg_peak = data;
      A_ENERGY_FLOOR: reg_floor = data;
      A_TARGET_GAIN: reg_target = int'(data & 'hFFFF);
      A_GAIN_STEP_LIMIT: reg_step_limit = int'(data & 'hFFFF);
      A_GAIN_LIMITS: reg_limits = data;
      A_RF_THRESHOLDS: reg_rf = data;
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
    image_write(addr, data);
  endtask

  // Reads drive junk on host_wdata, so that a read taken as a write shows
  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5 ^ {4{addr}}, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%0h reads 0x%0h, expected 0x%0h", what, addr, data, expected));
  endtask

  function automatic config_t image_config();
    config_t c = default_config();
    c.lag_base = reg_lag_base;
    c.fb_shift = reg_quant & 'hF;
    c.ref_shift = (reg_quant >> 8) & 'hF;
    c.peak_threshold = reg_peak;
    c.energy_floor = reg_floor;
    c.target_gain = reg_target;
    c.step_limit = reg_step_limit;
    c.gain_min = int'(reg_limits & 'hFFFF);
    c.gain_max = int'(reg_limits >> 16);
    c.rf_low = int'(reg_rf & 'hFFFF);
    c.rf_high = int'(reg_rf >> 16);
    return c;
  endfunction

  // Streams
  bit streams_on = 0;
  bit ref_hold = 0;
  bit ref_zero = 0;
  int ref_gap_every = 0;
  bit fb_hold = 0;
  longint stall_from = -1;
  longint stall_to = -1;
  int radio_delay = 100;
  int radio_frac = 20;
  longint radio_loop = 4096;
  bit radio_turn = 0;

  // Model case injected in place of the streams
  bit inject = 0;
  int inject_case = 0;
  longint inject_ref_g0 = 0;
  longint inject_fb_g0 = 0;

  // Histories, by drive index of each stream, and the index of each valid sample by count
  int ref_value_i[HISTORY];
  int ref_value_q[HISTORY];
  longint tx_i[HISTORY];
  longint tx_q[HISTORY];
  int word_at[HISTORY];
  longint ref_all[HISTORY];
  int fb_value_i[HISTORY];
  int fb_value_q[HISTORY];
  longint fb_source[HISTORY];
  longint fb_all[HISTORY];
  longint dfe_index = 0;
  longint fb_index = 0;
  longint ref_count = 0;
  longint fb_count = 0;
  longint ref_base = 0;
  longint fb_base = 0;

  int unsigned noise_state = 32'h1234_5678;
  int raw_i[4];
  int raw_q[4];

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

  function automatic int sign_extend(input logic [31:0] value, input int bits);
    return int'(value << (32 - bits)) >>> (32 - bits);
  endfunction

  // Case files of the reference model
  logic [31:0] case_x[MAX_CASES * 2048];
  logic [31:0] case_y[MAX_CASES * 1024];
  logic [31:0] case_cfg[MAX_CASES * 14];
  logic [31:0] case_exp[MAX_CASES * 20];

  // Gain at the DFE pins
  bit gain_armed = 0;
  int gain_word = RESET_WORD;
  bit exp_pending = 0;
  int exp_shadow = RESET_WORD;
  int load_edge = -1;
  bit load_expected = 0;
  int load_word = 0;
  int dfe_low_edges = 0;
  int dfe_release_edge = -100;

  function automatic int pin_word();
    logic [21:0] word = {dfe_rf_step, dfe_gain};
    if ($isunknown(word)) return -1;
    return int'(word);
  endfunction

  // The pins may change only on the second clk_dfe edge after the edge that samples dfe_slot,
  // to the pending result, or to the reset word in a DFE reset.
  function automatic void watch_gain(input int at_edge);
    int word = pin_word();
    if (!rst_dfe_n) dfe_low_edges++;
    else if (dfe_low_edges > 0) begin
      dfe_low_edges = 0;
      dfe_release_edge = at_edge;
    end
    if (!gain_armed) return;
    if (word < 0) begin
      fail("dfe_gain/dfe_rf_step unknown");
      return;
    end
    if (!rst_dfe_n && dfe_low_edges >= 4 && word != RESET_WORD)
      fail($sformatf("dfe_gain/dfe_rf_step 0x%0h during the DFE reset", word));
    if (word != gain_word) begin
      if (word == RESET_WORD && (!rst_dfe_n || at_edge <= dfe_release_edge + 1)) begin
        gain_word = RESET_WORD;
      end else if (at_edge == load_edge && load_expected && word == load_word) begin
        gain_word = word;
        $display("  gain load 0x%0h on DFE edge %0d", word, at_edge);
      end else begin
        fail($sformatf("dfe_gain/dfe_rf_step changed to 0x%0h (from 0x%0h) on DFE edge %0d, load edge %0d%s",
                       word, gain_word, at_edge, load_edge, load_expected ? $sformatf(" of 0x%0h", load_word) : ""));
        gain_word = word;
      end
    end else if (at_edge == load_edge && load_expected && load_word != gain_word) begin
      fail($sformatf("no gain load on the second DFE edge after the strobe (holding 0x%0h, expected 0x%0h)",
                     gain_word, load_word));
    end
    if (at_edge >= load_edge) load_expected = 0;
  endfunction

  // Strobe bookkeeping, at the edge that samples dfe_slot
  int dfe_edge = 0;
  int slot_edge = -1;
  event dfe_tick;
  longint strobe_cycle = 0;
  longint strobe_ref_count = 0;
  longint strobe_fb_count = 0;
  longint strobe_fb_index = 0;
  int exp_loads = 0;

  function automatic void take_strobe();
    strobe_cycle = core_cycle;
    strobe_ref_count = ref_count;
    strobe_fb_count = fb_count;
    strobe_fb_index = fb_index;
    load_edge = dfe_edge + 2;
    load_expected = exp_pending;
    load_word = exp_shadow;
    if (exp_pending) exp_loads++;
    exp_pending = 0;
  endfunction

  // DFE side
  always @(posedge clk_dfe) begin
    int sample_i;
    int sample_q;
    int word;
    int shift;
    int at;
    bit valid;
    logic [31:0] packed_x;
    dfe_edge++;
    if (dfe_edge == slot_edge) take_strobe();
    -> dfe_tick;
    #1;
    watch_gain(dfe_edge);

    word = pin_word() < 0 ? RESET_WORD : pin_word();
    sample_i = 0;
    sample_q = 0;
    valid = 0;
    if (streams_on) begin
      next_noise(sample_i, sample_q);
      if (ref_zero) begin
        sample_i = 0;
        sample_q = 0;
      end
      valid = !ref_hold && !(ref_gap_every > 0 && dfe_index % ref_gap_every != 0);
      if (inject && valid && ref_count >= inject_ref_g0 - 1024 && ref_count < inject_ref_g0 + 1024) begin
        packed_x = case_x[inject_case * 2048 + int'(ref_count - inject_ref_g0) + 1024];
        sample_i = sign_extend(packed_x & 32'hFFFF, 16);
        sample_q = sign_extend(packed_x >> 16, 16);
      end
    end

    at = int'(dfe_index % HISTORY);
    ref_value_i[at] = sample_i;
    ref_value_q[at] = sample_q;
    word_at[at] = word;
    shift = (word >> 16) > 20 ? 20 : word >> 16;
    tx_i[at] = (longint'(sample_i) * (word % 65536) <<< shift) >>> 12;
    tx_q[at] = (longint'(sample_q) * (word % 65536) <<< shift) >>> 12;
    if (valid) begin
      ref_all[ref_count % HISTORY] = dfe_index;
      ref_count++;
    end
    dfe_ref_valid = valid;
    dfe_ref_i = 16'(sample_i);
    dfe_ref_q = 16'(sample_q);
    dfe_slot = dfe_edge + 1 == slot_edge;
    dfe_index++;
  end

  task automatic wait_dfe_until(input int at_edge);
    while (dfe_edge < at_edge) @(dfe_tick);
  endtask

  task automatic wait_dfe(input int edges);
    wait_dfe_until(dfe_edge + edges);
  endtask

  // Radio: each sent sample scaled by the gain word and RF step at the pins, delayed by
  // radio_delay + radio_frac/64 samples with linear interpolation, loop gain in Q16, 12-bit ADC,
  // and turned by a quarter (i, q to -q, i) while radio_turn is set, so that the result rests on
  // the imaginary part of the least-squares sum
  always @(posedge clk_fb) begin
    longint source;
    longint mixed_i;
    longint mixed_q;
    int value_i;
    int value_q;
    int at;
    bit valid;
    logic [31:0] packed_y;
    #2;
    source = fb_index - radio_delay;
    value_i = 0;
    value_q = 0;
    if (source >= 1 && source < dfe_index && dfe_index - source < HISTORY - 8) begin
      mixed_i = (64 - radio_frac) * tx_i[source % HISTORY] + radio_frac * tx_i[(source - 1) % HISTORY];
      mixed_q = (64 - radio_frac) * tx_q[source % HISTORY] + radio_frac * tx_q[(source - 1) % HISTORY];
      value_i = int'(sat((mixed_i * radio_loop + (1 << 21)) >>> 22, 12));
      value_q = int'(sat((mixed_q * radio_loop + (1 << 21)) >>> 22, 12));
      if (radio_turn) begin
        value_i = int'(sat((-mixed_q * radio_loop + (1 << 21)) >>> 22, 12));
        value_q = int'(sat((mixed_i * radio_loop + (1 << 21)) >>> 22, 12));
      end
    end
    valid = streams_on && !fb_hold && !(fb_index >= stall_from && fb_index < stall_to);
    if (inject && valid && fb_count >= inject_fb_g0 && fb_count < inject_fb_g0 + 1024) begin
      packed_y = case_y[inject_case * 1024 + int'(fb_count - inject_fb_g0)];
      value_i = sign_extend(packed_y & 32'hFFF, 12);
      value_q = sign_extend((packed_y >> 12) & 32'hFFF, 12);
    end
    at = int'(fb_index % HISTORY);
    fb_value_i[at] = value_i;
    fb_value_q[at] = value_q;
    fb_source[at] = source;
    if (valid) begin
      fb_all[fb_count % HISTORY] = fb_index;
      fb_count++;
    end
    fb_valid = valid;
    fb_i = 12'(value_i);
    fb_q = 12'(value_q);
    fb_index++;
  end

  // Expected counters and last results
  int exp_accepted = 0;
  int exp_ignored = 0;
  int exp_abandoned = 0;
  int exp_updates = 0;
  longint exp_update_max = 0;
  int exp_last_gain = RESET_WORD;
  logic [31:0] exp_delay = 0;
  logic [31:0] exp_peak = 0;
  logic [31:0] exp_energy = 0;
  logic [31:0] exp_ratio = 0;
  logic [31:0] exp_search = 0;
  logic [31:0] exp_stamp = 0;
  logic [31:0] exp_readback = RESET_WORD;
  int exp_seq = 0;
  int search_length = 0;

  // Configuration of the measurement in progress, copied at its strobe
  config_t meas_config;
  int meas_offset = OFFSET_MIN;
  bit meas_open_loop = 0;

  localparam int ACCEPTED = 0;
  localparam int IGNORED = 1;
  localparam int UNCOUNTED = 2;

  // Strobe sampled on the given clk_dfe edge
  task automatic strobe_at(input int at_edge, input int outcome);
    if (at_edge <= dfe_edge + 1) verdict($sformatf("strobe edge %0d already passed (edge %0d)", at_edge, dfe_edge));
    slot_edge = at_edge;
    wait_dfe_until(at_edge);
    if (outcome == ACCEPTED) begin
      exp_accepted++;
      meas_config = image_config();
      meas_offset = reg_offset;
      meas_open_loop = reg_control[1];
    end else if (outcome == IGNORED) begin
      exp_ignored++;
    end
  endtask

  task automatic strobe(input int outcome = ACCEPTED);
    strobe_at(dfe_edge + 2, outcome);
  endtask

  // Results of a measurement
  typedef struct {
    logic [31:0] status;
    logic [31:0] accepted;
    logic [31:0] ignored;
    logic [31:0] abandoned;
    logic [31:0] updates;
    logic [31:0] loads;
    logic [31:0] last_gain;
    logic [31:0] readback;
    logic [31:0] delay;
    logic [31:0] peak;
    logic [31:0] energy;
    logic [31:0] ratio;
    logic [31:0] update_cycles;
    logic [31:0] update_max;
    logic [31:0] search_cycles;
    logic [31:0] cause;
    logic [31:0] stamp;
    bit did_update;
    bit did_abandon;
  } readout_t;

  task automatic check_counters(input readout_t d, input string label);
    expect_equal({label, ": COUNT_ACCEPTED"}, d.accepted, exp_accepted & 'hFFFF);
    expect_equal({label, ": COUNT_IGNORED"}, d.ignored, exp_ignored & 'hFFFF);
    expect_equal({label, ": COUNT_ABANDONED"}, d.abandoned, exp_abandoned & 'hFFFF);
    expect_equal({label, ": COUNT_UPDATES"}, d.updates, exp_updates & 'hFFFF);
    expect_equal({label, ": COUNT_LOADS"}, d.loads, exp_loads & 'hFFFF);
  endtask

  task automatic read_counters(inout readout_t d);
    reg_read(A_COUNT_ACCEPTED, d.accepted);
    reg_read(A_COUNT_IGNORED, d.ignored);
    reg_read(A_COUNT_ABANDONED, d.abandoned);
    reg_read(A_COUNT_UPDATES, d.updates);
    reg_read(A_COUNT_LOADS, d.loads);
  endtask

  // Counters and LAST_GAIN first, so that a pending result is known before the next strobe.
  // The others change no sooner than the next capture start.
  task automatic read_results(output readout_t d, input string label);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    d.status = status;
    read_counters(d);
    reg_read(A_LAST_GAIN, d.last_gain);
    d.did_update = (d.updates & 'hFFFF) == ((exp_updates + 1) & 'hFFFF);
    d.did_abandon = (d.abandoned & 'hFFFF) == ((exp_abandoned + 1) & 'hFFFF);
    if (d.did_update && d.did_abandon) fail({label, ": COUNT_UPDATES and COUNT_ABANDONED both moved"});
    if (d.did_update) begin
      exp_updates++;
      exp_pending = 1;
      exp_shadow = int'(d.last_gain & 'h3F_FFFF);
      if (!d.status[5]) fail({label, ": SHADOW_PENDING clear after a shadow write"});
    end
    if (d.did_abandon) exp_abandoned++;
    check_counters(d, label);
    reg_read(A_GAIN_READBACK, d.readback);
    reg_read(A_LAST_DELAY, d.delay);
    reg_read(A_LAST_PEAK, d.peak);
    reg_read(A_LAST_ENERGY, d.energy);
    reg_read(A_LAST_RATIO, d.ratio);
    reg_read(A_UPDATE_CYCLES, d.update_cycles);
    reg_read(A_UPDATE_CYCLES_MAX, d.update_max);
    reg_read(A_SEARCH_CYCLES, d.search_cycles);
    reg_read(A_ABANDON_CAUSE, d.cause);
    reg_read(A_CAPTURE_STAMP, d.stamp);
  endtask

  // Waits for the measurement of the last accepted strobe to end, polling from its capture start
  // where it may end early. A deadline in clk_core cycles fails a measurement still busy then.
  task automatic finish(output readout_t d, input string label, input longint deadline = 0, input bit early = 0);
    logic [31:0] busy_word;
    longint start = strobe_cycle;
    longint limit = strobe_cycle + meas_offset + T_MAX + 64;
    if (deadline != 0 && deadline < limit) limit = deadline;
    wait_core_until(strobe_cycle + meas_offset + (early ? 0 : WINDOW_CYCLES + SEARCH_LENGTH));
    forever begin
      reg_read(A_STATUS, busy_word);
      if (!busy_word[4]) break;
      if (core_cycle > limit) begin
        fail($sformatf("%s: still busy (STATE %0d) %0d cycles after its strobe", label, busy_word[3:0],
                       core_cycle - start));
        if (core_cycle > start + SLOT_CYCLES + T_MAX) verdict({label, ": measurement never ended"});
        limit = start + SLOT_CYCLES + T_MAX;
      end
    end
    read_results(d, label);
  endtask

  function automatic longint unwrap_stamp(input int stamp, input longint base, input longint count);
    longint index = base + stamp;
    while (index + 65536 <= count) index += 65536;
    return index;
  endfunction

  function automatic void keep_results(input readout_t d);
    exp_delay = d.delay;
    exp_peak = d.peak;
    exp_energy = d.energy;
    exp_ratio = d.ratio;
    exp_search = d.search_cycles;
    exp_stamp = d.stamp;
    exp_readback = d.readback;
    exp_seq = int'(d.status[31:24]);
  endfunction

  // Scoring. A scenario may force a cause from 0 to 3, which the arithmetic cannot give.
  result_t last_result;

  task automatic score(input readout_t d, input int forced, input string label);
    result_t r;
    config_t c = meas_config;
    longint ref_g0;
    longint fb_g0;
    int seq = int'(d.status[31:24]);
    bit started = forced != CAUSE_STALE;

    last_result = clpc_arith::empty_result();
    if (d.status[4]) fail({label, ": STATUS still busy"});
    if (seq != ((exp_seq + int'(started)) & 'hFF)) fail($sformatf("%s: SEQ %0d after %0d", label, seq, exp_seq));

    // Causes that the scenario forces, all before the search
    if (forced != CAUSE_NONE) begin
      last_result.cause = forced;
      if (!d.did_abandon) fail($sformatf("%s: no abandon counted, expected cause %0d", label, forced));
      expect_equal({label, ": ABANDON_CAUSE"}, d.cause, 1 << forced);
      expect_equal({label, ": LAST_GAIN after the abandon"}, d.last_gain, exp_last_gain);
      expect_equal({label, ": LAST_DELAY after the abandon"}, d.delay, exp_delay);
      expect_equal({label, ": LAST_PEAK after the abandon"}, d.peak, exp_peak);
      expect_equal({label, ": LAST_ENERGY after the abandon"}, d.energy, exp_energy);
      expect_equal({label, ": LAST_RATIO after the abandon"}, d.ratio, exp_ratio);
      expect_equal({label, ": SEARCH_CYCLES after the abandon"}, d.search_cycles, exp_search);
      if (d.status[5]) fail({label, ": SHADOW_PENDING set after the abandon"});
      if (!started) begin
        expect_equal({label, ": CAPTURE_STAMP after a stale ring"}, d.stamp, exp_stamp);
        expect_equal({label, ": GAIN_READBACK after a stale ring"}, d.readback, exp_readback);
      end
      keep_results(d);
      $display("  %s: abandoned with cause %0d", label, forced);
      return;
    end

    // Causes 0 to 3 come from the streams or a reset, never from the arithmetic
    if (d.did_abandon && d.cause[3:0] != 0) begin
      fail($sformatf("%s: abandoned with ABANDON_CAUSE 0x%0h, expected a result", label, d.cause));
      keep_results(d);
      return;
    end

    // Windows, located by CAPTURE_STAMP
    ref_g0 = unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count);
    fb_g0 = unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count);
    if (ref_g0 - 1024 < ref_base || ref_g0 + 1024 > ref_count || ref_count - ref_g0 > HISTORY / 2) begin
      fail($sformatf("%s: REF_STAMP %0d puts the ring outside the reference stream", label, d.stamp[15:0]));
      return;
    end
    if (fb_g0 < fb_base || fb_g0 + 1024 > fb_count || fb_count - fb_g0 > HISTORY / 2) begin
      fail($sformatf("%s: FB_STAMP %0d puts the window outside the feedback stream", label, d.stamp[31:16]));
      return;
    end
    for (int k = -1024; k < 1024; k++) begin
      longint at = ref_all[(ref_g0 + k) % HISTORY] % HISTORY;
      clpc_arith::x_i[k + 1024] = ref_value_i[at];
      clpc_arith::x_q[k + 1024] = ref_value_q[at];
    end
    for (int n = 0; n < 1024; n++) begin
      longint at = fb_all[(fb_g0 + n) % HISTORY] % HISTORY;
      clpc_arith::y_i[n] = fb_value_i[at];
      clpc_arith::y_q[n] = fb_value_q[at];
    end

    // Gain in force at the capture start, and no feedback sample of the window sent with another
    expect_equal({label, ": GAIN_READBACK"}, d.readback, word_at[ref_all[ref_g0 % HISTORY] % HISTORY]);
    if (!inject) begin
      for (int n = 0; n < 1024; n++) begin
        longint source = fb_source[fb_all[(fb_g0 + n) % HISTORY] % HISTORY];
        if (source < 1 || word_at[source % HISTORY] != d.readback ||
            word_at[(source - 1) % HISTORY] != d.readback) begin
          fail($sformatf("%s: y[%0d] was sent with gain 0x%0h, not the read-back 0x%0h", label, n,
                         word_at[source % HISTORY], d.readback));
          break;
        end
      end
    end

    c.gain_old = int'(d.readback[15:0]);
    c.step_old = int'(d.readback[21:16]);
    r = clpc_arith::measure(c);
    last_result = r;
    $display("  %s: stamps %0d/%0d, j_pk %0d, D %0d, P %0d, ENERGY %0d, RATIO %0d, gain 0x%0h step %0d, cause %0d",
             label, d.stamp[15:0], d.stamp[31:16], r.j_pk, r.d, r.p, r.energy, r.ratio, r.gain, r.step, r.cause);

    if (r.cause != CAUSE_NONE) begin
      if (!d.did_abandon) fail($sformatf("%s: no abandon counted, expected cause %0d", label, r.cause));
      expect_equal({label, ": ABANDON_CAUSE"}, d.cause, 1 << r.cause);
      expect_equal({label, ": LAST_GAIN after the abandon"}, d.last_gain, exp_last_gain);
      expect_equal({label, ": LAST_RATIO after the abandon"}, d.ratio, exp_ratio);
      expect_equal({label, ": LAST_PEAK after the abandon"}, d.peak, r.p);
      if (d.status[5]) fail({label, ": SHADOW_PENDING set after the abandon"});
      if (r.cause <= CAUSE_EDGE) begin
        expect_equal({label, ": LAST_DELAY after an abandon in the search"}, d.delay, exp_delay);
        expect_equal({label, ": LAST_ENERGY after an abandon in the search"}, d.energy, exp_energy);
      end else begin
        expect_equal({label, ": LAST_DELAY after the abandon"}, d.delay, r.d & 'h3FFFF);
        expect_equal({label, ": LAST_ENERGY after the abandon"}, d.energy, r.energy);
      end
    end else begin
      if (d.did_abandon) fail($sformatf("%s: abandoned with ABANDON_CAUSE 0x%0h, expected a result", label, d.cause));
      if (!d.did_update && !meas_open_loop) fail({label, ": no shadow write"});
      if (d.did_update && meas_open_loop) fail({label, ": COUNT_UPDATES moved with OPEN_LOOP"});
      expect_equal({label, ": LAST_DELAY"}, d.delay, r.d & 'h3FFFF);
      expect_equal({label, ": LAST_PEAK"}, d.peak, r.p);
      expect_equal({label, ": LAST_ENERGY"}, d.energy, r.energy);
      expect_equal({label, ": LAST_RATIO"}, d.ratio, r.ratio);
      expect_equal({label, ": LAST_GAIN"}, d.last_gain, (r.step << 16) | r.gain);
      exp_last_gain = (r.step << 16) | r.gain;
      if (d.update_cycles < meas_offset + WINDOW_CYCLES + SEARCH_LENGTH || d.update_cycles > meas_offset + T_MAX + 16)
        fail($sformatf("%s: UPDATE_CYCLES %0d outside %0d..%0d", label, d.update_cycles,
                       meas_offset + WINDOW_CYCLES + SEARCH_LENGTH, meas_offset + T_MAX + 16));
      if (d.update_cycles > SLOT_CYCLES)
        fail($sformatf("%s: UPDATE_CYCLES %0d beyond the slot", label, d.update_cycles));
      if (d.update_cycles > exp_update_max) exp_update_max = d.update_cycles;
      expect_equal({label, ": UPDATE_CYCLES_MAX"}, d.update_max, exp_update_max);
      if (meas_open_loop && d.status[5]) fail({label, ": SHADOW_PENDING set with OPEN_LOOP"});
    end

    // Every search runs the same passes
    if (r.cause == CAUSE_NONE || r.cause >= CAUSE_PEAK) begin
      if (d.search_cycles < SEARCH_LENGTH || d.search_cycles > SEARCH_LENGTH + 64)
        fail($sformatf("%s: SEARCH_CYCLES %0d, expected %0d", label, d.search_cycles, SEARCH_LENGTH));
      else if (search_length == 0) search_length = int'(d.search_cycles);
      else if (d.search_cycles != search_length)
        fail($sformatf("%s: SEARCH_CYCLES %0d, earlier searches took %0d", label, d.search_cycles, search_length));
    end
    keep_results(d);
  endtask

  task automatic measure_once(input string label, output readout_t d, input int forced = CAUSE_NONE);
    strobe(ACCEPTED);
    finish(d, label);
    score(d, forced, label);
  endtask

  // Bench state that a clk_core reset returns to its reset values
  function automatic void forget_core_state();
    reset_image();
    exp_accepted = 0;
    exp_ignored = 0;
    exp_abandoned = 0;
    exp_updates = 0;
    exp_loads = 0;
    exp_update_max = 0;
    exp_pending = 0;
    exp_last_gain = RESET_WORD;
    exp_delay = 0;
    exp_peak = 0;
    exp_energy = 0;
    exp_ratio = 0;
    exp_search = 0;
    exp_stamp = 0;
    exp_readback = RESET_WORD;
    exp_seq = 0;
  endfunction

  task automatic check_reset_values(input string label, input int written_offset = OFFSET_MIN);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    expect_equal({label, ": STATUS STATE and BUSY"}, status[4:0], 0);
    expect_equal({label, ": STATUS SEQ"}, status[31:24], 0);
    reg_expect(A_CONTROL, 0, label);
    reg_expect(A_CAPTURE_OFFSET, written_offset, label);
    reg_expect(A_LAG_BASE, 2, label);
    reg_expect(A_LAST_GAIN, RESET_WORD, label);
    reg_expect(A_GAIN_READBACK, RESET_WORD, label);
    reg_expect(A_UPDATE_CYCLES, 0, label);
    reg_expect(A_UPDATE_CYCLES_MAX, 0, label);
    reg_expect(A_COUNT_ACCEPTED, 0, label);
    reg_expect(A_COUNT_ABANDONED, 0, label);
    reg_expect(A_COUNT_UPDATES, 0, label);
    reg_expect(A_COUNT_LOADS, 0, label);
    reg_expect(A_ABANDON_CAUSE, 0, label);
  endtask

  // Power-up and configuration
  task automatic power_up();
    logic [31:0] version;
    repeat (10) @(posedge clk_host);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    @(posedge clk_dfe);
    #1 rst_dfe_n = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 1;
    @(posedge clk_host);
    #2 rst_host_n = 1;
    wait_core(20);
    gain_word = pin_word();
    expect_equal("dfe_gain/dfe_rf_step after reset", gain_word, RESET_WORD);
    gain_armed = 1;
    reg_read(A_VERSION, version);
    if (version[15:8] != 3 || version[7:0] != LANES)
      verdict($sformatf("VERSION 0x%0h, expected revision 3 and %0d lanes", version, LANES));
    reset_image();
    @(posedge clk_dfe);
    streams_on = 1;
    ref_base = ref_count;
    fb_base = fb_count;
  endtask

  task automatic configure(input int offset = OFFSET_MIN, input int control = 1);
    reg_write(A_CAPTURE_OFFSET, offset);
    reg_write(A_LAG_BASE, 40);
    reg_write(A_QUANT_SHIFT, 'h0905);
    reg_write(A_CONTROL, control);
  endtask

  // A full ring of fresh reference
  task automatic fill_ring();
    wait_dfe(1100);
  endtask

  // Reference and feedback held around a reset, so that the stamps restart at a known sample
  task automatic resume_reference(input int edges);
    wait_dfe(edges);
    ref_base = ref_count;
    ref_hold = 0;
  endtask

  task automatic resume_feedback(input int cycles);
    repeat (cycles) @(posedge clk_fb);
    fb_base = fb_count;
    fb_hold = 0;
  endtask

  // rst_core_n low from `fall_at` for `edges` clk_core edges, rising 1 ns after the last
  task automatic core_reset_pulse(input realtime fall_at, input int edges, output realtime release_at);
    wait_until_time(fall_at);
    rst_core_n = 0;
    wait_core(edges);
    #1 rst_core_n = 1;
    release_at = $realtime;
  endtask

  // Back-to-back measurements: a strobe every 61,440 clk_core cycles (30,720 clk_dfe cycles),
  // every one accepted, each result scored and loaded at the next strobe. The capture offset
  // alternates in parity, so that the capture start falls on both phases of the reference
  // sample. clk_fb runs slow by 15.25 periods a slot, so that the feedback moves a quarter of a
  // sample against clk_core from one capture to the next and the four captures see it at four
  // phases. The loop delay in samples grows by 15 each slot.
  task automatic case_back_to_back();
    readout_t d;
    int first;
    int offsets[4] = '{OFFSET_MIN, OFFSET_MIN + 1, OFFSET_MIN + 2, OFFSET_MIN + 3};
    int words[$];
    begin_case("back_to_back", "four measurements in consecutive slots, two through a turned radio, each loaded at the next strobe");
    radio_loop = 3000;
    configure(offsets[0]);
    fill_ring();
    first = dfe_edge + 20;
    strobe_at(first, ACCEPTED);
    fb_period = DFE_PERIOD * (1.0 + 15.25 / SLOT_EDGES);
    for (int k = 1; k <= 4; k++) begin
      finish(d, $sformatf("slot %0d", k), strobe_cycle + SLOT_CYCLES - 400);
      score(d, CAUSE_NONE, $sformatf("slot %0d", k));
      if (last_result.cause != CAUSE_NONE || !d.did_update) fail($sformatf("slot %0d: no result", k));
      if (k > 1) expect_equal($sformatf("slot %0d: GAIN_READBACK, the result of slot %0d", k, k - 1), d.readback,
                              words[$]);
      words.push_back(int'(d.last_gain));
      $display("  slot %0d: UPDATE_CYCLES %0d at CAPTURE_OFFSET %0d, SEARCH_CYCLES %0d", k, d.update_cycles,
               meas_offset, d.search_cycles);
      expect_equal($sformatf("slot %0d: COUNT_ACCEPTED", k), d.accepted, k);
      expect_equal($sformatf("slot %0d: COUNT_LOADS", k), d.loads, k - 1);
      if (k < 4) begin
        // Slots 2 and 4 come through a radio turned by a quarter, and slot 4 at a tenth of the
        // loop gain, so that the low bits of the imaginary sum reach LAST_RATIO
        radio_turn = k % 2;
        if (k == 3) radio_loop = 300;
        reg_write(A_CAPTURE_OFFSET, offsets[k]);
        strobe_at(first + k * SLOT_EDGES, ACCEPTED);
      end else begin
        // The last strobe is ignored, and still loads the result
        reg_write(A_CONTROL, 0);
        strobe_at(first + k * SLOT_EDGES, IGNORED);
      end
    end
    radio_turn = 0;
    wait_dfe(4);
    if (gain_word != words[$])
      fail($sformatf("pins hold 0x%0h after the last strobe, expected 0x%0h", gain_word, words[$]));
    read_counters(d);
    check_counters(d, "after the last strobe");
    for (int k = 1; k < words.size(); k++)
      if (words[k] == words[k - 1])
        fail($sformatf("slots %0d and %0d gave the same gain word 0x%0h", k, k + 1, words[k]));
    $display("  gain words %p", words);
    end_case();
  endtask

  // Model cases
  function automatic config_t case_config(input int index);
    config_t c = default_config();
    int at = index * 14;
    c.lag_base = int'(case_cfg[at + 1]);
    c.fb_shift = int'(case_cfg[at + 2]);
    c.ref_shift = int'(case_cfg[at + 3]);
    c.peak_threshold = case_cfg[at + 4];
    c.energy_floor = case_cfg[at + 5];
    c.target_gain = int'(case_cfg[at + 6]);
    c.step_limit = int'(case_cfg[at + 7]);
    c.gain_min = int'(case_cfg[at + 8]);
    c.gain_max = int'(case_cfg[at + 9]);
    c.rf_low = int'(case_cfg[at + 10]);
    c.rf_high = int'(case_cfg[at + 11]);
    c.gain_old = int'(case_cfg[at + 12]);
    c.step_old = int'(case_cfg[at + 13]);
    return c;
  endfunction

  task automatic load_cases();
    for (int k = 0; k < MAX_CASES * 14; k++) case_cfg[k] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/meas_x.hex", case_x);
    $readmemh("tests/cases/meas_y.hex", case_y);
    $readmemh("tests/cases/meas_cfg.hex", case_cfg);
    $readmemh("tests/cases/meas_exp.hex", case_exp);
  endtask

  // Injects a model case into the streams of a strobe on `at_edge`, placed by the stamps of an
  // earlier strobe at the same offset
  longint calibration_ref_delta;
  longint calibration_fb_delta;

  task automatic calibrate(input readout_t d);
    calibration_ref_delta = unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count) - strobe_ref_count;
    calibration_fb_delta = unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) - strobe_fb_count;
  endtask

  task automatic measure_case(input int index, input string label, output readout_t d);
    config_t c = case_config(index);
    int at_edge;
    int at = index * 20;
    if (case_cfg[index * 14] != index) begin
      fail($sformatf("model case %0d missing from tests/cases", index));
      return;
    end
    if (pin_word() != ((c.step_old << 16) | c.gain_old)) fail($sformatf("%s: the case needs 0x%0h at the pins", label,
                                                                        (c.step_old << 16) | c.gain_old));
    reg_write(A_LAG_BASE, c.lag_base);
    reg_write(A_QUANT_SHIFT, (c.ref_shift << 8) | c.fb_shift);
    reg_write(A_PEAK_THRESHOLD, c.peak_threshold);
    reg_write(A_ENERGY_FLOOR, c.energy_floor);
    reg_write(A_TARGET_GAIN, c.target_gain);
    reg_write(A_GAIN_STEP_LIMIT, c.step_limit);
    reg_write(A_GAIN_LIMITS, (c.gain_max << 16) | c.gain_min);
    reg_write(A_RF_THRESHOLDS, (c.rf_high << 16) | c.rf_low);

    wait_dfe(1);
    at_edge = dfe_edge + 40;
    inject_case = index;
    inject_ref_g0 = ref_count + (at_edge - dfe_edge) + calibration_ref_delta;
    inject_fb_g0 = fb_count + (at_edge - dfe_edge) + calibration_fb_delta;
    inject = 1;
    strobe_at(at_edge, ACCEPTED);
    finish(d, label);
    if (unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count) != inject_ref_g0 ||
        unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) != inject_fb_g0)
      fail($sformatf("%s: capture landed %0d/%0d samples off the case windows", label,
                     unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count) - inject_ref_g0,
                     unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) - inject_fb_g0));
    score(d, CAUSE_NONE, label);
    inject = 0;

    // Against the model's own figures
    if (case_exp[at] != 0) expect_equal({label, ": ABANDON_CAUSE against the model"}, d.cause, case_exp[at]);
    if (case_exp[at + 19][13]) expect_equal({label, ": LAST_ENERGY against the model"}, d.energy, case_exp[at + 13]);
    if (case_exp[at] == 0) begin
      expect_equal({label, ": LAST_DELAY against the model"}, d.delay, case_exp[at + 6] & 'h3FFFF);
      expect_equal({label, ": LAST_PEAK against the model"}, d.peak, case_exp[at + 2]);
      expect_equal({label, ": LAST_RATIO against the model"}, d.ratio, case_exp[at + 15]);
      expect_equal({label, ": LAST_GAIN against the model"}, d.last_gain, case_exp[at + 18]);
    end
  endtask

  task automatic restore_noise_config();
    reg_write(A_LAG_BASE, 40);
    reg_write(A_QUANT_SHIFT, 'h0905);
    reg_write(A_PEAK_THRESHOLD, 'h100);
    reg_write(A_ENERGY_FLOOR, 'h100);
    reg_write(A_TARGET_GAIN, 'h100);
    reg_write(A_GAIN_STEP_LIMIT, 'h200);
    reg_write(A_GAIN_LIMITS, 'hF000_0400);
    reg_write(A_RF_THRESHOLDS, 'h2000_0800);
  endtask

  // An ignored strobe after an abandon, which must load nothing
  task automatic expect_no_load(input string label);
    int held = gain_word;
    reg_write(A_CONTROL, 0);
    strobe(IGNORED);
    wait_dfe(4);
    if (gain_word != held) fail({label, ": the pins changed at the strobe after the abandon"});
    reg_write(A_CONTROL, 1);
  endtask

  // Abandons: the split energy compare at its boundary (model cases 15 and 16, ENERGY_FLOOR at
  // ENERGY + 1 and at ENERGY, in open loop so that the pins stay at the cases' 0x1000), then in
  // closed loop a stale ring, a peak below its threshold, a capture time-out, and floors that
  // differ from ENERGY in the other half of the compare. Each is counted, sets its cause, and
  // leaves LAST_GAIN, the shadow and the pins alone.
  task automatic case_abandon();
    readout_t d;
    int floor_high;
    begin_case("abandon", "energy floor at its boundary, stale ring, peak threshold, capture time-out");
    load_cases();
    radio_loop = 3000;
    configure(OFFSET_MIN, 3);
    fill_ring();
    measure_once("calibration, open loop", d);
    calibrate(d);

    measure_case(16, "model case 16, ENERGY_FLOOR at ENERGY", d);
    if (last_result.cause != CAUSE_NONE) fail("model case 16 gave no result");
    measure_case(15, "model case 15, ENERGY_FLOOR at ENERGY + 1", d);
    if (last_result.cause != CAUSE_ENERGY) fail("model case 15 was not abandoned with cause 7");

    // Closed loop from here, with a result pending at each abandon's strobe
    restore_noise_config();
    reg_write(A_CONTROL, 1);
    measure_once("result before the abandons", d);

    // Stale ring: the reference runs at half rate from the search on, so that fewer than 1,024
    // samples reach the ring between its release and the next capture start
    strobe(ACCEPTED);
    wait_core_until(strobe_cycle + meas_offset + WINDOW_CYCLES + 400);
    ref_gap_every = 2;
    finish(d, "result with a gappy reference behind it");
    score(d, CAUSE_NONE, "result with a gappy reference behind it");
    strobe(ACCEPTED);
    finish(d, "stale ring", 0, 1);
    score(d, CAUSE_STALE, "stale ring");
    ref_gap_every = 0;
    fill_ring();
    expect_no_load("stale ring");

    ref_zero = 1;
    measure_once("zero reference", d);
    ref_zero = 0;
    if (last_result.cause != CAUSE_PEAK) fail("zero reference did not give cause 4");
    fill_ring();
    measure_once("result after the zero reference", d);

    // Capture time-out: no feedback from before the capture start to past the limit
    strobe(ACCEPTED);
    stall_from = strobe_fb_index + meas_offset / 2 - 64;
    stall_to = strobe_fb_index + meas_offset / 2 + CAPTURE_LIMIT / 2 + 64;
    finish(d, "feedback stalled through the capture", 0, 1);
    score(d, CAUSE_TIMEOUT, "feedback stalled through the capture");
    expect_no_load("capture time-out");

    // Floor above ENERGY in the high half with a low half of 0, and below it with a low half of
    // all ones. ENERGY varies by a few percent between windows.
    measure_once("result before the floors", d);
    floor_high = int'(d.energy >> 16);
    reg_write(A_ENERGY_FLOOR, (floor_high + floor_high / 4) << 16);
    measure_once("ENERGY_FLOOR a quarter above ENERGY, low half 0", d);
    if (last_result.cause != CAUSE_ENERGY) fail("a floor a quarter above ENERGY did not give cause 7");
    expect_no_load("energy floor");
    reg_write(A_ENERGY_FLOOR, ((floor_high - floor_high / 4) << 16) | 'hFFFF);
    measure_once("ENERGY_FLOOR a quarter below ENERGY, low half 0xFFFF", d);
    if (last_result.cause != CAUSE_NONE) fail("a floor a quarter below ENERGY abandoned the measurement");
    reg_write(A_ENERGY_FLOOR, 'h100);
    end_case();
  endtask

  // Resets while an access or a measurement step is inside the grade's new registers, each with
  // the outcome of the interface and a scored measurement after it
  localparam int STEP_ACCESS = 3;
  localparam int STEP_DECODE = 4;

  // Host write whose core access pulse (step 3) or registered decode (step 4) is the first
  // cycle in reset. The core takes host_req two edges after the clk_host edge that registers
  // it, issues the access on the third and performs it on the fourth. The core reset begins
  // on the third clk_core edge after rst_core_n falls.
  task automatic core_reset_in_write(input int step, input int value);
    realtime request_edge;
    realtime first_core_edge;
    realtime fall_at;
    realtime release_at;
    realtime acked_at;
    int acks_before = acks;
    string label = $sformatf("core reset on the %s cycle of a CAPTURE_OFFSET write",
                             step == STEP_DECODE ? "decode" : "access");
    ref_hold = 1;
    fb_hold = 1;
    wait_dfe(4);
    @(posedge clk_host);
    #2;
    host_we = 1;
    host_addr = A_CAPTURE_OFFSET;
    host_wdata = value;
    host_req = 1;
    request_edge = $realtime - 2 + HOST_PERIOD;
    first_core_edge = core_edge_after(request_edge);
    fall_at = first_core_edge + (step - 4) * CORE_PERIOD + 1.0;
    fork
      core_reset_pulse(fall_at, 6, release_at);
      begin
        int waited = 0;
        do begin
          @(posedge clk_host);
          #2;
          if (++waited > 400) verdict({label, ": no host_ack"});
        end while (host_ack !== 1'b1);
        acked_at = $realtime;
        host_req = 0;
        do @(posedge clk_host); while (host_ack !== 1'b0);
      end
    join
    forget_core_state();
    if (acks != acks_before + 1) fail($sformatf("%s: %0d acknowledges", label, acks - acks_before));
    if (acked_at < release_at) fail({label, ": acknowledged before the core left reset"});
    check_reset_values(label, clamp_offset(value));
    reg_offset = clamp_offset(value);
    resume_reference(6);
    resume_feedback(40);
    $display("  %s: performed after the reset, CAPTURE_OFFSET %0d", label, reg_offset);
  endtask

  // Host write cut by a host reset 2 ns after clk_core edge `cycle`, counted from the first edge
  // that samples the request: 2 the synchronizer has it, 3 the access pulse, 4 the registered
  // decode, 5 done. The core has seen the request at each of them, so the write takes effect
  // without an acknowledge. The host drops host_req and drives other words as the reset falls.
  task automatic host_reset_in_write(input int cycle, input int value);
    realtime request_edge;
    realtime first_core_edge;
    int acks_before = acks;
    logic [31:0] data;
    string label = $sformatf("host reset %0d core cycles into a PEAK_THRESHOLD write", cycle);
    @(posedge clk_host);
    #2;
    host_we = 1;
    host_addr = A_PEAK_THRESHOLD;
    host_wdata = value;
    host_req = 1;
    request_edge = $realtime - 2 + HOST_PERIOD;
    first_core_edge = core_edge_after(request_edge);
    wait_until_time(first_core_edge + (cycle - 1) * CORE_PERIOD + 2.0);
    rst_host_n = 0;
    host_req = 0;
    host_we = 1;
    host_addr = A_CAPTURE_OFFSET;
    host_wdata = 'h7777;
    repeat (5) @(posedge clk_host);
    #2 rst_host_n = 1;
    repeat (2) @(posedge clk_host);
    if (acks != acks_before) fail({label, ": acknowledged"});
    reg_read(A_PEAK_THRESHOLD, data);
    expect_equal({label, ": PEAK_THRESHOLD, the first read after the release"}, data, value);
    reg_peak = value;
    reg_expect(A_CAPTURE_OFFSET, reg_offset, {label, ", CAPTURE_OFFSET"});
  endtask

  // Core reset inside the gain step, which takes about 90 cycles. The previous measurement at the
  // same offset gives the shadow write's cycle. A STATUS read performed just before the reset
  // shows STATE 6.
  localparam int GAIN_RESET_LEAD = 40;

  task automatic case_resets();
    readout_t d;
    readout_t earlier;
    logic [31:0] status;
    realtime release_at;
    int pins;
    int release_edge;
    longint reset_cycle;
    begin_case("resets", "a reset of each domain while an access or a measurement step is in the new registers");
    radio_loop = 3300;
    configure();
    fill_ring();
    measure_once("first", d);
    measure_once("second", d);

    // clk_core, host write in flight
    wait_dfe(8);
    pins = gain_word;
    core_reset_in_write(STEP_ACCESS, 2345);
    core_reset_in_write(STEP_DECODE, 2346);
    if (gain_word != pins) fail("the pins changed over the core resets");
    configure(2346);
    fill_ring();
    measure_once("after the core resets in a write", d);
    expect_equal("after the core resets in a write: GAIN_READBACK, the pins kept", d.readback, pins);

    // clk_core in the gain step
    earlier = d;
    strobe(ACCEPTED);
    reset_cycle = strobe_cycle + earlier.update_cycles - GAIN_RESET_LEAD;
    // A read takes about 30 cycles, so this one ends before the reset
    wait_core_until(reset_cycle - 34);
    reg_read(A_STATUS, status);
    if (status[3:0] != 6) fail($sformatf("core reset in the gain step: STATE %0d just before the reset", status[3:0]));
    ref_hold = 1;
    fb_hold = 1;
    pins = gain_word;
    wait_core_until(reset_cycle - 3);
    core_reset_pulse($realtime + 1.0, 8, release_at);
    forget_core_state();
    wait_core(4);
    check_reset_values("core reset in the gain step");
    resume_reference(6);
    resume_feedback(40);
    configure();
    fill_ring();
    measure_once("after the core reset in the gain step", d);
    expect_equal("after the core reset in the gain step: GAIN_READBACK, the pins kept", d.readback, pins);

    // clk_host, writes in flight during a measurement
    strobe(ACCEPTED);
    for (int cycle = 2; cycle <= 5; cycle++) host_reset_in_write(cycle, 'h180 + cycle);
    finish(d, "across the host resets");
    score(d, CAUSE_NONE, "across the host resets");
    measure_once("after the host resets", d);

    // clk_dfe, during the capture. The reset is long enough to read the abandon while it holds.
    // The measurement after it runs at an offset clamped up from 0.
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, "CAPTURE_OFFSET written as 0");
    strobe(ACCEPTED);
    wait_core_until(strobe_cycle + meas_offset + 600);
    reg_read(A_STATUS, status);
    if (status[3:0] != 2) fail($sformatf("DFE reset in the capture: STATE %0d before the reset", status[3:0]));
    wait_core_until(strobe_cycle + meas_offset + 1000);
    ref_hold = 1;
    @(posedge clk_dfe);
    #1.5 rst_dfe_n = 0;
    if (exp_pending) begin
      exp_pending = 0;
      exp_abandoned++;
    end
    wait_dfe(12);
    reg_read(A_STATUS, status);
    if (!status[6]) fail("DFE_IN_RESET clear during the DFE reset");
    finish(d, "DFE reset in the capture", 0, 1);
    score(d, CAUSE_DFE_RESET, "DFE reset in the capture");
    reg_read(A_STATUS, status);
    if (!status[6]) fail("DFE_IN_RESET clear during the DFE reset");
    @(posedge clk_dfe);
    #0.5 rst_dfe_n = 1;
    release_edge = dfe_edge;
    // A strobe sampled on the second edge after the release is one the domain still ignores
    strobe_at(release_edge + 2, UNCOUNTED);
    resume_reference(3);
    wait_dfe(1);
    measure_once("first after the DFE reset", d);
    expect_equal("first after the DFE reset: GAIN_READBACK", d.readback, RESET_WORD);

    // clk_fb, during the capture
    strobe(ACCEPTED);
    wait_core_until(strobe_cycle + meas_offset + 600);
    reg_read(A_STATUS, status);
    if (status[3:0] != 2) fail($sformatf("feedback reset in the capture: STATE %0d before the reset", status[3:0]));
    wait_core_until(strobe_cycle + meas_offset + 1000);
    fb_hold = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 0;
    repeat (3) @(posedge clk_fb);
    reg_read(A_STATUS, status);
    if (!status[7]) fail("FB_IN_RESET clear during the feedback reset");
    repeat (8) @(posedge clk_fb);
    #2 rst_fb_n = 1;
    resume_feedback(40);
    finish(d, "feedback reset in the capture", 0, 1);
    score(d, CAUSE_LOST_FB, "feedback reset in the capture");
    reg_read(A_STATUS, status);
    if (status[7]) fail("FB_IN_RESET still set after the feedback reset");
    fill_ring();
    measure_once("after the feedback reset", d);
    end_case();
  endtask

  // CAPTURE_OFFSET at OFFSET_MAX and captures slowed by a gap in fb_valid, so that the
  // measurement takes as long as the grade allows. A gap before y[0] only delays the window, and
  // the radio delay grows by the gap, which keeps the peak inside the lag range. The gaps were
  // placed in simulation and move with the latency of the capture path. With the strobe's
  // cycle in ref_tap, a gap of 512 samples completes and 513 times out both at OFFSET_MAX and at
  // OFFSET_MAX - 1, one cycle apart in the capture's start, so the two pairs hold the limit
  // within a cycle of 3,072; the hand-made fault with the limit a cycle late is caught here.
  localparam int GAP_AT_MAX = 512;
  localparam int GAP_BELOW_MAX = 512;

  task automatic slow_capture(input int gap, input longint capture_fb_index);
    stall_from = capture_fb_index - 64;
    stall_to = capture_fb_index + gap;
    radio_delay = 100 + gap;
  endtask

  longint capture_delta;

  // One slot at the given gap, strobed on `at_edge` unless the slot before has strobed it. The
  // next slot's offset is written during this one.
  task automatic gap_slot(input int at_edge, input bit strobed, input int gap, input bit completes,
                          input int next_offset, output readout_t d);
    longint capture_index;
    string label = $sformatf("gap of %0d samples at CAPTURE_OFFSET %0d", gap, reg_offset);
    if (!strobed) strobe_at(at_edge, ACCEPTED);
    capture_index = strobe_fb_index + capture_delta + meas_offset / 2;
    slow_capture(gap, capture_index);
    if (next_offset >= 0) begin
      reg_write(A_CAPTURE_OFFSET, next_offset);
      reg_expect(A_CAPTURE_OFFSET, next_offset, $sformatf("CAPTURE_OFFSET written as %0d", next_offset));
      reg_offset = next_offset;
    end else begin
      reg_write(A_CONTROL, 0);
    end

    if (!completes) begin
      finish(d, label, 0, 1);
      score(d, CAUSE_TIMEOUT, label);
      return;
    end

    // The results that the next strobe changes are read first, so the strobe can stay on time
    fork
      finish(d, label, strobe_cycle + SLOT_CYCLES - 8);
      strobe_at(at_edge + SLOT_EDGES, next_offset >= 0 ? ACCEPTED : IGNORED);
    join
    score(d, CAUSE_NONE, label);
    wait_dfe(4);
    if (last_result.cause != CAUSE_NONE) fail({label, ": no result"});
    if (gain_word != exp_last_gain)
      fail($sformatf("%s: pins hold 0x%0h after the next strobe, expected the result 0x%0h", label, gain_word,
                     exp_last_gain));
    capture_index = fb_all[unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) % HISTORY] - capture_index;
    $display("  %s: UPDATE_CYCLES %0d, shadow written %0d cycles before the next strobe, y[0] %0d samples in",
             label, d.update_cycles, SLOT_CYCLES - longint'(d.update_cycles), capture_index);
    if (capture_index < gap) fail($sformatf("%s: y[0] only %0d samples after the capture start", label, capture_index));
  endtask

  task automatic case_offset_max_gaps();
    readout_t d;
    logic [31:0] data;
    int offset_max_read;
    int first;
    begin_case("offset_max_gaps", "OFFSET_MAX and the slowest captures: the shadow is written before the next strobe");
    radio_loop = 3300;
    configure();
    fill_ring();
    measure_once("calibration at OFFSET_MIN", d);
    // Feedback sample at the capture start, from y[0] of a capture without gaps
    capture_delta = unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count);
    capture_delta = fb_all[capture_delta % HISTORY] - strobe_fb_index - OFFSET_MIN / 2;

    reg_write(A_CAPTURE_OFFSET, OFFSET_MAX);
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MAX, "CAPTURE_OFFSET written as OFFSET_MAX");

    // The slots run at the block's own largest offset, so that a wrong clamp is also seen late
    reg_write(A_CAPTURE_OFFSET, 'hFFFF);
    reg_read(A_CAPTURE_OFFSET, data);
    expect_equal("CAPTURE_OFFSET written as 0xFFFF", data, OFFSET_MAX);
    offset_max_read = int'(data);
    reg_offset = offset_max_read;

    first = dfe_edge + 20;
    gap_slot(first, 0, GAP_AT_MAX + 1, 0, offset_max_read - 1, d);
    gap_slot(first + SLOT_EDGES, 0, GAP_BELOW_MAX + 1, 0, offset_max_read - 1, d);
    gap_slot(first + 2 * SLOT_EDGES, 0, GAP_BELOW_MAX, 1, offset_max_read, d);
    gap_slot(first + 3 * SLOT_EDGES, 1, GAP_AT_MAX, 1, -1, d);
    read_counters(d);
    check_counters(d, "after the last strobe");
    stall_from = -1;
    stall_to = -1;
    radio_delay = 100;
    end_case();
  endtask

  // CAPTURE_OFFSET clamps, its reset value, and a measurement at an offset clamped up from 0 with
  // a loop delay of 1,000 samples, none of whose feedback samples may have left with the old gain
  task automatic case_clamp();
    readout_t d;
    longint writes[12] = '{0, OFFSET_MIN - 1, OFFSET_MIN, OFFSET_MIN + 1, OFFSET_MAX - 1, OFFSET_MAX,
                           OFFSET_MAX + 1, 'hFFFF, 'h1_0000 + 3000, 'h1_0000, 'hFFFF_FFFF, 0};
    logic [31:0] data;
    realtime release_at;
    int loaded;
    begin_case("clamp", "CAPTURE_OFFSET clamped to the grade's OFFSET_MIN and OFFSET_MAX, reset value 2,100");
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, "CAPTURE_OFFSET after power-up");
    foreach (writes[k]) begin
      reg_write(A_CAPTURE_OFFSET, writes[k]);
      reg_read(A_CAPTURE_OFFSET, data);
      expect_equal($sformatf("CAPTURE_OFFSET written as 0x%0h", writes[k]), data, clamp_offset(writes[k]));
    end
    $display("  OFFSET_MIN %0d, OFFSET_MAX %0d, T_MAX %0d", OFFSET_MIN, OFFSET_MAX, T_MAX);

    reg_write(A_CAPTURE_OFFSET, OFFSET_MAX);
    ref_hold = 1;
    fb_hold = 1;
    wait_dfe(4);
    core_reset_pulse(core_edge_at + 1.0, 8, release_at);
    forget_core_state();
    wait_core(4);
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, "CAPTURE_OFFSET after a core reset");
    resume_reference(6);
    resume_feedback(40);

    radio_loop = 3000;
    configure();
    fill_ring();
    measure_once("result to load", d);
    loaded = exp_shadow;
    radio_delay = 1000;
    reg_write(A_LAG_BASE, 767);
    reg_write(A_CAPTURE_OFFSET, 0);
    fill_ring();
    measure_once("offset clamped up, loop delay of 1,000 samples", d);
    if (last_result.cause != CAUSE_NONE) fail("no result at the clamped offset");
    expect_equal("offset clamped up: GAIN_READBACK, the result loaded at its strobe", d.readback, loaded);
    radio_delay = 100;
    end_case();
  endtask

  // Peak search neighbours. At a loop delay of 100 samples the peak is on lag 101, so LAG_BASE 42
  // and 41 put it on lag indices 59 and 60, the last of the third pass and the first of the
  // fourth. At 295 samples the peak lies just past the lag range and the magnitude rises into lag
  // index 255, which takes the peak from 254; LAG_BASE 102 puts the peak just before the range.
  // QUANT_SHIFT 0x0D08 leaves a few levels of each sample, so that P, L and R come out near 100
  // and the fraction in LAST_DELAY rests on their low bits.
  localparam int WEAK_QUANT = 'h0D08;
  localparam int WEAK_THRESHOLD = 16;

  function automatic int parabola_fraction(input longint p, input longint l, input longint r);
    longint den = 2 * p - l - r;
    if (r >= l) return int'(clpc_arith::divide(32 * (r - l), den));
    return -int'(clpc_arith::divide(32 * (l - r), den));
  endfunction

  // Bits 0 and 1 of L (mask bits 0 and 1) and of R (mask bits 2 and 3) whose inversion would
  // change the fraction
  function automatic int neighbour_bits_reached(input result_t r);
    int reached = 0;
    for (int b = 0; b < 2; b++) begin
      longint left = r.l ^ (longint'(1) << b);
      longint right = r.r ^ (longint'(1) << b);
      if (2 * r.p - left - r.r >= 1 && parabola_fraction(r.p, left, r.r) != r.f) reached |= 1 << b;
      if (2 * r.p - r.l - right >= 1 && parabola_fraction(r.p, r.l, right) != r.f) reached |= 4 << b;
    end
    return reached;
  endfunction

  task automatic expect_peak_at(input string label, input int index, input int cause);
    if (last_result.j_pk != index || last_result.cause != cause)
      fail($sformatf("%s: peak on lag index %0d with cause %0d, the case needs %0d with cause %0d", label,
                     last_result.j_pk, last_result.cause, index, cause));
  endtask

  task automatic case_neighbours();
    readout_t d;
    int reached = 0;
    int fractions[3] = '{8, 24, 40};
    begin_case("neighbours", "peaks either side of a pass boundary, on the last and first lags, and weak peaks");
    radio_loop = 3000;
    configure(OFFSET_MIN, 3);
    fill_ring();

    // Pass boundary
    reg_write(A_LAG_BASE, 42);
    measure_once("peak on the last lag of a pass", d);
    expect_peak_at("peak on the last lag of a pass", 59, CAUSE_NONE);
    reg_write(A_LAG_BASE, 41);
    measure_once("peak on the first lag of a pass", d);
    expect_peak_at("peak on the first lag of a pass", 60, CAUSE_NONE);

    // Last lag, then a result
    // The abandon leaves the search waiting for a right neighbour, which the next search must
    // not see.
    reg_write(A_LAG_BASE, 40);
    radio_delay = 295;
    fill_ring();
    measure_once("rising into the last lag", d);
    expect_peak_at("rising into the last lag", 255, CAUSE_EDGE);
    for (int j = 0; j < 254; j++)
      if (clpc_arith::lag_magnitude[j] >= clpc_arith::lag_magnitude[254]) begin
        fail($sformatf("rising into the last lag: lag index 254 does not take the peak from %0d", j));
        break;
      end
    radio_delay = 100;
    fill_ring();
    measure_once("result after the peak on the last lag", d);
    expect_peak_at("result after the peak on the last lag", 61, CAUSE_NONE);

    // First lag
    reg_write(A_LAG_BASE, 102);
    fill_ring();
    measure_once("falling from the first lag", d);
    expect_peak_at("falling from the first lag", 0, CAUSE_EDGE);

    // Weak peaks
    reg_write(A_LAG_BASE, 40);
    reg_write(A_QUANT_SHIFT, WEAK_QUANT);
    reg_write(A_PEAK_THRESHOLD, WEAK_THRESHOLD);
    fill_ring();
    foreach (fractions[k]) begin
      string label = $sformatf("weak peak, loop delay 100 + %0d/64", fractions[k]);
      radio_frac = fractions[k];
      measure_once(label, d);
      if (last_result.cause != CAUSE_NONE) fail({label, ": no result"});
      reached |= neighbour_bits_reached(last_result);
      $display("  %s: L %0d, P %0d, R %0d, fraction %0d, low bits reached 0x%0h", label, last_result.l,
               last_result.p, last_result.r, last_result.f, neighbour_bits_reached(last_result));
    end
    if (reached != 'hF) fail($sformatf("the weak peaks reach only the low bits 0x%0h of L and R", reached));
    radio_frac = 20;
    end_case();
  endtask

  // Watchdog
  initial begin
    wait (clocks_ready);
    #4ms;
    verdict("watchdog: the run exceeded 4 ms");
  end

  // One case a run
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("speed grade bench, clk_core %0.3f ns, OFFSET_MIN %0d, OFFSET_MAX %0d, T_MAX %0d", CORE_PERIOD,
             OFFSET_MIN, OFFSET_MAX, T_MAX);
    clocks_ready = 1;
    cases_planned = 1;
    case (test_name)
      "back_to_back", "abandon", "resets", "offset_max_gaps", "clamp", "neighbours": ;
      default: verdict({"no case named '", test_name,
                        "', +test= takes back_to_back, abandon, resets, offset_max_gaps, clamp or neighbours"});
    endcase
    power_up();
    case (test_name)
      "back_to_back": case_back_to_back();
      "abandon": case_abandon();
      "resets": case_resets();
      "offset_max_gaps": case_offset_max_gaps();
      "clamp": case_clamp();
      "neighbours": case_neighbours();
    endcase
    verdict();
  end

endmodule
