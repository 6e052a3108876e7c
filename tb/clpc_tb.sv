// Top-level testbench of clpc
module clpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clpc_arith::*;

  localparam int HISTORY = 1 << 18;
  localparam int MAX_CASES = 64;
  localparam int RESET_WORD = 'h0_1000;

  // DFE reset points, in clk_core cycles after the capture and the lag search of a strobe in
  // frame. They were placed in simulation at 20 lanes, 14 cycles before the peak is known and
  // 28 cycles into the least-squares pass, and move with any change of the step timing.
  localparam int SEARCH_TAIL = 7;
  // core cycles from the strobe to the DFE reset of the divider run
  localparam int GAIN_STEP_RESET = 17436;
  localparam int EARLY_LEAST_SQUARES = 89;
  // Core cycles before the end of UPDATE_CYCLES at which the DFE reset of an energy-order trial
  // is awaited, from a strobe in frame, so that the core first sees it in the first and in the
  // second cycle of the gain step. Placed in simulation at 20 lanes, and they move with the step
  // timing.
  localparam int ENERGY_ORDER_FIRST = 95;
  localparam int ENERGY_ORDER_SECOND = 94;

  // Register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_COMMAND = 8'h03;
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
  localparam logic [7:0] A_WINDOW_ADDR = 8'h20;
  localparam logic [7:0] A_WINDOW_DATA = 8'h21;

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

  logic host_check_armed = 0;
  int host_errors;
  int host_acks;

  clpc_host_check u_host_check (
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .rst_core_n(rst_core_n),
    .armed(host_check_armed),
    .host_req(host_req),
    .host_we(host_we),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .errors(host_errors),
    .acks(host_acks)
  );

  // Run options
  string test_name = "workload";
  real period_ns = 12.207;
  real tick_ns;
  real fb_period_ns = 16.276;
  bit clocks_ready = 0;

  // Lanes as VERSION reports them, which set the offset clamp and the cycle counts
  int lanes = 16;

  // Failures
  int failures = 0;

  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL %s (at %0.1f ns)", what, $realtime);
  endfunction

  always @(failures) begin
    if (failures >= 10) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  end

  function automatic void expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // Clocks
  // clk_core and clk_dfe come from one PLL tick, so they share an edge every 12 ticks.
  // clk_core stays high for two ticks, the latest falling edge the block is timed for.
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

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_core_until(input longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  task automatic wait_dfe(input int cycles);
    repeat (cycles) @(posedge clk_dfe);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  // Stream controls
  bit streams_on = 0;
  bit ref_hold = 0;
  bit ref_zero = 0;
  int ref_gap_every = 0;
  bit fb_hold = 0;
  int fb_gap_every = 0;
  int radio_delay = 100;
  int radio_frac = 20;
  longint radio_loop = 4096;
  // A radio turned by a quarter sends (-q, i) for (i, q), which puts the least-squares sum on
  // its imaginary axis
  bit radio_turn = 0;
  bit inject = 0;
  int inject_case = 0;
  int inject_ref_g0 = 0;
  int inject_fb_g0 = 0;

  // Histories, indexed by the drive cycle of each stream
  int ref_value_i[HISTORY];
  int ref_value_q[HISTORY];
  longint tx_i[HISTORY];
  longint tx_q[HISTORY];
  int word_at[HISTORY];
  int fb_value_i[HISTORY];
  int fb_value_q[HISTORY];
  int fb_source[HISTORY];

  // Valid samples in order, and where the current stamp epoch begins
  int ref_all[HISTORY];
  int ref_count = 0;
  int ref_base = 0;
  int fb_all[HISTORY];
  int fb_count = 0;
  int fb_base = 0;

  int dfe_index = 0;
  int fb_index = 0;

  // Reference noise, a 4-tap boxcar over uniform 13-bit samples
  int unsigned noise_state = 32'h1234_5678;
  int raw_i[4];
  int raw_q[4];

  function automatic int unsigned xorshift();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic void next_noise(output int i, output int q);
    int unsigned r = xorshift();
    for (int k = 3; k > 0; k--) begin
      raw_i[k] = raw_i[k - 1];
      raw_q[k] = raw_q[k - 1];
    end
    raw_i[0] = int'(r[12:0]) - 4096;
    raw_q[0] = int'(r[28:16]) - 4096;
    i = raw_i[0] + raw_i[1] + raw_i[2] + raw_i[3];
    q = raw_q[0] + raw_q[1] + raw_q[2] + raw_q[3];
  endfunction

  // Case files of the reference model
  logic [31:0] case_x[MAX_CASES * 2048];
  logic [31:0] case_y[MAX_CASES * 1024];
  logic [31:0] case_cfg[MAX_CASES * 14];
  logic [31:0] case_exp[MAX_CASES * 20];
  logic [31:0] case_m[MAX_CASES * 256];
  int case_count = 0;

  function automatic int sign_extend(logic [31:0] value, int bits);
    return int'(value << (32 - bits)) >>> (32 - bits);
  endfunction

  // Gain at the DFE pins
  bit gain_armed = 0;
  int gain_word = RESET_WORD;
  int shadow_word = RESET_WORD;
  bit shadow_pending = 0;
  int load_edge = -1;
  bit load_expected = 0;
  bit load_optional = 0;
  bit next_load_optional = 0;
  int load_word = 0;
  int dfe_low_edges = 0;
  int dfe_release_edge = -100;
  int exp_loads = 0;
  bit slot_request = 0;
  int strobe_index = 0;
  int strobe_ref_count = 0;
  int strobe_fb_count = 0;
  int strobe_total = 0;

  function automatic int pin_word();
    logic [21:0] word = {dfe_rf_step, dfe_gain};
    if ($isunknown(word)) return RESET_WORD;
    return int'(word);
  endfunction

  task automatic observe_gain(input int at_edge);
    logic [21:0] word = {dfe_rf_step, dfe_gain};
    if (!rst_dfe_n) dfe_low_edges++;
    else if (dfe_low_edges > 0) begin
      dfe_low_edges = 0;
      dfe_release_edge = at_edge;
    end
    if (!gain_armed) return;

    if ($isunknown(word)) begin
      fail($sformatf("dfe_gain/dfe_rf_step unknown (%h)", word));
      return;
    end
    if (!rst_dfe_n && dfe_low_edges >= 4 && int'(word) != RESET_WORD)
      fail($sformatf("dfe_gain/dfe_rf_step 0x%0h during the DFE reset, expected 0x1000/0", word));

    if (int'(word) != gain_word) begin
      if (int'(word) == RESET_WORD && (!rst_dfe_n || at_edge <= dfe_release_edge + 1)) begin
        gain_word = RESET_WORD;
      end else if (at_edge == load_edge && (load_expected || load_optional) && int'(word) == load_word) begin
        gain_word = load_word;
        load_expected = 0;
        load_optional = 0;
        $display("  gain load 0x%0h at DFE edge %0d", word, at_edge);
      end else if (at_edge == load_edge && (load_expected || load_optional)) begin
        fail($sformatf("gain load shows 0x%0h, expected 0x%0h (old 0x%0h)", word, load_word, gain_word));
        gain_word = int'(word);
      end else begin
        fail($sformatf("dfe_gain/dfe_rf_step changed to 0x%0h (from 0x%0h) away from a load edge", word, gain_word));
        gain_word = int'(word);
      end
    end else if (at_edge == load_edge && load_expected && load_word != gain_word) begin
      fail($sformatf("no gain load on the second DFE edge after the strobe (holding 0x%0h, expected 0x%0h)",
                     gain_word, load_word));
    end
    if (at_edge >= load_edge) begin
      load_expected = 0;
      load_optional = 0;
    end
  endtask

  // DFE side, which checks what this edge launched and drives the sample that the next edge takes
  int dfe_edge = 0;

  always @(posedge clk_dfe) begin
    int sample_i;
    int sample_q;
    int word;
    int shift;
    longint gain_value;
    logic [31:0] packed_x;
    bit valid;
    dfe_edge++;
    #1;
    observe_gain(dfe_edge);

    word = pin_word();
    if (dfe_index >= HISTORY) begin
      fail("reference history full");
      $finish;
    end

    sample_i = 0;
    sample_q = 0;
    valid = 0;
    if (streams_on) begin
      next_noise(sample_i, sample_q);
      if (ref_zero) begin
        sample_i = 0;
        sample_q = 0;
      end
      valid = !ref_hold && !(ref_gap_every > 0 && dfe_index % ref_gap_every == ref_gap_every - 1);
      if (inject && valid && ref_count >= inject_ref_g0 - 1024 && ref_count < inject_ref_g0 + 1024) begin
        packed_x = case_x[inject_case * 2048 + ref_count - inject_ref_g0 + 1024];
        sample_i = sign_extend(packed_x & 32'hFFFF, 16);
        sample_q = sign_extend(packed_x >> 16, 16);
      end
    end

    ref_value_i[dfe_index] = sample_i;
    ref_value_q[dfe_index] = sample_q;
    word_at[dfe_index] = word;
    shift = (word >> 16) > 20 ? 20 : word >> 16;
    gain_value = word % 65536;
    tx_i[dfe_index] = (longint'(sample_i) * gain_value <<< shift) >>> 12;
    tx_q[dfe_index] = (longint'(sample_q) * gain_value <<< shift) >>> 12;
    if (valid) begin
      ref_all[ref_count] = dfe_index;
      ref_count++;
    end

    dfe_ref_valid = valid;
    dfe_ref_i = 16'(sample_i);
    dfe_ref_q = 16'(sample_q);
    dfe_slot = slot_request;
    if (slot_request) begin
      slot_request = 0;
      strobe_index = dfe_index;
      strobe_ref_count = ref_count;
      strobe_fb_count = fb_count;
      strobe_total++;
      load_edge = dfe_edge + 3;
      load_word = shadow_word;
      load_optional = next_load_optional;
      next_load_optional = 0;
      load_expected = shadow_pending && !load_optional;
      if (shadow_pending) exp_loads++;
      shadow_pending = 0;
    end
    dfe_index++;
  end

  // Radio with linear interpolation between two sent samples, loop gain in Q16 and a 12-bit ADC
  always @(posedge clk_fb) begin
    int source;
    longint mixed_i;
    longint mixed_q;
    int value_i;
    int value_q;
    logic [31:0] packed_y;
    bit valid;
    #2;
    if (fb_index >= HISTORY) begin
      fail("feedback history full");
      $finish;
    end
    source = fb_index - radio_delay;
    value_i = 0;
    value_q = 0;
    if (source >= 1 && source < dfe_index) begin
      mixed_i = (64 - radio_frac) * tx_i[source] + radio_frac * tx_i[source - 1];
      mixed_q = (64 - radio_frac) * tx_q[source] + radio_frac * tx_q[source - 1];
      if (radio_turn) begin
        value_i = int'(sat((-mixed_q * radio_loop + (1 << 21)) >>> 22, 12));
        value_q = int'(sat((mixed_i * radio_loop + (1 << 21)) >>> 22, 12));
      end else begin
        value_i = int'(sat((mixed_i * radio_loop + (1 << 21)) >>> 22, 12));
        value_q = int'(sat((mixed_q * radio_loop + (1 << 21)) >>> 22, 12));
      end
    end else if (streams_on && source >= dfe_index) begin
      fail("radio delay reaches into the future");
    end

    valid = streams_on && !fb_hold && !(fb_gap_every > 0 && fb_index % fb_gap_every == fb_gap_every - 1);
    if (inject && valid && fb_count >= inject_fb_g0 && fb_count < inject_fb_g0 + 1024) begin
      packed_y = case_y[inject_case * 1024 + fb_count - inject_fb_g0];
      value_i = sign_extend(packed_y & 32'hFFF, 12);
      value_q = sign_extend((packed_y >> 12) & 32'hFFF, 12);
    end

    fb_value_i[fb_index] = value_i;
    fb_value_q[fb_index] = value_q;
    fb_source[fb_index] = source;
    if (valid) begin
      fb_all[fb_count] = fb_index;
      fb_count++;
    end
    fb_valid = valid;
    fb_i = 12'(value_i);
    fb_q = 12'(value_q);
    fb_index++;
  end

  // Register port, driven by one process that callers queue behind
  bit host_pending = 0;
  logic host_next_we;
  logic [7:0] host_next_addr;
  logic [31:0] host_next_wdata;
  logic [31:0] host_last_rdata;

  initial begin
    int waited;
    forever begin
      wait (host_pending);
      @(posedge clk_host);
      #2;
      host_we = host_next_we;
      host_addr = host_next_addr;
      host_wdata = host_next_wdata;
      host_req = 1;
      waited = 0;
      do begin
        @(posedge clk_host);
        #2;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no host_ack for the access to 0x%0h", host_next_addr));
          $finish;
        end
      end while (host_ack !== 1'b1);
      host_last_rdata = host_rdata;
      host_req = 0;
      waited = 0;
      do begin
        @(posedge clk_host);
        #2;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("host_ack stuck high after the access to 0x%0h", host_next_addr));
          $finish;
        end
      end while (host_ack !== 1'b0);
      host_pending = 0;
    end
  end

  task automatic host_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    wait (!host_pending);
    host_next_we = we;
    host_next_addr = addr;
    host_next_wdata = wdata;
    host_pending = 1;
    wait (!host_pending);
    rdata = host_last_rdata;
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

  task automatic reset_register_image();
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
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
    case (addr)
      A_CONTROL: reg_control = int'(data & 3);
      A_CAPTURE_OFFSET: reg_offset = clamp_offset(data, lanes);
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
  endtask

  // Reads drive junk on host_wdata, so that a read taken as a write shows
  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5 ^ {4{addr}}, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register 0x%0h reads 0x%0h, expected 0x%0h", what, addr, data, expected));
  endtask

  function automatic config_t image_config();
    config_t c;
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
    c.gain_old = RESET_WORD;
    c.step_old = 0;
    return c;
  endfunction

  // Expected counters and measurement state
  int exp_accepted = 0;
  int exp_ignored = 0;
  int exp_abandoned = 0;
  int exp_updates = 0;
  longint exp_update_max = 0;
  int exp_last_gain = RESET_WORD;
  logic [31:0] exp_last_delay = 0;
  logic [31:0] exp_last_peak = 0;
  logic [31:0] exp_last_energy = 0;
  logic [31:0] exp_last_ratio = 0;
  logic [31:0] exp_search_cycles = 0;
  int search_length = 0;
  int last_seq = -1;
  longint strobe_cycle = 0;
  config_t meas_config;
  int meas_offset = OFFSET_MIN;
  bit meas_open_loop = 0;
  longint figure_update_max = 0;
  longint figure_search = 0;
  result_t last_result;

  typedef struct {
    logic [31:0] status;
    logic [31:0] last_gain;
    logic [31:0] readback;
    logic [31:0] delay;
    logic [31:0] peak;
    logic [31:0] energy;
    logic [31:0] ratio;
    logic [31:0] update_cycles;
    logic [31:0] update_max;
    logic [31:0] search_cycles;
    logic [31:0] accepted;
    logic [31:0] ignored;
    logic [31:0] abandoned;
    logic [31:0] updates;
    logic [31:0] loads;
    logic [31:0] cause;
    logic [31:0] stamp;
    config_t config_used;
    int offset;
    bit open_loop;
    bit did_update;
    bit did_abandon;
  } readout_t;

  // Counters first: they are the only results that the next strobe changes
  task automatic read_results(inout readout_t d);
    reg_read(A_STATUS, d.status);
    reg_read(A_COUNT_ACCEPTED, d.accepted);
    reg_read(A_COUNT_IGNORED, d.ignored);
    reg_read(A_COUNT_ABANDONED, d.abandoned);
    reg_read(A_COUNT_UPDATES, d.updates);
    reg_read(A_COUNT_LOADS, d.loads);
    reg_read(A_LAST_GAIN, d.last_gain);
    settle_counters(d);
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

  task automatic check_counters(input readout_t d, input string when);
    expect_equal({when, ": COUNT_ACCEPTED"}, d.accepted, exp_accepted & 'hFFFF);
    expect_equal({when, ": COUNT_IGNORED"}, d.ignored, exp_ignored & 'hFFFF);
    expect_equal({when, ": COUNT_ABANDONED"}, d.abandoned, exp_abandoned & 'hFFFF);
    expect_equal({when, ": COUNT_UPDATES"}, d.updates, exp_updates & 'hFFFF);
    expect_equal({when, ": COUNT_LOADS"}, d.loads, exp_loads & 'hFFFF);
  endtask

  // A finished measurement either wrote the shadow or was abandoned (with OPEN_LOOP, neither).
  // The shadow is marked pending here, before the next strobe can come, with the word the
  // block reports; the scoreboard checks that word later.
  task automatic settle_counters(inout readout_t d);
    d.did_update = (d.updates & 'hFFFF) == ((exp_updates + 1) & 'hFFFF);
    d.did_abandon = (d.abandoned & 'hFFFF) == ((exp_abandoned + 1) & 'hFFFF);
    if (d.did_update && d.did_abandon) fail("COUNT_UPDATES and COUNT_ABANDONED both moved");
    if (d.did_update && d.open_loop) fail("COUNT_UPDATES moved with OPEN_LOOP");
    if (d.did_update) begin
      exp_updates++;
      shadow_word = int'(d.last_gain & 'h3F_FFFF);
      shadow_pending = 1;
      if (!d.status[5]) fail("SHADOW_PENDING clear after a shadow write");
    end
    if (d.did_abandon) exp_abandoned++;
    check_counters(d, "after the measurement");
  endtask

  task automatic read_counters(output readout_t d);
    reg_read(A_COUNT_ACCEPTED, d.accepted);
    reg_read(A_COUNT_IGNORED, d.ignored);
    reg_read(A_COUNT_ABANDONED, d.abandoned);
    reg_read(A_COUNT_UPDATES, d.updates);
    reg_read(A_COUNT_LOADS, d.loads);
  endtask

  // Strobe for one clk_dfe cycle, which the block must accept or else count as ignored
  task automatic strobe(input bit accept);
    slot_request = 1;
    wait (slot_request == 0);
    @(posedge clk_dfe);
    if (accept) begin
      exp_accepted++;
      strobe_cycle = core_cycle;
      meas_config = image_config();
      meas_offset = reg_offset;
      meas_open_loop = reg_control[1];
    end else begin
      exp_ignored++;
    end
  endtask

  // A strobe that the block must neither accept nor count
  task automatic strobe_uncounted();
    slot_request = 1;
    wait (slot_request == 0);
    @(posedge clk_dfe);
  endtask

  // Waits for the measurement of the last accepted strobe and reads its results
  task automatic finish_measurement_body(output readout_t d, input longint deadline);
    logic [31:0] status;
    longint start = strobe_cycle;
    longint limit = start + meas_offset + t_max(lanes) + 600;
    d.config_used = meas_config;
    d.offset = meas_offset;
    d.open_loop = meas_open_loop;
    if (deadline != 0 && deadline < limit) limit = deadline;
    wait_core_until(start + meas_offset + 2300);
    reg_read(A_STATUS, status);
    if (status[4]) begin
      wait_core_until(start + meas_offset + 1166 + search_cycles(lanes));
      forever begin
        reg_read(A_STATUS, status);
        if (!status[4]) break;
        if (core_cycle > limit) begin
          fail($sformatf("measurement still busy (STATE %0d) %0d cycles after its strobe",
                         status[3:0], core_cycle - start));
          $finish;
        end
        wait_core(4);
      end
    end
    read_results(d);
  endtask

  // Maps a 16-bit stamp to a global sample index in the current epoch
  function automatic int unwrap_stamp(int stamp, int base, int count);
    int index = base + stamp;
    while (index + 65536 < count) index += 65536;
    return index;
  endfunction

  // Scoreboard. A scenario may force a cause from 0 to 3, and a window read-back may give
  // the position of y[0] in place of FB_STAMP.
  task automatic score_body(input readout_t d, input int capture_cause, input int fb_g0, input string label);
    result_t r;
    config_t c = d.config_used;
    int ref_g0;
    int fb_start;
    int seq;
    int capture_index;
    logic [31:0] expected_cause;

    seq = int'(d.status[31:24]);
    if (d.status[4]) fail({label, ": STATUS still busy"});
    // A stale ring stops the measurement before its capture, which may leave SEQ alone
    if (last_seq >= 0 && seq != ((last_seq + 1) & 'hFF) && !(capture_cause == CAUSE_STALE && seq == last_seq))
      fail($sformatf("%s: SEQ %0d after %0d", label, seq, last_seq));
    last_seq = seq;

    // Causes that the scenario forces
    if (capture_cause != CAUSE_NONE) begin
      if (!d.did_abandon) fail($sformatf("%s: expected an abandon with cause %0d", label, capture_cause));
      expect_equal({label, ": ABANDON_CAUSE"}, d.cause, 1 << capture_cause);
      expect_equal({label, ": LAST_GAIN after an abandon"}, d.last_gain, exp_last_gain);
      if (capture_cause != CAUSE_DFE_RESET) begin
        expect_equal({label, ": LAST_DELAY after an abandon before the search"}, d.delay, exp_last_delay);
        expect_equal({label, ": LAST_PEAK after an abandon before the search"}, d.peak, exp_last_peak);
        expect_equal({label, ": LAST_ENERGY after an abandon before the search"}, d.energy, exp_last_energy);
        expect_equal({label, ": LAST_RATIO after an abandon before the search"}, d.ratio, exp_last_ratio);
        expect_equal({label, ": SEARCH_CYCLES after an abandon before the search"}, d.search_cycles, exp_search_cycles);
      end else if (search_length > 0 && d.search_cycles != exp_search_cycles && d.search_cycles != search_length) begin
        // A DFE reset may come before or after the peak is known, but never leaves a search half counted
        fail($sformatf("%s: SEARCH_CYCLES %0d after a DFE reset, expected %0d (kept) or %0d (search done)",
                       label, d.search_cycles, exp_search_cycles, search_length));
      end
      keep_last_results(d);
      $display("  %s: abandoned with cause %0d as expected", label, capture_cause);
      return;
    end

    // Windows
    ref_g0 = unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count);
    fb_start = fb_g0 >= 0 ? fb_g0 : unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count);
    if (ref_g0 - 1024 < ref_base || ref_g0 + 1023 >= ref_count) begin
      fail($sformatf("%s: REF_STAMP %0d puts the ring outside the reference stream (%0d samples since the reset)",
                     label, d.stamp[15:0], ref_count - ref_base));
      return;
    end
    if (fb_start < 0 || fb_start + 1023 >= fb_count) begin
      fail($sformatf("%s: FB_STAMP %0d outside the feedback stream", label, d.stamp[31:16]));
      return;
    end
    for (int k = -1024; k < 1024; k++) begin
      x_i[k + 1024] = ref_value_i[ref_all[ref_g0 + k]];
      x_q[k + 1024] = ref_value_q[ref_all[ref_g0 + k]];
    end
    for (int n = 0; n < 1024; n++) begin
      y_i[n] = fb_value_i[fb_all[fb_start + n]];
      y_q[n] = fb_value_q[fb_all[fb_start + n]];
    end

    // Gain in force at the capture start, and no window mixing two gains
    capture_index = ref_all[ref_g0];
    expect_equal({label, ": GAIN_READBACK"}, d.readback, word_at[capture_index]);
    if (!inject) begin
      for (int n = 0; n < 1024; n++) begin
        int source = fb_source[fb_all[fb_start + n]];
        if (source >= 1 && (word_at[source] != d.readback || word_at[source - 1] != d.readback)) begin
          fail($sformatf("%s: y[%0d] was sent with gain 0x%0h/0x%0h, not the read-back 0x%0h",
                         label, n, word_at[source - 1], word_at[source], d.readback));
          break;
        end
      end
    end

    c.gain_old = int'(d.readback[15:0]);
    c.step_old = int'(d.readback[21:16]);
    r = measure(c);
    last_result = r;
    expected_cause = r.cause == CAUSE_NONE ? 0 : 1 << r.cause;
    $display("  %s: stamps %0d/%0d, j_pk %0d, D %0d, P %0d, ENERGY %0d, RATIO %0d, gain 0x%0h step %0d, cause %0d",
             label, d.stamp[15:0], d.stamp[31:16], r.j_pk, r.d, r.p, r.energy, r.ratio, r.gain, r.step, r.cause);

    if (r.cause != CAUSE_NONE) begin
      if (!d.did_abandon) fail($sformatf("%s: expected an abandon with cause %0d, COUNT_ABANDONED did not move", label, r.cause));
      expect_equal({label, ": ABANDON_CAUSE"}, d.cause, expected_cause);
      expect_equal({label, ": LAST_GAIN after an abandon"}, d.last_gain, exp_last_gain);
      // The figures reached are written, the others keep their values
      expect_equal({label, ": LAST_RATIO after an abandon"}, d.ratio, exp_last_ratio);
      expect_equal({label, ": LAST_PEAK after an abandon"}, d.peak, r.p);
      if (r.cause <= CAUSE_EDGE) begin
        expect_equal({label, ": LAST_DELAY after an abandon in the search"}, d.delay, exp_last_delay);
        expect_equal({label, ": LAST_ENERGY after an abandon in the search"}, d.energy, exp_last_energy);
      end else begin
        expect_equal({label, ": LAST_DELAY after an abandon"}, d.delay, r.d & 'h3FFFF);
        expect_equal({label, ": LAST_ENERGY after an abandon"}, d.energy, r.energy);
      end
    end else begin
      if (d.did_abandon) fail($sformatf("%s: abandoned with ABANDON_CAUSE 0x%0h, expected a result", label, d.cause));
      if (!d.did_update && !d.open_loop) fail($sformatf("%s: no shadow write", label));
      expect_equal({label, ": LAST_DELAY"}, d.delay, r.d & 'h3FFFF);
      expect_equal({label, ": LAST_PEAK"}, d.peak, r.p);
      expect_equal({label, ": LAST_ENERGY"}, d.energy, r.energy);
      expect_equal({label, ": LAST_RATIO"}, d.ratio, r.ratio);
      expect_equal({label, ": LAST_GAIN"}, d.last_gain, (r.step << 16) | r.gain);
      exp_last_gain = (r.step << 16) | r.gain;
      if (d.open_loop) begin
        if (d.status[5]) fail({label, ": SHADOW_PENDING set with OPEN_LOOP"});
      end else begin
        if (d.update_cycles < d.offset + 1366 + search_cycles(lanes) || d.update_cycles > d.offset + t_max(lanes) + 16)
          fail($sformatf("%s: UPDATE_CYCLES %0d outside %0d..%0d", label, d.update_cycles,
                         d.offset + 1366 + search_cycles(lanes), d.offset + t_max(lanes) + 16));
        if (d.update_cycles > exp_update_max) exp_update_max = d.update_cycles;
        if (d.update_cycles > SLOT_CYCLES) fail($sformatf("%s: UPDATE_CYCLES %0d beyond one slot", label, d.update_cycles));
      end
      // With OPEN_LOOP there is no shadow write to count to, so the cycle registers are not judged
      if (d.open_loop) exp_update_max = d.update_max;
      expect_equal({label, ": UPDATE_CYCLES_MAX"}, d.update_max, exp_update_max);
      if (d.update_max > figure_update_max) figure_update_max = d.update_max;
    end
    keep_last_results(d);
    if (r.cause == CAUSE_NONE || r.cause >= CAUSE_PEAK) begin
      if (d.search_cycles < search_cycles(lanes) || d.search_cycles > search_cycles(lanes) + 64)
        fail($sformatf("%s: SEARCH_CYCLES %0d, expected %0d", label, d.search_cycles, search_cycles(lanes)));
      else if (search_length == 0)
        search_length = int'(d.search_cycles);
      // Every search runs the same passes, so it always takes the same number of cycles
      else if (d.search_cycles != search_length)
        fail($sformatf("%s: SEARCH_CYCLES %0d, earlier searches took %0d", label, d.search_cycles, search_length));
      if (d.search_cycles > figure_search) figure_search = d.search_cycles;
    end
  endtask

  function automatic void keep_last_results(input readout_t d);
    exp_last_delay = d.delay;
    exp_last_peak = d.peak;
    exp_last_energy = d.energy;
    exp_last_ratio = d.ratio;
    exp_search_cycles = d.search_cycles;
  endfunction

  // One accepted measurement, scored
  task automatic measure_once(input string label, input int capture_cause = CAUSE_NONE, output readout_t d);
    strobe(1);
    finish_measurement(d);
    score(d, capture_cause, -1, label);
  endtask

  // Model cases through the testbench arithmetic
  task automatic load_cases();
    for (int k = 0; k < MAX_CASES * 14; k++) case_cfg[k] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/meas_x.hex", case_x);
    $readmemh("tests/cases/meas_y.hex", case_y);
    $readmemh("tests/cases/meas_cfg.hex", case_cfg);
    $readmemh("tests/cases/meas_exp.hex", case_exp);
    $readmemh("tests/cases/meas_m.hex", case_m);
    case_count = 0;
    while (case_count < MAX_CASES && case_cfg[case_count * 14] == case_count) case_count++;
    if (case_count == 0) fail("no model cases in tests/cases");
  endtask

  function automatic config_t case_config(int index);
    config_t c;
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

  function automatic void fill_case_windows(int index);
    for (int k = 0; k < 2048; k++) begin
      x_i[k] = sign_extend(case_x[index * 2048 + k] & 32'hFFFF, 16);
      x_q[k] = sign_extend(case_x[index * 2048 + k] >> 16, 16);
    end
    for (int n = 0; n < 1024; n++) begin
      y_i[n] = sign_extend(case_y[index * 1024 + n] & 32'hFFF, 12);
      y_q[n] = sign_extend((case_y[index * 1024 + n] >> 12) & 32'hFFF, 12);
    end
  endfunction

  function automatic logic [31:0] low_word(longint value);
    return value[31:0];
  endfunction

  task automatic check_model_cases();
    result_t r;
    logic [31:0] actual[19];
    logic [31:0] mask;
    string names[19] = '{"cause", "j_pk", "P", "L", "R", "f", "D", "NUM_re", "NUM_re hi", "NUM_im", "NUM_im hi",
                         "DEN", "DEN hi", "ENERGY", "MAG", "RATIO", "gain", "step", "LAST_GAIN"};
    int mismatches = 0;
    load_cases();
    for (int index = 0; index < case_count; index++) begin
      fill_case_windows(index);
      r = measure(case_config(index));
      actual[0] = r.cause == CAUSE_NONE ? 0 : 1 << r.cause;
      actual[1] = r.j_pk;
      actual[2] = low_word(r.p);
      actual[3] = low_word(r.l);
      actual[4] = low_word(r.r);
      actual[5] = low_word(r.f);
      actual[6] = low_word(r.d);
      actual[7] = low_word(r.num_re);
      actual[8] = low_word(r.num_re >>> 32);
      actual[9] = low_word(r.num_im);
      actual[10] = low_word(r.num_im >>> 32);
      actual[11] = low_word(r.den);
      actual[12] = low_word(r.den >>> 32);
      actual[13] = low_word(r.energy);
      actual[14] = low_word(r.mag);
      actual[15] = low_word(r.ratio);
      actual[16] = r.gain;
      actual[17] = r.step;
      actual[18] = (r.step << 16) | r.gain;
      mask = case_exp[index * 20 + 19];
      for (int k = 0; k < 19; k++) begin
        if (mask[k] && actual[k] !== case_exp[index * 20 + k]) begin
          fail($sformatf("model case %0d: %s is 0x%0h in the testbench, 0x%0h in the model",
                         index, names[k], actual[k], case_exp[index * 20 + k]));
          mismatches++;
        end
      end
      for (int j = 0; j < LAGS; j++) begin
        if (low_word(lag_magnitude[j]) !== case_m[index * 256 + j]) begin
          fail($sformatf("model case %0d: M(%0d) is 0x%0h in the testbench, 0x%0h in the model",
                         index, j, lag_magnitude[j], case_m[index * 256 + j]));
          mismatches++;
          break;
        end
      end
    end
    $display("  %0d model cases checked, %0d mismatches", case_count, mismatches);
  endtask

  // Head and tail of the host window, located in the feedback stream
  task automatic read_window_body(input int head, input int tail, output int g0, output logic [31:0] host_status);
    logic [31:0] words[1024];
    logic [31:0] status_after;
    logic [31:0] data;
    int found = -1;
    reg_read(A_STATUS, host_status);
    reg_write(A_WINDOW_ADDR, 0);
    for (int n = 0; n < head; n++) reg_read(A_WINDOW_DATA, words[n]);
    reg_write(A_WINDOW_ADDR, 1024 - tail);
    for (int n = 1024 - tail; n < 1024; n++) reg_read(A_WINDOW_DATA, words[n]);
    reg_read(A_WINDOW_ADDR, data);
    expect_equal("WINDOW_ADDR after wrapping", data, 0);
    reg_read(A_STATUS, status_after);
    if (status_after[23:8] != host_status[23:8]) fail("host window switched during the read-back");

    // Every feedback sample with this first word is a candidate
    for (int g = fb_count - 1024; g >= 0 && found < 0; g--) begin
      bit match = 1;
      for (int n = 0; n < head && match; n++)
        if (words[n][23:0] != {12'(fb_value_q[fb_all[g + n]]), 12'(fb_value_i[fb_all[g + n]])}) match = 0;
      for (int n = 1024 - tail; n < 1024 && match; n++)
        if (words[n][23:0] != {12'(fb_value_q[fb_all[g + n]]), 12'(fb_value_i[fb_all[g + n]])}) match = 0;
      if (match) found = g;
    end
    if (found < 0) fail("host window is not a contiguous run of the feedback stream");
    for (int n = 0; n < 1024; n++)
      if ((n < head || n >= 1024 - tail) && words[n][31:24] != 0) begin
        fail("WINDOW_DATA bits 31:24 not zero");
        break;
      end
    g0 = found;
  endtask


  // Heavy steps run in one process each and are called through small wrappers, which keeps
  // the simulator from inlining their bodies at every call site.
  bit finish_go = 0;
  readout_t finish_result;
  longint finish_deadline;

  initial forever begin
    wait (finish_go);
    finish_measurement_body(finish_result, finish_deadline);
    finish_go = 0;
  end

  task automatic finish_measurement(output readout_t d, input longint deadline = 0);
    wait (!finish_go);
    finish_deadline = deadline;
    finish_go = 1;
    wait (!finish_go);
    d = finish_result;
  endtask

  bit score_go = 0;
  readout_t score_readout;
  int score_cause;
  int score_fb_g0;
  string score_label;

  initial forever begin
    wait (score_go);
    score_body(score_readout, score_cause, score_fb_g0, score_label);
    score_go = 0;
  end

  task automatic score(input readout_t d, input int capture_cause = CAUSE_NONE, input int fb_g0 = -1,
                       input string label = "measurement");
    wait (!score_go);
    score_readout = d;
    score_cause = capture_cause;
    score_fb_g0 = fb_g0;
    score_label = label;
    score_go = 1;
    wait (!score_go);
  endtask

  bit window_go = 0;
  int window_head;
  int window_tail;
  int window_g0;
  logic [31:0] window_status;

  initial forever begin
    wait (window_go);
    read_window_body(window_head, window_tail, window_g0, window_status);
    window_go = 0;
  end

  task automatic read_window(input int head, input int tail, output int g0, output logic [31:0] host_status);
    wait (!window_go);
    window_head = head;
    window_tail = tail;
    window_go = 1;
    wait (!window_go);
    g0 = window_g0;
    host_status = window_status;
  endtask

  // Power-up and configuration
  task automatic power_up();
    logic [31:0] version;
    rst_core_n = 0;
    rst_dfe_n = 0;
    rst_fb_n = 0;
    rst_host_n = 0;
    wait_host(10);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    @(posedge clk_dfe);
    #1 rst_dfe_n = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 1;
    @(posedge clk_host);
    #2 rst_host_n = 1;
    wait_core(20);
    host_check_armed = 1;
    gain_word = pin_word();
    expect_equal("dfe_gain/dfe_rf_step after reset", gain_word, RESET_WORD);
    gain_armed = 1;
    reg_read(A_VERSION, version);
    lanes = int'(version[7:0]);
    if (version[15:8] != 1) fail($sformatf("VERSION revision %0d", version[15:8]));
    if (lanes < 12 || lanes > 20) begin
      fail($sformatf("VERSION reports %0d lanes", lanes));
      lanes = 16;
    end
    $display("  VERSION reports %0d lanes", lanes);
    reset_register_image();
    @(posedge clk_dfe);
    streams_on = 1;
    ref_base = ref_count;
    fb_base = fb_count;
  endtask

  task automatic configure(input int offset = OFFSET_MIN, input int lag_base = 40, input int quant = 'h0905,
                           input int step_limit = 'h200);
    reg_write(A_CAPTURE_OFFSET, offset);
    reg_write(A_LAG_BASE, lag_base);
    reg_write(A_QUANT_SHIFT, quant);
    reg_write(A_GAIN_STEP_LIMIT, step_limit);
    reg_write(A_CONTROL, 1);
  endtask

  // Run helpers
  task automatic strobe_at(input int at_edge, input bit accept);
    wait (dfe_edge >= at_edge - 1);
    strobe(accept);
  endtask

  // Accepted strobe on a fixed phase of the 4:3 frame, so that every step of its measurement
  // falls on the same clk_core cycle from one run to the next
  task automatic strobe_in_frame();
    strobe_at(dfe_edge + 6 - dfe_edge % 3, 1);
  endtask

  task automatic wait_fb(input int cycles);
    repeat (cycles) @(posedge clk_fb);
  endtask

  task automatic expect_idle_without_strobe(input string label);
    readout_t d;
    logic [31:0] status;
    wait_core(1500);
    reg_read(A_STATUS, status);
    if (status[4]) fail({label, ": a measurement started without a strobe"});
    read_counters(d);
    check_counters(d, label);
  endtask

  // Bench state that a clk_core reset returns to its reset values
  task automatic forget_core_state();
    reset_register_image();
    exp_accepted = 0;
    exp_ignored = 0;
    exp_abandoned = 0;
    exp_updates = 0;
    exp_loads = 0;
    exp_update_max = 0;
    exp_last_gain = RESET_WORD;
    exp_last_delay = 0;
    exp_last_peak = 0;
    exp_last_energy = 0;
    exp_last_ratio = 0;
    exp_search_cycles = 0;
    shadow_pending = 0;
    last_seq = -1;
  endtask

  task automatic resume_reference(input int edges);
    wait_dfe(edges);
    ref_base = ref_count;
    ref_hold = 0;
  endtask

  task automatic resume_feedback(input int cycles);
    wait_fb(cycles);
    fb_base = fb_count;
    fb_hold = 0;
  endtask

  task automatic check_reset_values(input string label);
    reg_expect(A_CONTROL, 0, label);
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, label);
    reg_expect(A_QUANT_SHIFT, 'h600, label);
    reg_expect(A_LAST_GAIN, RESET_WORD, label);
    reg_expect(A_GAIN_READBACK, RESET_WORD, label);
    reg_expect(A_UPDATE_CYCLES_MAX, 0, label);
    reg_expect(A_COUNT_ACCEPTED, 0, label);
    reg_expect(A_COUNT_LOADS, 0, label);
    reg_expect(A_COUNT_UPDATES, 0, label);
    reg_expect(A_ABANDON_CAUSE, 0, label);
  endtask

  // Sustained closed loop at the largest offset: a 1 dB droop is corrected over the slots
  task automatic run_workload();
    readout_t d;
    int first;
    int gains[$];
    longint ideal;
    radio_loop = 3651;
    configure(.offset('hFFFF), .step_limit('h100));
    reg_expect(A_CAPTURE_OFFSET, offset_max(lanes), "CAPTURE_OFFSET after writing 0xFFFF");
    first = dfe_edge + 20;
    strobe_at(first, 1);
    for (int k = 1; k <= 4; k++) begin
      fork
        finish_measurement(d, strobe_cycle + SLOT_CYCLES - 64);
        strobe_at(first + k * 30720, 1);
      join
      score(d, CAUSE_NONE, -1, $sformatf("slot %0d", k));
      gains.push_back(last_result.gain);
      if (d.status[5] == 0 || !d.did_update) fail($sformatf("slot %0d: no update in the slot", k));
    end
    wait_dfe(6);

    // Convergence without oscillation
    ideal = (longint'(reg_target) * 4096 * 65536 / radio_loop) / 4096;
    $display("  gain words %p, ideal about %0d, last RATIO %0d", gains, ideal, last_result.ratio);
    // The estimate scatters by a few tenths of a percent from slot to slot, and the radio's
    // linear interpolation against the cubic one of the block biases the settled gain a little.
    for (int k = 1; k < gains.size(); k++)
      if (gains[k] + gains[k - 1] / 100 < gains[k - 1])
        fail($sformatf("gain word fell from %0d to %0d while converging", gains[k - 1], gains[k]));
    if (gains[gains.size() - 1] - gains[gains.size() - 2] > gains[gains.size() - 1] / 100 ||
        gains[gains.size() - 2] - gains[gains.size() - 1] > gains[gains.size() - 1] / 100)
      fail("gain word has not settled after four slots");
    if (last_result.ratio < 4014 || last_result.ratio > 4178) fail($sformatf("loop not converged, RATIO %0d", last_result.ratio));
    if (gains[gains.size() - 1] < ideal * 94 / 100 || gains[gains.size() - 1] > ideal * 106 / 100)
      fail($sformatf("settled gain %0d is not within 6%% of %0d", gains[gains.size() - 1], ideal));
    $display("FIGURE update_cycles %0d", figure_update_max);
    $display("FIGURE search_cycles %0d", figure_search);
  endtask

  // Core reset around the strobe that would load a pending result, with a read waiting on it.
  // A positive phase asserts the reset that many DFE edges after the strobe edge, where either
  // word may show; a negative one asserts it before the strobe, and the result must be dropped.
  task automatic core_reset_at_load(input int phase, input string label);
    logic [31:0] data;
    $display("  %s: core reset %0d DFE edges from the strobe, %0d strobes so far", label, phase, strobe_total + 1);
    ref_hold = 1;
    fb_hold = 1;
    wait_dfe(2);
    if (phase < 0) begin
      @(posedge clk_dfe);
      #1 rst_core_n = 0;
      wait_dfe(-phase);
      shadow_pending = 0;
      strobe_uncounted();
    end else begin
      next_load_optional = 1;
      strobe_uncounted();
      wait_dfe(phase);
      #1 rst_core_n = 0;
    end
    fork
      begin
        wait_core(3);
        reg_read(A_CAPTURE_OFFSET, data);
      end
      begin
        wait_core(16);
        @(posedge clk_core);
        #1 rst_core_n = 1;
      end
    join
    expect_equal({label, ": CAPTURE_OFFSET read that waited for the core reset"}, data, OFFSET_MIN);
    forget_core_state();
    resume_reference(6);
    resume_feedback(40);
    $display("  %s: dfe_gain/dfe_rf_step now 0x%0h (pending word was 0x%0h)", label, gain_word, load_word);
  endtask

  // Short core reset pulses with the feedback running, then a window read-back
  task automatic core_pulse(input bit one_cycle, input string label, output bit acted, output int release_count);
    logic [31:0] control;
    logic [31:0] offset;
    reg_write(A_CAPTURE_OFFSET, 1500);
    ref_hold = 1;
    wait_dfe(2);
    @(posedge clk_core);
    if (one_cycle) begin
      #1 rst_core_n = 0;
      @(posedge clk_core);
      #1 rst_core_n = 1;
    end else begin
      #2 rst_core_n = 0;
      #3 rst_core_n = 1;
    end
    release_count = fb_count;
    wait_core(8);
    reg_read(A_CONTROL, control);
    reg_read(A_CAPTURE_OFFSET, offset);
    acted = (control == 0);
    if (acted && offset != OFFSET_MIN) fail({label, ": core reset pulse cleared CONTROL but not CAPTURE_OFFSET"});
    if (!acted && offset != 1500) fail({label, ": core reset pulse cleared CAPTURE_OFFSET but not CONTROL"});
    $display("  %s: pulse %s", label, acted ? "reset the core" : "had no effect");
    if (acted) begin
      forget_core_state();
      fb_base = -1;
      resume_reference(6);
    end else begin
      ref_hold = 0;
    end
    configure();
  endtask

  // Measures, then locates that window in the feedback stream during the next measurement.
  // With base_known clear, FB_STAMP must agree with a restart at or after release_count.
  task automatic measure_with_readback(input string label, input bit base_known, input int release_count);
    readout_t first;
    readout_t second;
    logic [31:0] status;
    int g0;
    int base;
    int old_base = fb_base;
    strobe(1);
    finish_measurement(first);
    strobe(1);
    wait_core_until(strobe_cycle + meas_offset + 200);
    read_window(16, 16, g0, status);
    if (status[23:16] != first.status[31:24]) fail($sformatf("%s: HOST_SEQ %0d, expected %0d", label, status[23:16], first.status[31:24]));
    base = g0 - int'(first.stamp[31:16]);
    if (base_known && base != old_base)
      fail($sformatf("%s: window starts %0d samples away from FB_STAMP", label, base - old_base));
    if (!base_known && base != old_base && (base < release_count - 1 || base > release_count + 48))
      fail($sformatf("%s: feedback stamps restart at sample %0d, the reset ended at %0d", label, base, release_count));
    fb_base = base;
    score(first, CAUSE_NONE, g0, label);
    finish_measurement(second);
    score(second, CAUSE_NONE, -1, {label, ", next"});
  endtask

  task automatic run_reset_core();
    readout_t d;
    bit acted;
    int release_count;
    radio_loop = 3254;
    configure();
    measure_once("first", CAUSE_NONE, d);

    // Reset at the load edge, with a read waiting for the reset to end
    reg_write(A_CAPTURE_OFFSET, 3000);
    core_reset_at_load(1, "load edge");

    // Write in the first cycle after the release, strobes during and after the reset
    ref_hold = 1;
    fb_hold = 1;
    @(posedge clk_core);
    #1 rst_core_n = 0;
    wait_core(2);
    strobe_uncounted();
    wait_core(12);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    reg_write(A_LAG_BASE, 100);
    forget_core_state();
    reg_lag_base = 100;
    reg_expect(A_LAG_BASE, 100, "LAG_BASE written in the first cycle after the core reset");
    check_reset_values("after the core reset");
    resume_reference(6);
    resume_feedback(40);
    strobe(0);
    expect_idle_without_strobe("core reset, ENABLE clear");
    configure();
    expect_idle_without_strobe("core reset, enabled again");

    // One-cycle pulse, then a measurement whose window is read back
    core_pulse(1, "one-cycle core pulse", acted, release_count);
    measure_with_readback("after the one-cycle pulse", !acted, release_count);

    // Reset just before the strobe, this time after an odd number of strobes
    core_reset_at_load(-3, "before the strobe");
    configure();
    expect_idle_without_strobe("second core reset");

    // Reset during the search loses the measurement uncounted
    strobe(1);
    wait_core_until(strobe_cycle + meas_offset + 4000);
    ref_hold = 1;
    fb_hold = 1;
    @(posedge clk_core);
    #1 rst_core_n = 0;
    wait_core(16);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    forget_core_state();
    resume_reference(6);
    resume_feedback(40);
    check_reset_values("after a core reset during the search");
    configure();

    // Sub-cycle pulse
    core_pulse(0, "sub-cycle core pulse", acted, release_count);
    measure_with_readback("after the sub-cycle pulse", !acted, release_count);

    // One-cycle pulse just ahead of the load of the pending result
    core_pulse_before_load("one-cycle core pulse at the load");
  endtask

  // The pulse is placed so that the outputs load just before the second clk_core edge after the
  // pin rises. The DFE side has not seen the reset yet and loads, but the core samples the load
  // inside its reset, so COUNT_LOADS must stay 0.
  task automatic core_pulse_before_load(input string label);
    logic [31:0] data;
    realtime period = 3 * tick_ns;
    realtime core_edge;
    realtime load_at;
    realtime low_at;
    if (!shadow_pending) fail({label, ": no pending result to load"});
    reg_write(A_CONTROL, 0);
    @(posedge clk_core);
    core_edge = $realtime;

    // The strobe goes out on the next DFE edge and the outputs load two edges after it
    @(posedge clk_dfe);
    load_at = $realtime + 3 * 4 * tick_ns;
    slot_request = 1;
    low_at = core_edge + $ceil((load_at - core_edge) / period) * period - 3 * period + 1.0;
    #(low_at - $realtime) rst_core_n = 0;
    #(period) rst_core_n = 1;
    wait_core(8);

    reg_read(A_CONTROL, data);
    if (data != 0) fail({label, ": the pulse did not reset the core"});
    wait (dfe_edge > load_edge);
    if (gain_word != load_word) fail({label, ": no load at the strobe"});
    reg_expect(A_COUNT_LOADS, 0, {label, ", COUNT_LOADS"});
    forget_core_state();
  endtask

  // DFE reset, which cancels a pending result or abandons a measurement past its read-back.
  // The pin falls 1.5 ns after the edge, clear of the gain monitor's look at 1 ns, where
  // simulators differ on whether that edge already counts as a reset edge.
  task automatic dfe_reset(input int edges, input bit strobe_inside, output int release_edge);
    ref_hold = 1;
    @(posedge clk_dfe);
    #1.5 rst_dfe_n = 0;
    if (shadow_pending) begin
      shadow_pending = 0;
      exp_abandoned++;
    end
    wait_dfe(2);
    if (strobe_inside) strobe_uncounted();
    wait_dfe(edges);
    #0.5 rst_dfe_n = 1;
    release_edge = dfe_edge;
  endtask

  task automatic run_reset_dfe();
    readout_t d;
    logic [31:0] data;
    int release_edge;
    radio_loop = 5156;
    configure();
    measure_once("first", CAUSE_NONE, d);

    // Reset during the search: the update based on the old gain is abandoned
    strobe(1);
    wait_core_until(strobe_cycle + meas_offset + 3000);
    $display("  DFE reset during the search, %0d strobes so far", strobe_total);
    fork
      dfe_reset(8, 1, release_edge);
      begin
        wait_dfe(5);
        reg_read(A_STATUS, data);
        if (!data[6]) fail("DFE_IN_RESET clear during the DFE reset");
      end
    join
    resume_reference(5);
    reg_read(A_STATUS, data);
    if (data[6]) fail("DFE_IN_RESET still set after the DFE reset");
    finish_measurement(d);
    score(d, CAUSE_DFE_RESET, -1, "reset during the search");
    expect_idle_without_strobe("after the DFE reset during the search");

    // Reset while idle: a strobe in the first cycle after it is not counted, the next is accepted
    $display("  DFE reset while idle, %0d strobes so far", strobe_total);
    dfe_reset(8, 1, release_edge);
    slot_request = 1;
    reg_read(A_STATUS, data);
    resume_reference(4);
    wait_dfe(1);
    strobe(1);
    finish_measurement(d);
    expect_equal("GAIN_READBACK after a DFE reset", d.readback, RESET_WORD);
    score(d, CAUSE_NONE, -1, "first after the DFE reset");

    // Reset with a result pending cancels it; a gappy reference then leaves the ring stale
    $display("  DFE reset with a pending result, %0d strobes so far", strobe_total);
    dfe_reset(8, 0, release_edge);
    reg_read(A_ABANDON_CAUSE, data);
    if (!data[3]) fail($sformatf("ABANDON_CAUSE 0x%0h after a cancelled result, bit 3 expected", data));
    read_counters(d);
    check_counters(d, "after the cancelled result");
    expect_idle_without_strobe("after the DFE reset with a pending result");
    ref_gap_every = 2;
    resume_reference(5);
    strobe(1);
    finish_measurement(d);
    score(d, CAUSE_STALE, -1, "gappy reference after the DFE reset");
    ref_gap_every = 0;
    wait_dfe(1200);
    measure_once("loop from 0x1000", CAUSE_NONE, d);
    expect_equal("GAIN_READBACK after the cancelled result", d.readback, RESET_WORD);

    // Reset after the last correlator pass, before the peak is known
    strobe_in_frame();
    wait_core_until(strobe_cycle + meas_offset + 1366 + search_cycles(lanes) + SEARCH_TAIL);
    dfe_reset(8, 0, release_edge);
    resume_reference(5);
    finish_measurement(d);
    score(d, CAUSE_DFE_RESET, -1, "DFE reset at the end of the search");

    // Reset early in the least-squares pass, while the divider clock still runs after refine.
    // The next measurement, at another loop delay, must refine its own peak.
    strobe_in_frame();
    wait_core_until(strobe_cycle + meas_offset + 1366 + search_cycles(lanes) + EARLY_LEAST_SQUARES);
    dfe_reset(8, 0, release_edge);
    resume_reference(5);
    finish_measurement(d);
    score(d, CAUSE_DFE_RESET, -1, "DFE reset early in the least squares");
    radio_frac = 44;
    measure_once("new loop delay", CAUSE_NONE, d);
  endtask

  // Feedback reset pulse, which restarts the feedback stamps after a gap when clean is set
  task automatic fb_pulse(input real low_ns, input bit clean, output int release_count);
    logic [31:0] status;
    if (clean) fb_hold = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 0;
    #(low_ns) rst_fb_n = 1;
    release_count = fb_count;
    if (clean) begin
      fork
        reg_read(A_STATUS, status);
        resume_feedback(40);
      join
      reg_read(A_STATUS, status);
      if (status[7]) fail("FB_IN_RESET still set after the feedback reset");
    end
  endtask

  task automatic run_reset_fb();
    readout_t d;
    logic [31:0] data;
    int release_count;
    fb_gap_every = 37;
    configure();
    measure_once("first", CAUSE_NONE, d);

    // Reset during the capture
    strobe(1);
    wait_core_until(strobe_cycle + meas_offset + 400);
    fork
      fb_pulse(8 * fb_period_ns, 1, release_count);
      begin
        wait_fb(3);
        reg_read(A_STATUS, data);
        if (!data[7]) fail("FB_IN_RESET clear during the feedback reset");
      end
    join
    finish_measurement(d);
    score(d, CAUSE_LOST_FB, -1, "reset during the capture");
    measure_once("after the feedback reset", CAUSE_NONE, d);

    // Short pulses with the feedback running
    fb_pulse(fb_period_ns, 0, release_count);
    measure_with_readback("after a one-cycle feedback pulse", 0, release_count);
    fb_pulse(3.0, 0, release_count);
    measure_with_readback("after a sub-cycle feedback pulse", 0, release_count);
  endtask

  // Host reset in mid-traffic, with RF steps and a gappy reference
  task automatic run_reset_host();
    readout_t d;
    logic [31:0] data;
    ref_gap_every = 41;
    radio_loop = 3254;
    configure(.offset(3000));
    reg_write(A_RF_THRESHOLDS, 'h1100_0800);
    measure_once("first", CAUSE_NONE, d);

    // A configuration write during a measurement applies from the next strobe
    strobe(1);
    reg_write(A_QUANT_SHIFT, 'h0A06);

    // Write that the core has seen, cut by the host reset
    wait_core(2000);
    @(posedge clk_host);
    #2;
    host_we = 1;
    host_addr = A_PEAK_THRESHOLD;
    host_wdata = 'h123;
    host_req = 1;
    wait_host(4);
    if (host_ack === 1'b1) $display("  note: host_ack came within four cycles");
    #3 rst_host_n = 0;
    wait_host(2);
    #2 host_req = 0;
    wait_host(4);
    #2 rst_host_n = 1;
    reg_expect(A_PEAK_THRESHOLD, 'h123, "write completed across the host reset");
    reg_peak = 'h123;

    // Host reset while host_ack is high
    @(posedge clk_host);
    #2;
    host_we = 0;
    host_addr = A_VERSION;
    host_req = 1;
    while (host_ack !== 1'b1) begin
      @(posedge clk_host);
      #2;
    end
    #3 rst_host_n = 0;
    #2 host_req = 0;
    wait_host(5);
    #2 rst_host_n = 1;
    reg_expect(A_VERSION, 'h0100 | lanes, "first read after a host reset with host_ack high");

    // Short host reset pulse while host_ack is high
    @(posedge clk_host);
    #2;
    host_addr = A_ID;
    host_req = 1;
    while (host_ack !== 1'b1) begin
      @(posedge clk_host);
      #2;
    end
    #3 rst_host_n = 0;
    #5 rst_host_n = 1;
    host_req = 0;
    wait_host(8);
    reg_expect(A_VERSION, 'h0100 | lanes, "first read after a short host reset pulse");

    // Read cut by the host reset
    @(posedge clk_host);
    #2;
    host_we = 0;
    host_addr = A_ID;
    host_req = 1;
    wait_host(1);
    #3 rst_host_n = 0;
    #2 host_req = 0;
    wait_host(5);
    #2 rst_host_n = 1;
    reg_expect(A_ID, 'h434C_5043, "first read after the host reset");

    finish_measurement(d);
    score(d, CAUSE_NONE, -1, "across the host reset");
    measure_once("new quantizer shifts", CAUSE_NONE, d);
    reg_write(A_RF_THRESHOLDS, 'h1100_1000);
    measure_once("RF step down", CAUSE_NONE, d);
  endtask

  // Zero reference, delay outside the lags, stalled feedback, energy floor
  task automatic run_abandon();
    readout_t d;
    int lag;
    configure();
    measure_once("first", CAUSE_NONE, d);
    lag = (int'(d.delay) + 32) / 64;

    ref_zero = 1;
    strobe(1);
    finish_measurement(d);
    ref_zero = 0;
    score(d, CAUSE_NONE, -1, "zero reference");
    if (last_result.cause != CAUSE_PEAK) fail("zero reference scenario did not give cause 4");

    reg_write(A_LAG_BASE, lag + 1);
    measure_once("delay below the lag range", CAUSE_NONE, d);
    if (last_result.cause != CAUSE_EDGE) fail("delay outside the lag range did not give cause 5");
    reg_write(A_LAG_BASE, 40);

    strobe(1);
    wait_core_until(strobe_cycle + meas_offset - 200);
    fb_hold = 1;
    wait_core_until(strobe_cycle + meas_offset + 2600);
    fb_hold = 0;
    finish_measurement(d);
    score(d, CAUSE_TIMEOUT, -1, "stalled fb_valid");

    reg_write(A_ENERGY_FLOOR, 'hFFFF_FFFF);
    measure_once("energy floor", CAUSE_NONE, d);
    if (last_result.cause != CAUSE_ENERGY) fail("energy floor scenario did not give cause 7");
    reg_write(A_ENERGY_FLOOR, 'h100);
    reg_write(A_GAIN_LIMITS, 'h1080_0400);
    measure_once("after the abandons, GAIN_MAX low", CAUSE_NONE, d);
  endtask

  // Strobes that must be ignored and counted, a stale ring, and CLEAR_COUNTERS
  task automatic run_strobes();
    readout_t d;
    int counts[16];
    int rises;
    logic [31:0] data;
    configure();
    reg_write(A_CONTROL, 0);
    strobe(0);
    reg_write(A_CONTROL, 1);

    strobe(1);
    wait_dfe(3);
    strobe(0);
    wait_core_until(strobe_cycle + meas_offset / 2);
    strobe(0);
    wait_core_until(strobe_cycle + meas_offset + 600);
    strobe(0);
    wait_core_until(strobe_cycle + meas_offset + 1366 + search_cycles(lanes) / 2);
    strobe(0);
    wait_core_until(strobe_cycle + meas_offset + 1366 + search_cycles(lanes) + 300);
    strobe(0);
    wait_core_until(strobe_cycle + meas_offset + 1366 + search_cycles(lanes) + 600);
    ref_gap_every = 2;
    finish_measurement(d);
    score(d, CAUSE_NONE, -1, "with strobes inside");

    strobe(1);
    finish_measurement(d);
    score(d, CAUSE_STALE, -1, "early strobe");
    ref_gap_every = 0;
    reg_write(A_CONTROL, 3);
    measure_once("open loop", CAUSE_NONE, d);

    // CLEAR_COUNTERS
    reg_write(A_COMMAND, 1);
    exp_accepted = 0;
    exp_ignored = 0;
    exp_abandoned = 0;
    exp_updates = 0;
    exp_loads = 0;
    exp_update_max = 0;
    read_counters(d);
    check_counters(d, "after CLEAR_COUNTERS");
    reg_expect(A_UPDATE_CYCLES_MAX, 0, "UPDATE_CYCLES_MAX after CLEAR_COUNTERS");
    reg_expect(A_ABANDON_CAUSE, 1, "ABANDON_CAUSE after CLEAR_COUNTERS");
    reg_expect(A_COMMAND, 0, "COMMAND");

    // A strobe swept across the clear: counted only when it comes after it
    reg_write(A_CONTROL, 0);
    for (int t = 0; t < 16; t++) begin
      reg_write(A_COMMAND, 1);
      reg_expect(A_COUNT_IGNORED, 0, "COUNT_IGNORED after CLEAR_COUNTERS");
      fork
        reg_write(A_COMMAND, 1);
        begin
          wait_dfe(t);
          slot_request = 1;
          wait (slot_request == 0);
        end
      join
      reg_read(A_COUNT_IGNORED, data);
      counts[t] = int'(data);
    end
    rises = 0;
    for (int t = 0; t < 16; t++) begin
      if (counts[t] > 1) fail($sformatf("COUNT_IGNORED %0d after one strobe", counts[t]));
      if (t > 0 && counts[t] < counts[t - 1]) fail("strobe before the clear was counted");
      if (t > 0 && counts[t] > counts[t - 1]) rises++;
    end
    $display("  COUNT_IGNORED across the clear: %p", counts);
    if (rises != 1 || counts[0] != 0) fail("strobe sweep did not cross the clear");
    exp_ignored = counts[15];

    energy_order();
    shift_window();
  endtask

  // The energy floor against a DFE reset. The floor is judged in the first cycle of the gain
  // step: a DFE reset that the core first sees in that cycle is cause 3, and one first seen in
  // the second gain cycle finds the measurement already ended with cause 7. An in-frame
  // measurement with the floor at 0 gives UPDATE_CYCLES, and the trials, in frame too, place
  // the reset that many cycles after the strobe less the two offsets, with the floor all ones.
  task automatic energy_order_trial(input longint update_cycles, input int lead, input int capture_cause,
                                    input string label);
    readout_t d;
    int release_edge;
    int capture_base;
    int reset_base;
    strobe_in_frame();
    wait_core_until(strobe_cycle + update_cycles - lead);
    capture_base = ref_base;
    dfe_reset(8, 0, release_edge);
    resume_reference(5);
    finish_measurement(d);
    // REF_STAMP counts in the epoch of the capture, which began at the reset before this one
    reset_base = ref_base;
    ref_base = capture_base;
    score(d, capture_cause, -1, label);
    ref_base = reset_base;
  endtask

  task automatic energy_order();
    readout_t d;
    reg_write(A_CONTROL, 1);
    reg_write(A_ENERGY_FLOOR, 0);
    strobe_in_frame();
    finish_measurement(d);
    score(d, CAUSE_NONE, -1, "energy order, floor 0");
    reg_write(A_ENERGY_FLOOR, 'hFFFF_FFFF);
    energy_order_trial(d.update_cycles, ENERGY_ORDER_FIRST, CAUSE_DFE_RESET,
                       "DFE reset first seen in the gain step's first cycle");
    energy_order_trial(d.update_cycles, ENERGY_ORDER_SECOND, CAUSE_NONE,
                       "DFE reset first seen in the gain step's second cycle");
    if (last_result.cause != CAUSE_ENERGY)
      fail($sformatf("the model gives cause %0d with the floor all ones, not 7", last_result.cause));
    reg_write(A_ENERGY_FLOOR, 'h100);
  endtask

  // A few cycles in shift mode with the block idle, where every clock gate must pass clk_core.
  // In a netlist with stitched chains the shift scrambles every flop, so the pin checks are
  // held off and all four domains are reset before they resume.
  task automatic shift_window();
    gain_armed = 0;
    host_check_armed = 0;
    @(posedge clk_core);
    #1;
    scan_mode = 1;
    scan_en = 1;
    wait_core(8);
    #1;
    scan_en = 0;
    scan_mode = 0;
    rst_core_n = 0;
    rst_dfe_n = 0;
    rst_fb_n = 0;
    rst_host_n = 0;
    wait_host(10);
    host_check_armed = 1;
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
    expect_equal("dfe_gain/dfe_rf_step after the shift window", gain_word, RESET_WORD);
    gain_armed = 1;
    forget_core_state();
    check_reset_values("after the shift window");
  endtask

  // Register map: reset values, masks, clamps, read-only and unmapped addresses
  task automatic run_registers();
    readout_t d;
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int g0;
    int first_fb;
    int rw_addr[11] = '{A_CONTROL, A_CAPTURE_OFFSET, A_LAG_BASE, A_QUANT_SHIFT, A_PEAK_THRESHOLD, A_ENERGY_FLOOR,
                        A_TARGET_GAIN, A_GAIN_STEP_LIMIT, A_GAIN_LIMITS, A_RF_THRESHOLDS, A_WINDOW_ADDR};
    int rw_reset[11] = '{0, OFFSET_MIN, 2, 'h600, 'h100, 'h100, 'h100, 'h200, 'hF000_0400, 'h2000_0800, 0};
    int rw_ones[11] = '{3, 0, 767, 'h0F0F, -1, -1, 'hFFFF, 'hFFFF, -1, -1, 'h3FF};
    int ro_addr[22] = '{A_ID, A_VERSION, A_STATUS, A_LAST_GAIN, A_GAIN_READBACK, A_LAST_DELAY, A_LAST_PEAK,
                        A_LAST_ENERGY, A_LAST_RATIO, A_UPDATE_CYCLES, A_UPDATE_CYCLES_MAX, A_SEARCH_CYCLES,
                        A_COUNT_ACCEPTED, A_COUNT_IGNORED, A_COUNT_ABANDONED, A_COUNT_UPDATES, A_COUNT_LOADS,
                        A_ABANDON_CAUSE, A_CAPTURE_STAMP, A_COMMAND, A_WINDOW_DATA, A_WINDOW_DATA};
    int ro_reset[22] = '{'h434C_5043, 'h0114, 0, RESET_WORD, RESET_WORD, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                         0, -2, -2};
    int distinct[11] = '{0, 'h1234, 'h155, 'h0307, 'h1357_9BDF, 'h2468_ACE0, 'h0ACE, 'h0135, 'hE123_0456,
                         'h1A2B_0C3D, 'h2AA};
    int unmapped[5] = '{'h0E, 'h0F, 'h22, 'h80, 'hFF};
    int offsets[7] = '{0, 1399, 1400, 'h1_0000 + 5000, offset_max(lanes), offset_max(lanes) + 1, 'hFFFF};
    int lag_bases[7] = '{0, 1, 2, 767, 768, 'h7FF, 'h805};
    rw_ones[1] = offset_max(lanes);

    for (int k = 0; k < 11; k++) reg_expect(rw_addr[k], rw_reset[k], "reset value");
    for (int k = 0; k < 22; k++) if (ro_reset[k] != -2) reg_expect(ro_addr[k], ro_reset[k], "reset value");
    for (int k = 0; k < 5; k++) reg_expect(unmapped[k], 0, "unmapped address");

    for (int k = 1; k < 11; k++) begin
      reg_write(rw_addr[k], 'hFFFF_FFFF);
      reg_expect(rw_addr[k], rw_ones[k], "all ones written");
    end
    for (int k = 0; k < 20; k++) reg_write(ro_addr[k], 'hFFFF_FFFF);
    for (int k = 0; k < 5; k++) reg_write(unmapped[k], 'hFFFF_FFFF);
    for (int k = 0; k < 20; k++) if (ro_reset[k] != -2) reg_expect(ro_addr[k], ro_reset[k], "read-only after a write");
    for (int k = 0; k < 5; k++) reg_expect(unmapped[k], 0, "unmapped address after a write");
    reg_expect(A_CONTROL, 0, "CONTROL after writes elsewhere");
    for (int k = 1; k < 11; k++) reg_write(rw_addr[k], distinct[k]);
    repeat (2) for (int k = 1; k < 11; k++) reg_expect(rw_addr[k], distinct[k], "distinct values read back");
    for (int k = 1; k < 11; k++) reg_write(rw_addr[k], rw_reset[k]);
    for (int k = 0; k < 11; k++) reg_expect(rw_addr[k], rw_reset[k], "reset values written back");

    // Clamps
    foreach (offsets[k]) begin
      reg_write(A_CAPTURE_OFFSET, offsets[k]);
      reg_expect(A_CAPTURE_OFFSET, clamp_offset(offsets[k], lanes), $sformatf("CAPTURE_OFFSET written 0x%0h", offsets[k]));
    end
    foreach (lag_bases[k]) begin
      reg_write(A_LAG_BASE, lag_bases[k]);
      reg_expect(A_LAG_BASE, clamp_lag_base(lag_bases[k]), $sformatf("LAG_BASE written 0x%0h", lag_bases[k]));
    end

    // WINDOW_ADDR increments on every WINDOW_DATA read and wraps
    reg_write(A_WINDOW_ADDR, 1022);
    repeat (3) reg_read(A_WINDOW_DATA, data);
    reg_expect(A_WINDOW_ADDR, 1, "WINDOW_ADDR after three reads from 1022");

    // A long loop delay and an offset written below its minimum: no window mixes two gains
    radio_delay = 1000;
    radio_loop = 5156;
    configure(.lag_base(767));
    measure_once("long delay", CAUSE_NONE, d);
    first_fb = unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count);
    reg_write(A_CAPTURE_OFFSET, 100);
    reg_expect(A_CAPTURE_OFFSET, OFFSET_MIN, "CAPTURE_OFFSET written 100");

    // Host window: the bank that the running measurement does not use
    strobe(1);
    reg_read(A_STATUS, status_before);
    if (status_before[3:0] != 1) fail($sformatf("STATE %0d during the offset wait", status_before[3:0]));
    wait_core_until(strobe_cycle + meas_offset + 100);
    read_window(16, 16, g0, status_after);
    if (status_after[8] == status_before[8]) fail("HOST_BANK did not switch at the capture start");
    expect_equal("HOST_SEQ during the next measurement", status_after[23:16], d.status[31:24]);
    if (g0 != first_fb) fail($sformatf("host window starts at feedback sample %0d, y[0] was %0d", g0, first_fb));
    finish_measurement(d);
    score(d, CAUSE_NONE, -1, "offset clamped up, new gain");
    expect_equal("HOST_BANK while idle", d.status[8], status_after[8]);

    // OPEN_LOOP measures and reports, but writes no shadow
    reg_write(A_CONTROL, 3);
    measure_once("open loop", CAUSE_NONE, d);
    if (d.did_update) fail("OPEN_LOOP wrote the shadow");
    reg_write(A_CONTROL, 1);
    strobe(1);
    wait_dfe(6);
  endtask

  // Model cases through the block, with the capture steered onto each case's windows
  function automatic int find_case(int kind);
    for (int index = 0; index < case_count; index++) begin
      logic [31:0] cause = case_exp[index * 20];
      int j_pk = int'(case_exp[index * 20 + 1]);
      int lag_base = int'(case_cfg[index * 14 + 1]);
      int gain_old = int'(case_cfg[index * 14 + 12]);
      int step_old = int'(case_cfg[index * 14 + 13]);
      if (gain_old != 'h1000 || step_old != 0) continue;
      case (kind)
        0: if (cause == 0 && j_pk > 0 && j_pk % lanes == 0) return index;
        1: if (cause == 0 && j_pk % lanes == lanes - 1) return index;
        2: if (cause == 0 && lag_base == LAG_BASE_MAX) return index;
        3: if (cause == (1 << CAUSE_MAGNITUDE)) return index;
        4: if (cause == 0 && case_exp[index * 20 + 15] == 32'hFFFF_FFFF) return index;
        default: ;
      endcase
    end
    return -1;
  endfunction

  // A DFE reset that reaches the core two cycles into the gain step, so that gain_update
  // starts its division after the abandon. The next measurement must still be exact: a
  // division cut short by the divider's clock gate would hand refine a stale result. The
  // point was placed in simulation at 20 lanes and moves with the step timing.
  task automatic run_divider();
    readout_t d;
    int release_edge;
    radio_loop = 5156;
    configure();
    measure_once("first", CAUSE_NONE, d);
    strobe(1);
    wait_core_until(strobe_cycle + GAIN_STEP_RESET);
    dfe_reset(8, 0, release_edge);
    resume_reference(5);
    finish_measurement(d);
    score(d, CAUSE_DFE_RESET, -1, "gain-step abandon");
    radio_frac = 50;
    radio_delay = 90;
    wait_dfe(1200);
    measure_once("after the abandon", CAUSE_NONE, d);

    // A radio turned by a quarter, first at the run's loop gain and then at a weak one, scored
    // like every other slot. Turned, the least-squares sum lies on its imaginary axis, and at
    // the weak loop gain each feedback term is small, so the low bits of the imaginary sum
    // reach LAST_RATIO. The weak slot's gain word is held by GAIN_STEP_LIMIT, below RF_HIGH.
    radio_turn = 1;
    measure_once("turned radio", CAUSE_NONE, d);
    radio_loop = 300;
    measure_once("turned radio, weak loop", CAUSE_NONE, d);
    // A strobe with ENABLE clear is ignored, and still loads the last result at the pins
    reg_write(A_CONTROL, 0);
    strobe(0);
    wait_dfe(6);
    if (gain_word != exp_last_gain)
      fail($sformatf("pins hold 0x%0h after the ignored strobe, expected 0x%0h", gain_word, exp_last_gain));
    read_counters(d);
    check_counters(d, "after the ignored strobe");
    radio_turn = 0;
  endtask

  task automatic run_cases();
    readout_t d;
    config_t c;
    int ref_delta;
    int fb_delta;
    int fb_phase;
    int plan;
    int index;
    string names[5] = '{"peak on the first lane of a pass", "peak on the last lane of a pass",
                        "largest lag base", "zero correlation magnitude", "ratio saturation"};
    configure();
    reg_write(A_CONTROL, 3);
    strobe(1);
    ref_delta = -strobe_ref_count;
    fb_delta = -strobe_fb_count;
    fb_phase = strobe_fb_count - strobe_index;
    plan = strobe_index;
    finish_measurement(d);
    score(d, CAUSE_NONE, -1, "calibration");
    ref_delta += unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count);
    fb_delta += unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count);

    for (int kind = 0; kind < 5; kind++) begin
      index = find_case(kind);
      if (index < 0) begin
        fail({"no model case for ", names[kind]});
        continue;
      end
      c = case_config(index);
      reg_write(A_LAG_BASE, c.lag_base);
      reg_write(A_QUANT_SHIFT, (c.ref_shift << 8) | c.fb_shift);
      reg_write(A_PEAK_THRESHOLD, c.peak_threshold);
      reg_write(A_ENERGY_FLOOR, c.energy_floor);
      reg_write(A_TARGET_GAIN, c.target_gain);
      reg_write(A_GAIN_STEP_LIMIT, c.step_limit);
      reg_write(A_GAIN_LIMITS, (c.gain_max << 16) | c.gain_min);
      reg_write(A_RF_THRESHOLDS, (c.rf_high << 16) | c.rf_low);

      // Same phase of the 4:3 frame as the calibration strobe
      plan += 3 * ((dfe_index - plan) / 3 + 40);
      inject_case = index;
      inject_ref_g0 = ref_count + (plan - dfe_index) + 1 + ref_delta;
      inject_fb_g0 = plan + fb_phase + fb_delta;
      inject = 1;
      wait (dfe_index >= plan);
      strobe(1);
      if (strobe_index != plan) fail("case strobe missed its cycle");
      finish_measurement(d);
      if (unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count) != inject_ref_g0 ||
          unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) != inject_fb_g0)
        fail($sformatf("case %0d: capture landed %0d/%0d samples off the case windows", index,
                       unwrap_stamp(int'(d.stamp[15:0]), ref_base, ref_count) - inject_ref_g0,
                       unwrap_stamp(int'(d.stamp[31:16]), fb_base, fb_count) - inject_fb_g0));
      score(d, CAUSE_NONE, -1, $sformatf("case %0d, %s", index, names[kind]));
      inject = 0;

      // Against the model's own figures
      if (case_exp[index * 20] == 0) begin
        expect_equal($sformatf("case %0d: LAST_DELAY against the model", index), d.delay, case_exp[index * 20 + 6] & 'h3FFFF);
        expect_equal($sformatf("case %0d: LAST_PEAK against the model", index), d.peak, case_exp[index * 20 + 2]);
        expect_equal($sformatf("case %0d: LAST_ENERGY against the model", index), d.energy, case_exp[index * 20 + 13]);
        expect_equal($sformatf("case %0d: LAST_RATIO against the model", index), d.ratio, case_exp[index * 20 + 15]);
        expect_equal($sformatf("case %0d: LAST_GAIN against the model", index), d.last_gain, case_exp[index * 20 + 18]);
      end else begin
        expect_equal($sformatf("case %0d: ABANDON_CAUSE against the model", index), d.cause, case_exp[index * 20]);
      end
    end
  endtask


  // Watchdog
  longint limit_ns = 2_000_000;

  initial begin
    wait (clocks_ready);
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run %s exceeded %0d ns", test_name, limit_ns));
    $finish;
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    tick_ns = period_ns / 3.0;
    if (test_name == "workload") limit_ns = 2_400_000;
    if (test_name == "reset_fb") fb_period_ns = 16.284;
    clocks_ready = 1;
    $display("run %s, clk_core %0.3f ns", test_name, period_ns);

    power_up();
    check_model_cases();
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_dfe": run_reset_dfe();
      "reset_fb": run_reset_fb();
      "reset_host": run_reset_host();
      "abandon": run_abandon();
      "strobes": run_strobes();
      "registers": run_registers();
      "cases": run_cases();
      "divider": run_divider();
      default: fail({"unknown test ", test_name});
    endcase
    wait_core(50);
    failures += host_errors;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", failures, test_name);
    $finish;
  end

endmodule
