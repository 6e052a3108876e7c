// Tests for the mutant survivors of the low-power release, on the pins of clpc only
module survivors_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] A_LAG_BASE = 8'h06;
  localparam logic [7:0] A_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] A_PEAK_THRESHOLD = 8'h08;
  localparam logic [7:0] A_ENERGY_FLOOR = 8'h09;
  localparam logic [7:0] A_LAST_GAIN = 8'h10;
  localparam logic [7:0] A_GAIN_READBACK = 8'h11;
  localparam logic [7:0] A_LAST_DELAY = 8'h12;
  localparam logic [7:0] A_LAST_PEAK = 8'h13;
  localparam logic [7:0] A_LAST_ENERGY = 8'h14;
  localparam logic [7:0] A_LAST_RATIO = 8'h15;
  localparam logic [7:0] A_UPDATE_CYCLES = 8'h16;
  localparam logic [7:0] A_COUNT_ACCEPTED = 8'h19;
  localparam logic [7:0] A_COUNT_IGNORED = 8'h1A;
  localparam logic [7:0] A_COUNT_ABANDONED = 8'h1B;
  localparam logic [7:0] A_COUNT_UPDATES = 8'h1C;
  localparam logic [7:0] A_ABANDON_CAUSE = 8'h1E;
  localparam logic [7:0] A_CAPTURE_STAMP = 8'h1F;
  localparam logic [7:0] A_WINDOW_ADDR = 8'h20;
  localparam logic [7:0] A_WINDOW_DATA = 8'h21;

  // Abandon causes
  localparam int CAUSE_NONE = -1;
  localparam int CAUSE_STALE = 0;
  localparam int CAUSE_TIMEOUT = 1;
  localparam int CAUSE_LOST_FB = 2;
  localparam int CAUSE_DFE_RESET = 3;
  localparam int CAUSE_PEAK = 4;
  localparam int CAUSE_EDGE = 5;
  localparam int CAUSE_ENERGY = 7;
  localparam int CAUSE_MAGNITUDE = 8;
  localparam int CAUSE_TIED_PEAK = -2;

  // Configuration after a core reset
  localparam int TARGET_GAIN = 'h0100;
  localparam int STEP_LIMIT = 'h0200;
  localparam int GAIN_MIN = 'h0400;
  localparam int GAIN_MAX = 'hF000;
  localparam int RF_LOW = 'h0800;
  localparam int RF_HIGH = 'h2000;

  // The PLL period, a third of clk_core in release 1.4's grade and a half in release 1.5's
  localparam real PLL_NS = 4.069;
  real tick_ns = PLL_NS;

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

  // Verdict
  string test_name = "measure";
  int checks = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    $finish;
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endtask

  // Grade. Every cycle figure below is derived from core_divide: a clk_dfe sample takes
  // 4 / core_divide clk_core cycles.
  real period_ns = 8.138;
  int core_divide = 2;
  real fb_period_ns = 16.276;
  real fb_drive_ns = 2.0;
  int offset_min;
  int slot_cycles;
  int capture_limit;
  int fill_cycles;
  bit clocks_ready = 0;

  function automatic int samples_to_cycles(input int samples);
    return (samples * 4 + core_divide - 1) / core_divide;
  endfunction

  // Clocks: clk_core high for all but the last PLL period of its cycle, clk_dfe 0.1 ns
  // behind it, clk_fb and clk_host at phases of their own
  initial begin
    wait (clocks_ready);
    forever begin
      clk_core = 1;
      #((core_divide - 1) * tick_ns);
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
  realtime core_edge_at = 0;
  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_at = $realtime;
  end

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_core_until(input longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Streams. A periodic source repeats one 256-sample period, so that every window of
  // 1,024 samples holds four whole periods whatever its alignment. A counting source sends
  // its sample number. A stream with a budget stops after that many samples.
  typedef enum int {QUIET, PERIODIC, COUNTING} source_t;

  logic signed [15:0] period_ref_i [256];
  logic signed [15:0] period_ref_q [256];
  logic signed [11:0] period_fb_i [256];
  logic signed [11:0] period_fb_q [256];

  source_t ref_source = QUIET;
  int ref_left = -1;
  longint ref_index = 0;
  int dfe_edge = 0;
  int slot_edge = -1;
  longint strobe_cycle = 0;

  always @(posedge clk_dfe) begin
    dfe_edge++;
    if (dfe_edge == slot_edge) strobe_cycle = core_cycle;
    #1;
    dfe_slot = dfe_edge + 1 == slot_edge;
    dfe_ref_valid = 0;
    if (ref_source != QUIET && ref_left != 0) begin
      dfe_ref_valid = 1;
      if (ref_source == PERIODIC) begin
        dfe_ref_i = period_ref_i[ref_index % 256];
        dfe_ref_q = period_ref_q[ref_index % 256];
      end else begin
        {dfe_ref_q, dfe_ref_i} = 32'(ref_index);
      end
      ref_index++;
      if (ref_left > 0) ref_left--;
    end
  end

  source_t fb_source = QUIET;
  int fb_left = -1;
  longint fb_index = 0;

  always @(posedge clk_fb) begin
    #(fb_drive_ns);
    fb_valid = 0;
    if (fb_source != QUIET && fb_left != 0) begin
      fb_valid = 1;
      if (fb_source == PERIODIC) begin
        fb_i = period_fb_i[fb_index % 256];
        fb_q = period_fb_q[fb_index % 256];
      end else begin
        {fb_q, fb_i} = 24'(fb_index);
      end
      fb_index++;
      if (fb_left > 0) fb_left--;
    end
  end

  task automatic wait_dfe(input int edges);
    repeat (edges) @(posedge clk_dfe);
  endtask

  task automatic send_reference(input source_t source, input int samples);
    ref_left = samples;
    ref_source = source;
    if (samples > 0) begin
      while (ref_left != 0) @(posedge clk_dfe);
      wait_dfe(2);
    end
  endtask

  // Strobe on the second clk_dfe edge from now, or in the 4:3 frame on the first from there
  // whose phase of three is strobe_phase, if that is set; strobe_cycle is the clk_core count
  // there
  int strobe_phase = -1;

  task automatic strobe();
    slot_edge = dfe_edge + 2;
    if (core_divide == 3 && strobe_phase >= 0)
      while (slot_edge % 3 != strobe_phase) slot_edge++;
    while (dfe_edge < slot_edge) @(posedge clk_dfe);
  endtask

  // Resets. A DFE reset pin falls 1.5 ns after a clk_dfe edge and is low across `edges`
  // rising edges, so one edge gives the shortest pulse that the synchronizer can take.
  task automatic dfe_reset(input int edges);
    @(posedge clk_dfe);
    #1.5 rst_dfe_n = 0;
    wait_dfe(edges);
    #1.5 rst_dfe_n = 1;
  endtask

  // Register port
  int acks = 0;

  always @(posedge host_ack) begin
    acks++;
    if (host_req !== 1'b1) fail("host_ack rose with no request up");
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
      if (waited > 2000) fail($sformatf("no host_ack for the access to 0x%0h", addr));
    end while (host_ack !== 1'b1);
    rdata = host_rdata;
    host_req = 0;
    do begin
      @(posedge clk_host);
      #2;
      waited++;
      if (waited > 4000) fail($sformatf("host_ack stuck high after the access to 0x%0h", addr));
    end while (host_ack !== 1'b0);
    if (acks != acks_before + 1) fail($sformatf("access to 0x%0h acknowledged %0d times", addr, acks - acks_before));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5, data);
  endtask

  task automatic read_counts(output logic [31:0] accepted, output logic [31:0] ignored,
                             output logic [31:0] abandoned, output logic [31:0] updates);
    reg_read(A_COUNT_ACCEPTED, accepted);
    reg_read(A_COUNT_IGNORED, ignored);
    reg_read(A_COUNT_ABANDONED, abandoned);
    reg_read(A_COUNT_UPDATES, updates);
  endtask

  // Waits until the sequencer is idle
  task automatic wait_idle(input string label);
    logic [31:0] status;
    longint deadline = core_cycle + slot_cycles;
    forever begin
      reg_read(A_STATUS, status);
      if (!status[4]) break;
      if (core_cycle > deadline) fail($sformatf("%s: still busy in STATE %0d", label, status[3:0]));
      wait_core(64);
    end
  endtask

  // Power-up and configuration
  int lanes = 20;

  task automatic power_up();
    logic [31:0] version;
    wait_core(40);
    #1 rst_core_n = 1;
    @(posedge clk_dfe);
    #1.5 rst_dfe_n = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 1;
    @(posedge clk_host);
    #2 rst_host_n = 1;
    wait_core(20);
    reg_read(A_VERSION, version);
    lanes = int'(version[7:0]);
    if (lanes < 1) fail($sformatf("VERSION 0x%0h gives no lane count", version));
    expect_equal("dfe_gain and dfe_rf_step after reset", {dfe_rf_step, dfe_gain}, 'h0_1000);
  endtask

  // Measurement arithmetic of the specification over one period of the streams. Both
  // windows hold four periods, so the correlation at each lag is four times the periodic
  // one, and the lag found by the block is the periodic peak lag plus an offset that
  // depends only on where the windows start. The least-squares sums follow the same way.
  typedef struct {
    int cause;
    longint peak;
    int fraction;
    longint energy;
    longint magnitude;
    longint ratio;
    int gain;
    int step;
  } expected_t;

  int fb_shift = 0;
  int ref_shift = 6;
  longint peak_threshold = 'h100;
  longint energy_floor = 'h100;

  function automatic longint saturate(input longint value, input int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint quantize(input longint value, input int shift);
    return saturate(value >>> shift, 6);
  endfunction

  function automatic longint farrow_point(input longint a, input longint b, input longint c, input longint e,
                                          input longint t);
    longint k3 = -a + 3 * b - 3 * c + e;
    longint k2 = 3 * a - 6 * b + 3 * c;
    longint k1 = -2 * a - 3 * b + 6 * c - e;
    longint k0 = 6 * b;
    longint h = k3;
    h = ((h * t) >>> 6) + k2;
    h = ((h * t) >>> 6) + k1;
    h = ((h * t) >>> 6) + k0;
    return saturate((h * 10923 + 32768) >>> 16, 16);
  endfunction

  function automatic longint cordic_magnitude(input longint u, input longint v);
    longint x = u < 0 ? -u : u;
    longint y = v;
    longint x_next;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
      end
      x = x_next;
    end
    return x;
  endfunction

  function automatic expected_t predict(input int gain_old, input int step_old);
    expected_t r;
    longint magnitude [256];
    longint best = -1;
    int peak_lag = 0;
    int ties = 0;
    longint left;
    longint right;
    longint den;
    longint delta;
    longint num_re = 0;
    longint num_im = 0;
    longint sum_den = 0;
    longint g;
    longint low;
    longint high;
    int shift;
    longint t;

    r.cause = CAUSE_NONE;
    r.peak = 0;
    r.fraction = 0;
    r.energy = 0;
    r.magnitude = 0;
    r.ratio = 0;
    r.gain = 0;
    r.step = 0;

    // Correlation and peak
    for (int lag = 0; lag < 256; lag++) begin
      longint c_re = 0;
      longint c_im = 0;
      for (int k = 0; k < 256; k++) begin
        int j = (k - lag + 256) % 256;
        longint yi = quantize(period_fb_i[k], fb_shift);
        longint yq = quantize(period_fb_q[k], fb_shift);
        longint xi = quantize(period_ref_i[j], ref_shift);
        longint xq = quantize(period_ref_q[j], ref_shift);
        c_re += yi * xi + yq * xq;
        c_im += yq * xi - yi * xq;
      end
      c_re = (4 * c_re) >>> 7;
      c_im = (4 * c_im) >>> 7;
      magnitude[lag] = c_re * c_re + c_im * c_im;
      if (magnitude[lag] > best) begin
        best = magnitude[lag];
        peak_lag = lag;
        ties = 0;
      end else if (magnitude[lag] == best) begin
        ties++;
      end
    end
    if (ties != 0) begin
      r.cause = CAUSE_TIED_PEAK;
      return r;
    end
    r.peak = best;
    left = magnitude[(peak_lag + 255) % 256];
    right = magnitude[(peak_lag + 1) % 256];
    if (r.peak < peak_threshold) begin
      r.cause = CAUSE_PEAK;
      return r;
    end

    // Refinement
    den = 2 * r.peak - left - right;
    delta = right - left;
    r.fraction = delta >= 0 ? int'((32 * delta) / den) : -int'((-32 * delta) / den);

    // Farrow interpolation and least squares, with feedback sample k against the reference
    // taps from k - peak_lag - shift - 1 on
    shift = r.fraction > 0 ? 1 : 0;
    t = r.fraction > 0 ? 64 - r.fraction : -r.fraction;
    for (int k = 0; k < 256; k++) begin
      longint tap_i [4];
      longint tap_q [4];
      longint z_i;
      longint z_q;
      for (int n = 0; n < 4; n++) begin
        int j = ((k - peak_lag - shift - 1 + n) % 256 + 256) % 256;
        tap_i[n] = period_ref_i[j];
        tap_q[n] = period_ref_q[j];
      end
      z_i = farrow_point(tap_i[0], tap_i[1], tap_i[2], tap_i[3], t);
      z_q = farrow_point(tap_q[0], tap_q[1], tap_q[2], tap_q[3], t);
      num_re += longint'(period_fb_i[k]) * z_i + longint'(period_fb_q[k]) * z_q;
      num_im += longint'(period_fb_q[k]) * z_i - longint'(period_fb_i[k]) * z_q;
      sum_den += z_i * z_i + z_q * z_q;
    end
    num_re *= 4;
    num_im *= 4;
    sum_den *= 4;
    r.energy = sum_den >>> 10;
    if (r.energy < energy_floor) begin
      r.cause = CAUSE_ENERGY;
      return r;
    end

    // Gain
    r.magnitude = cordic_magnitude(num_re >>> 10, num_im >>> 10);
    if (r.magnitude == 0) begin
      r.cause = CAUSE_MAGNITUDE;
      return r;
    end
    r.ratio = ((longint'(TARGET_GAIN) * r.energy * 26981) >> 14) / r.magnitude;
    if (r.ratio > 64'hFFFF_FFFF) r.ratio = 64'hFFFF_FFFF;
    g = (longint'(gain_old) * r.ratio) >>> 12;
    low = longint'(gain_old) - STEP_LIMIT;
    high = longint'(gain_old) + STEP_LIMIT;
    if (low < 0) low = 0;
    if (g > high) g = high;
    if (g < low) g = low;
    r.step = step_old;
    if (g > RF_HIGH && step_old < 63) begin
      r.step = step_old + 1;
      g = g >>> 1;
    end else if (g < RF_LOW && step_old > 0) begin
      r.step = step_old - 1;
      g = g <<< 1;
    end
    if (g < GAIN_MIN) g = GAIN_MIN;
    if (g > GAIN_MAX) g = GAIN_MAX;
    r.gain = int'(g);
    return r;
  endfunction

  // Pseudo-random numbers for the stimulus
  int unsigned noise_state = 32'h1234_5678;

  function automatic int unsigned next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Impulse design. The reference is one sample of -32768 per period, which the quantizer
  // takes to -32 with REF_SHIFT 10, so the correlation at each lag is minus four periods
  // of one feedback sample, and M is that sample's square. Three feedback samples of
  // 20, 25 and 12 give L = 400, P = 625 and R = 144, so R - L is -256 and the slope
  // register's bit 8 meets a negative multiple of 256. The curvature is only 706, so
  // 32 |R - L| / den gives a fraction of -11, and a slope off by 512 shows in LAST_DELAY.
  task automatic design_impulse();
    for (int k = 0; k < 256; k++) begin
      period_ref_i[k] = k == 0 ? -16'sd32768 : 16'sd0;
      period_ref_q[k] = 0;
      period_fb_i[k] = 12'(int'(next_noise() % 13) - 6);
      period_fb_q[k] = 12'(int'(next_noise() % 13) - 6);
    end
    period_fb_i[99] = 20;
    period_fb_i[100] = 25;
    period_fb_i[101] = 12;
    period_fb_q[99] = 0;
    period_fb_q[100] = 0;
    period_fb_q[101] = 0;
    fb_shift = 0;
    ref_shift = 10;
  endtask

  // Phase-shift design. The reference is 8-PSK of amplitude 24,000 and the feedback the
  // reference 37 samples earlier times 13/256, so the correlation magnitude MAG lands
  // between 2^25 and 2^26 and the divisor of the gain division has bit 25 set.
  task automatic design_psk();
    localparam int A = 24000;
    localparam int B = 16971;
    int point_i [8] = '{A, B, 0, -B, -A, -B, 0, B};
    int point_q [8] = '{0, B, A, B, 0, -B, -A, -B};
    for (int k = 0; k < 256; k++) begin
      int symbol = int'(next_noise() % 8);
      period_ref_i[k] = 16'(point_i[symbol]);
      period_ref_q[k] = 16'(point_q[symbol]);
    end
    for (int k = 0; k < 256; k++) begin
      int j = (k - 37 + 256) % 256;
      period_fb_i[k] = 12'((13 * int'(period_ref_i[j]) + 128) >>> 8);
      period_fb_q[k] = 12'((13 * int'(period_ref_q[j]) + 128) >>> 8);
    end
    fb_shift = 6;
    ref_shift = 10;
  endtask

  // One measurement of the designed streams, scored exactly. A peak on the first or last
  // lag searched depends on where the windows start, so that case moves LAG_BASE by 128
  // and measures again.
  int lag_base = 2;

  task automatic measure_design(input string label);
    expected_t e;
    logic [31:0] accepted;
    logic [31:0] ignored;
    logic [31:0] abandoned;
    logic [31:0] updates;
    logic [31:0] cause;
    logic [31:0] value;
    logic [31:0] readback;
    longint delay;
    int lag;

    reg_write(A_QUANT_SHIFT, (ref_shift << 8) | fb_shift);
    reg_write(A_PEAK_THRESHOLD, 32'(peak_threshold));
    reg_write(A_ENERGY_FLOOR, 32'(energy_floor));

    // Streams settle before the strobe
    ref_source = PERIODIC;
    fb_source = PERIODIC;
    for (int attempt = 0; attempt < 2; attempt++) begin
      reg_write(A_LAG_BASE, lag_base);
      wait_dfe(1100);
      read_counts(accepted, ignored, abandoned, updates);
      strobe();
      wait_core_until(strobe_cycle + offset_min + fill_cycles);
      wait_idle(label);
      reg_read(A_COUNT_UPDATES, value);
      if (value == updates + 1) break;
      reg_read(A_ABANDON_CAUSE, cause);
      if (cause != (1 << CAUSE_EDGE) || attempt > 0)
        fail($sformatf("%s: no result, ABANDON_CAUSE 0x%0h", label, cause));
      lag_base = lag_base + 128;
      $display("  %s: peak on an edge lag, LAG_BASE now %0d", label, lag_base);
    end

    reg_read(A_GAIN_READBACK, readback);
    e = predict(int'(readback[15:0]), int'(readback[21:16]));
    if (e.cause == CAUSE_TIED_PEAK) fail({label, ": the design has two lags of the largest magnitude"});
    if (e.cause != CAUSE_NONE) fail($sformatf("%s: the design itself gives cause %0d", label, e.cause));
    $display("  %s: P %0d, fraction %0d, ENERGY %0d, MAG %0d (0x%0h), RATIO %0d, gain 0x%0h step %0d", label,
             e.peak, e.fraction, e.energy, e.magnitude, e.magnitude, e.ratio, e.gain, e.step);

    reg_read(A_LAST_PEAK, value);
    expect_equal({label, ": LAST_PEAK"}, value, e.peak);
    reg_read(A_LAST_DELAY, value);
    delay = longint'(value) - e.fraction;
    lag = int'(delay / 64) - lag_base;
    if (delay % 64 != 0 || lag < 1 || lag > 254)
      fail($sformatf("%s: LAST_DELAY %0d does not end in the fraction %0d at a lag inside the search", label,
                     value, e.fraction));
    reg_read(A_LAST_ENERGY, value);
    expect_equal({label, ": LAST_ENERGY"}, value, e.energy);
    reg_read(A_LAST_RATIO, value);
    expect_equal({label, ": LAST_RATIO"}, value, e.ratio);
    reg_read(A_LAST_GAIN, value);
    expect_equal({label, ": LAST_GAIN"}, value, (e.step << 16) | e.gain);
    $display("  %s: scored, lag index %0d", label, lag);
  endtask

  task automatic test_measure();
    energy_floor = 0;
    peak_threshold = 1;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    design_impulse();
    measure_design("impulse design");
    design_psk();
    measure_design("8-PSK design");
  endtask

  // Register port in capture mode. With scan_mode high and scan_en low the reset pins drive
  // the domains directly, and the block works from its functional paths.
  task automatic test_capture_mode();
    logic [31:0] value;
    scan_mode = 1;
    wait_core(8);
    reg_read(A_ID, value);
    expect_equal("ID in capture mode", value, 32'h434C_5043);
    reg_write(A_LAG_BASE, 300);
    reg_read(A_LAG_BASE, value);
    expect_equal("LAG_BASE written in capture mode", value, 300);
    reg_write(A_LAG_BASE, 2);
    wait_core(8);
    scan_mode = 0;
    wait_core(8);
    reg_read(A_LAG_BASE, value);
    expect_equal("LAG_BASE after capture mode", value, 2);
  endtask

  // A strobe sampled on the fourth clk_dfe edge after the reset pin rises is the first one
  // out of reset, and is accepted. The reference is quiet, so the ring stays stale and the
  // measurement ends at its capture start with cause 0.
  task automatic test_strobe_after_dfe_reset();
    logic [31:0] accepted [2];
    logic [31:0] ignored [2];
    logic [31:0] abandoned [2];
    logic [31:0] updates [2];
    logic [31:0] cause;
    ref_source = QUIET;
    wait_dfe(4);
    read_counts(accepted[0], ignored[0], abandoned[0], updates[0]);
    dfe_reset(8);
    slot_edge = dfe_edge + 4;
    wait_dfe(8);
    expect_equal("dfe_gain and dfe_rf_step after a DFE reset", {dfe_rf_step, dfe_gain}, 'h0_1000);
    wait_core(20);
    read_counts(accepted[1], ignored[1], abandoned[1], updates[1]);
    expect_equal("COUNT_ACCEPTED after a strobe on the first edge out of reset", accepted[1], accepted[0] + 1);
    expect_equal("COUNT_IGNORED after a strobe on the first edge out of reset", ignored[1], ignored[0]);
    wait_idle("strobe after a DFE reset");
    reg_read(A_ABANDON_CAUSE, cause);
    expect_equal("ABANDON_CAUSE of the measurement on a stale ring", cause, 1 << CAUSE_STALE);
    reg_read(A_COUNT_ABANDONED, abandoned[1]);
    expect_equal("COUNT_ABANDONED after the stale ring", abandoned[1], abandoned[0] + 1);
  endtask

  // REF_STAMP after the shortest DFE reset. Three samples before the pulse leave the
  // sample toggle set, so the reset clears it. 1,100 samples follow, then the reference
  // stops and a strobe takes REF_STAMP at its capture start, which must read 1,100, or
  // 1,103 if the pulse was too short to reset the domain. The capture then times out.
  // Each trial puts the pulse on another clk_dfe edge of the 4:3 frame.
  task automatic test_short_dfe_reset();
    logic [31:0] stamp;
    logic [31:0] cause;
    for (int phase = 0; phase < 3; phase++) begin
      ref_source = QUIET;
      dfe_reset(8);
      wait_dfe(10);
      send_reference(COUNTING, 3);
      wait_dfe(8);
      while (dfe_edge % 3 != phase) @(posedge clk_dfe);
      dfe_reset(1);
      wait_dfe(10);
      send_reference(COUNTING, 1100);
      ref_source = QUIET;
      strobe();
      wait_core_until(strobe_cycle + offset_min + capture_limit);
      wait_idle("short DFE reset");
      reg_read(A_ABANDON_CAUSE, cause);
      expect_equal($sformatf("ABANDON_CAUSE after the short DFE reset on phase %0d", phase), cause,
                   1 << CAUSE_TIMEOUT);
      reg_read(A_CAPTURE_STAMP, stamp);
      if (stamp[15:0] != 1100 && stamp[15:0] != 1103)
        fail($sformatf("REF_STAMP %0d at the capture start after the short DFE reset on phase %0d, expected 1100",
                       stamp[15:0], phase));
      $display("  short DFE reset on phase %0d: REF_STAMP %0d", phase, stamp[15:0]);
      checks++;
    end
    ref_source = COUNTING;
    ref_left = -1;
  endtask

  // FB_STAMP after a clk_fb reset. Two samples sent on the first two falling edges after
  // the domain leaves reset come before the FIFO's handshake can have ended, because the
  // acknowledge needs a synchronizer each way, so neither may be read. After a pause 100
  // samples follow, and FB_STAMP at the next capture start must read 100.
  task automatic test_fifo_restart();
    logic [31:0] stamp;
    logic [31:0] cause;
    ref_source = COUNTING;
    ref_left = -1;
    fb_source = QUIET;
    wait_dfe(8);
    @(posedge clk_fb);
    #(fb_drive_ns + 0.5) rst_fb_n = 0;
    repeat (6) @(posedge clk_fb);
    #(fb_drive_ns + 0.5) rst_fb_n = 1;
    repeat (3) @(posedge clk_fb);
    #0.5;
    fb_left = 2;
    fb_source = COUNTING;
    repeat (60) @(posedge clk_fb);
    fb_left = 100;
    while (fb_left != 0) @(posedge clk_fb);
    repeat (4) @(posedge clk_fb);
    fb_source = QUIET;
    strobe();
    wait_core_until(strobe_cycle + offset_min + capture_limit);
    wait_idle("FIFO restart");
    reg_read(A_ABANDON_CAUSE, cause);
    expect_equal("ABANDON_CAUSE with the feedback stopped", cause, 1 << CAUSE_TIMEOUT);
    reg_read(A_CAPTURE_STAMP, stamp);
    expect_equal("FB_STAMP after the clk_fb reset", stamp[31:16], 100);
    fb_left = -1;
    fb_source = COUNTING;
  endtask

  // A FIFO overflow. clk_fb runs at one PLL period for 48 edges in the middle of the
  // capture, faster than the core can read, so the FIFO fills, drops a sample and flags
  // the next one, and the measurement is abandoned with cause 2.
  task automatic test_overflow();
    logic [31:0] abandoned [2];
    logic [31:0] cause;
    ref_source = COUNTING;
    ref_left = -1;
    fb_source = COUNTING;
    fb_left = -1;
    wait_dfe(1100);
    reg_read(A_COUNT_ABANDONED, abandoned[0]);
    strobe();
    wait_core_until(strobe_cycle + offset_min + fill_cycles / 3);
    @(posedge clk_fb);
    fb_drive_ns = tick_ns / 4;
    fb_period_ns = tick_ns;
    repeat (48) @(posedge clk_fb);
    fb_period_ns = 4 * tick_ns;
    fb_drive_ns = 2.0;
    wait_idle("overflow");
    reg_read(A_ABANDON_CAUSE, cause);
    expect_equal("ABANDON_CAUSE after a FIFO overflow", cause, 1 << CAUSE_LOST_FB);
    reg_read(A_COUNT_ABANDONED, abandoned[1]);
    expect_equal("COUNT_ABANDONED after a FIFO overflow", abandoned[1], abandoned[0] + 1);
  endtask

  task automatic test_stamps();
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    test_capture_mode();
    test_strobe_after_dfe_reset();
    test_short_dfe_reset();
    test_fifo_restart();
    test_overflow();
  endtask

  // Host window reads during captures. The feedback counts, so a window of a complete
  // capture is a run of consecutive numbers. Five captures alternate between the banks:
  // the first two fill A and B, the next two are abandoned by a DFE reset while they fill
  // the lower half of their bank and the host reads the upper half of the other one, and
  // the fifth only switches the host window. The upper halves were last written by the
  // first two captures, so both must still hold their runs.
  int window_words [1024];

  task automatic read_window(input string label, input int first, input int words, input longint stop_cycle);
    logic [31:0] value;
    int count = 0;
    reg_write(A_WINDOW_ADDR, first);
    while (count < words && (stop_cycle < 0 || core_cycle < stop_cycle)) begin
      reg_read(A_WINDOW_DATA, value);
      window_words[first + count] = int'(value);
      if (count > 0 && value[23:0] != 24'(window_words[first + count - 1] + 1))
        fail($sformatf("%s: window word %0d is 0x%0h after 0x%0h", label, first + count, value,
                       window_words[first + count - 1]));
      count++;
    end
    checks++;
    $display("  %s: %0d words from %0d are consecutive", label, count, first);
  endtask

  task automatic capture(input string label, input int abandon_after, input bit read_other);
    logic [31:0] cause;
    strobe();
    wait_core_until(strobe_cycle + offset_min + 8);
    if (read_other) read_window({label, ", other bank"}, 512, 512, strobe_cycle + offset_min + abandon_after);
    wait_core_until(strobe_cycle + offset_min + abandon_after);
    dfe_reset(8);
    wait_idle(label);
    reg_read(A_ABANDON_CAUSE, cause);
    expect_equal({label, ": ABANDON_CAUSE"}, cause, 1 << CAUSE_DFE_RESET);
    wait_dfe(8);
  endtask

  task automatic test_window();
    logic [31:0] status;
    int early = fill_cycles * 2 / 5;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    ref_source = COUNTING;
    fb_source = COUNTING;
    wait_dfe(1100);
    reg_read(A_STATUS, status);
    expect_equal("HOST_BANK after reset", status[8], 0);
    capture("capture 1 (A)", capture_limit, 0);
    capture("capture 2 (B)", capture_limit, 0);
    capture("capture 3 (A, abandoned)", early, 1);
    capture("capture 4 (B, abandoned)", early, 1);
    read_window("window A after capture 4", 512, 424, -1);
    capture("capture 5 (A, abandoned)", 64, 0);
    reg_read(A_STATUS, status);
    expect_equal("HOST_BANK after capture 5", status[8], 1);
    read_window("window B after capture 5", 512, 424, -1);
  endtask

  // The energy floor against a DFE reset. The floor is judged in the first cycle of the gain
  // step (STATE 6), so a measurement whose ENERGY is below it ends there with cause 7, and a
  // DFE reset that the core first sees in that cycle or before gives cause 3, the lower bit.
  // A reset first seen in the second gain cycle finds the measurement already ended, and
  // cause 7 stands. Latencies of the block, placed in simulation at 20 lanes for each
  // release's RTL: the result's cycle is result_at cycles after strobe_cycle + UPDATE_CYCLES,
  // the gain step's first cycle gain_cycles before it, and a DFE reset pin that falls 1.5 ns
  // after a clk_dfe edge is first seen by the sequencer reset_seen cycles after the clk_core
  // edge that follows the next clk_dfe edge.
  int result_at;
  int reset_seen;
  localparam int GAIN_CYCLES = 89;

  // The cycle in which the sequencer first sees a DFE reset whose pin falls 1.5 ns after the
  // clk_dfe edge `ahead` edges from the one that has just passed (core_cycle and core_edge_at
  // are the clk_core edge's before it)
  function automatic longint reset_reach(input int ahead);
    realtime next_dfe = $realtime - 0.2 + (ahead + 1) * 4 * tick_ns;
    longint next_cycle = core_cycle + longint'($floor((next_dfe - core_edge_at) / period_ns));
    return next_cycle + 1 + reset_seen;
  endfunction

  // One measurement with ENERGY below the floor and a DFE reset first seen in cycle k of the
  // gain step (0 its first), k the first of the candidates that a clk_dfe edge can reach: in
  // the 2:1 frame every reachable cycle has one parity, and in the 4:3 frame one cycle in four
  // is out of reach.
  task automatic energy_trial(input int candidates [3], input longint update_cycles, input int expected_cause);
    logic [31:0] abandoned [2];
    logic [31:0] updates [2];
    logic [31:0] cause;
    longint target;
    int ahead = -1;
    int k = 0;
    string label;
    reg_read(A_COUNT_ABANDONED, abandoned[0]);
    reg_read(A_COUNT_UPDATES, updates[0]);
    strobe();
    #0.2;
    foreach (candidates[n]) begin
      k = candidates[n];
      target = strobe_cycle + update_cycles + result_at - GAIN_CYCLES + k;
      for (int a = 0; reset_reach(a) <= target; a++) begin
        if (reset_reach(a) == target) begin
          ahead = a;
          break;
        end
      end
      if (ahead >= 0) break;
    end
    label = k < 0 ? $sformatf("DFE reset seen %0d cycle(s) before the gain step", -k)
                  : $sformatf("DFE reset seen in gain cycle %0d", k + 1);
    label = {label, ", ENERGY below the floor"};
    if (ahead < 0) fail($sformatf("%s: no clk_dfe edge reaches any of the cycles planned", label));
    if (ahead > 0) wait_dfe(ahead);
    #1.3 rst_dfe_n = 0;
    wait_dfe(8);
    #1.5 rst_dfe_n = 1;
    wait_idle(label);
    reg_read(A_ABANDON_CAUSE, cause);
    expect_equal({label, ": ABANDON_CAUSE"}, cause, 1 << expected_cause);
    reg_read(A_COUNT_ABANDONED, abandoned[1]);
    expect_equal({label, ": COUNT_ABANDONED"}, abandoned[1], abandoned[0] + 1);
    reg_read(A_COUNT_UPDATES, updates[1]);
    expect_equal({label, ": COUNT_UPDATES"}, updates[1], updates[0]);
    $display("  %s: cause %0d", label, expected_cause);
    // The ring refills after the reset
    wait_dfe(1100);
  endtask

  task automatic test_energy_order();
    expected_t e;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] update_cycles;
    energy_floor = 0;
    peak_threshold = 1;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    design_psk();
    // A scored measurement gives UPDATE_CYCLES and ENERGY for the same streams
    measure_design("8-PSK design, floor 0");
    reg_read(A_UPDATE_CYCLES, update_cycles);
    reg_read(A_GAIN_READBACK, readback);
    e = predict(int'(readback[15:0]), int'(readback[21:16]));
    reg_read(A_LAST_ENERGY, value);
    expect_equal("LAST_ENERGY of the scored measurement", value, e.energy);
    $display("  UPDATE_CYCLES %0d, ENERGY %0d", update_cycles, e.energy);
    reg_write(A_ENERGY_FLOOR, 32'(e.energy + 1));
    // Every trial strobes on the scored measurement's phase, so that it takes as many cycles
    strobe_phase = slot_edge % 3;
    // Before the check or with it, the DFE reset is the cause; from the second gain cycle on,
    // the energy floor
    energy_trial('{-1, 0, -2}, longint'(update_cycles), CAUSE_DFE_RESET);
    energy_trial('{1, 1, 1}, longint'(update_cycles), CAUSE_ENERGY);
    energy_trial('{3, 2, 4}, longint'(update_cycles), CAUSE_ENERGY);
    // With the floor at ENERGY the measurement completes, as before
    reg_write(A_ENERGY_FLOOR, 32'(e.energy));
    energy_floor = e.energy;
    wait_dfe(1100);
    measure_design("8-PSK design, floor at ENERGY");
  endtask

  // Refine divisions started at every phase of 64 cycles after the last gain division. The
  // divider counts its 33 steps from each start, so a done from any other phase of that count
  // would end a division early. The impulse design gives a fraction of -11, which LAST_DELAY
  // must end in after every measurement; each strobe comes one clk_dfe edge later than the
  // one before, relative to the end of the last measurement, so over 70 measurements the
  // refine start moves through every phase; CAPTURE_OFFSET steps through four values as well,
  // since in the 4:3 frame the capture ends on the feedback samples' grid.
  task automatic test_divider_phase();
    expected_t e;
    logic [31:0] readback;
    logic [31:0] updates [2];
    logic [31:0] delay;
    logic [31:0] cause;
    int gap;
    int last_slot;
    energy_floor = 0;
    peak_threshold = 1;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    design_impulse();
    measure_design("impulse design");
    reg_read(A_GAIN_READBACK, readback);
    e = predict(int'(readback[15:0]), int'(readback[21:16]));
    reg_read(A_UPDATE_CYCLES, readback);
    gap = (int'(readback) + 600) * core_divide / 4;
    last_slot = slot_edge;
    for (int n = 0; n < 70; n++) begin
      reg_read(A_COUNT_UPDATES, updates[0]);
      reg_write(A_CAPTURE_OFFSET, offset_min + n % 4);
      slot_edge = last_slot + gap + n;
      if (slot_edge <= dfe_edge + 1) fail($sformatf("measurement %0d: the planned strobe has passed", n));
      while (dfe_edge < slot_edge) @(posedge clk_dfe);
      last_slot = slot_edge;
      wait_core_until(strobe_cycle + offset_min + fill_cycles);
      wait_idle($sformatf("measurement %0d", n));
      reg_read(A_COUNT_UPDATES, updates[1]);
      if (updates[1] != updates[0] + 1) begin
        reg_read(A_ABANDON_CAUSE, cause);
        fail($sformatf("measurement %0d: no result, ABANDON_CAUSE 0x%0h", n, cause));
      end
      reg_read(A_LAST_DELAY, delay);
      if ((longint'(delay) - e.fraction) % 64 != 0)
        fail($sformatf("measurement %0d: LAST_DELAY %0d does not end in the fraction %0d", n, delay, e.fraction));
      checks++;
    end
    $display("  70 refine divisions at successive phases, each with the fraction %0d", e.fraction);
  endtask

  // COUNT_UPDATES through 128 results, so that its bit 7 is set
  task automatic test_count_updates();
    logic [31:0] updates;
    logic [31:0] first;
    energy_floor = 0;
    peak_threshold = 1;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    reg_write(A_QUANT_SHIFT, (10 << 8) | 6);
    reg_write(A_PEAK_THRESHOLD, 1);
    reg_write(A_ENERGY_FLOOR, 0);
    design_psk();
    ref_source = PERIODIC;
    fb_source = PERIODIC;
    wait_dfe(1100);
    reg_read(A_COUNT_UPDATES, first);
    expect_equal("COUNT_UPDATES after reset", first, 0);
    for (int n = 1; n <= 130; n++) begin
      strobe();
      wait_core_until(strobe_cycle + offset_min + fill_cycles);
      wait_idle($sformatf("measurement %0d", n));
      reg_read(A_COUNT_UPDATES, updates);
      expect_equal($sformatf("COUNT_UPDATES after measurement %0d", n), updates, n);
    end
    $display("  COUNT_UPDATES counted 130 results");
  endtask

  // A strobe on the clk_dfe edge where a DFE reset takes effect (interface, "Speed grades").
  // The DFE reset synchronizer asserts on the third clk_dfe edge after the pin falls, and the
  // boundary register still takes dfe_slot on that edge. Each trial leaves a result pending,
  // lets the pin fall so that the strobe's edge has phase 0, 1 or 2 of three, holds the pin
  // low across eight edges, and reads what the block made of the strobe: ignored and not
  // counted, or accepted, and how that measurement ends. The pending result is cancelled with
  // cause 3 in every trial, and the gain pins read 0x1000 from the reset on and never show the
  // cancelled word. At 2:1 every strobe must be ignored; at 4:3 the earlier releases accept it
  // in one phase of the three. That phase is tried twice: with the reference running on after
  // the reset, where the measurement goes ahead from 0x1000 and its result is scored, and with
  // the reference held for 64 samples, where the ring is stale at the capture start (cause 0).
  localparam int RESET_ASSERT_EDGES = 3;
  int pins_watch = 0;
  logic [21:0] pins_forbidden;

  always @(posedge clk_dfe) begin
    #1;
    if (pins_watch && {dfe_rf_step, dfe_gain} == pins_forbidden)
      fail($sformatf("the gain pins show the cancelled word 0x%0h", pins_forbidden));
  end

  task automatic strobe_reset_trial(input int phase, input int hold_samples, output bit accepted);
    expected_t e;
    logic [31:0] acc [2];
    logic [31:0] ign [2];
    logic [31:0] ab [2];
    logic [31:0] up [2];
    logic [31:0] cause;
    logic [31:0] status [2];
    logic [31:0] value;
    string label = $sformatf("phase %0d, reference held %0d samples", phase, hold_samples);
    measure_design({label, ", result left pending"});
    reg_read(A_STATUS, status[0]);
    if (!status[0][5]) fail({label, ": SHADOW_PENDING clear after a result"});
    reg_read(A_LAST_GAIN, value);
    pins_forbidden = value[21:0];
    read_counts(acc[0], ign[0], ab[0], up[0]);
    // The pin falls 1.5 ns after edge dfe_edge + 1, and the strobe is sampled on the edge where
    // the synchronizer asserts. The count is read half a nanosecond after an edge, when that
    // edge has been counted.
    @(posedge clk_dfe);
    #0.5;
    while ((dfe_edge + 1 + RESET_ASSERT_EDGES) % 3 != phase) begin
      @(posedge clk_dfe);
      #0.5;
    end
    slot_edge = dfe_edge + 1 + RESET_ASSERT_EDGES;
    pins_watch = 1;
    if (hold_samples > 0) ref_source = QUIET;
    dfe_reset(8);
    if (hold_samples > 0) begin
      wait_dfe(hold_samples);
      ref_source = PERIODIC;
    end
    wait_dfe(8);
    expect_equal({label, ": dfe_gain and dfe_rf_step after the DFE reset"}, {dfe_rf_step, dfe_gain}, 'h0_1000);
    wait_core(20);
    read_counts(acc[1], ign[1], ab[1], up[1]);
    expect_equal({label, ": COUNT_IGNORED"}, ign[1], ign[0]);
    accepted = acc[1] == acc[0] + 1;
    if (accepted) begin
      wait_idle({label, ": the accepted strobe's measurement"});
      read_counts(acc[1], ign[1], ab[1], up[1]);
      reg_read(A_ABANDON_CAUSE, cause);
      reg_read(A_STATUS, status[1]);
      $display("  %s: accepted; ABANDON_CAUSE 0x%0h, abandoned +%0d, updates +%0d, SEQ %0d to %0d", label, cause,
               ab[1] - ab[0], up[1] - up[0], status[0][31:24], status[1][31:24]);
      if (hold_samples == 0) begin
        // The ring is fresh at the capture start, so the measurement goes ahead from the reset word
        expect_equal({label, ": COUNT_UPDATES"}, up[1], up[0] + 1);
        expect_equal({label, ": COUNT_ABANDONED, the cancel"}, ab[1], ab[0] + 1);
        expect_equal({label, ": ABANDON_CAUSE, the cancel"}, cause, 1 << CAUSE_DFE_RESET);
        expect_equal({label, ": SEQ, one capture"}, status[1][31:24], (status[0][31:24] + 1) % 256);
        expect_equal({label, ": SHADOW_PENDING, the new result"}, status[1][5], 1);
        reg_read(A_GAIN_READBACK, value);
        expect_equal({label, ": GAIN_READBACK"}, value, 'h0_1000);
        e = predict('h1000, 0);
        reg_read(A_LAST_PEAK, value);
        expect_equal({label, ": LAST_PEAK"}, value, e.peak);
        reg_read(A_LAST_ENERGY, value);
        expect_equal({label, ": LAST_ENERGY"}, value, e.energy);
        reg_read(A_LAST_RATIO, value);
        expect_equal({label, ": LAST_RATIO"}, value, e.ratio);
        reg_read(A_LAST_GAIN, value);
        expect_equal({label, ": LAST_GAIN"}, value, (e.step << 16) | e.gain);
      end else begin
        // The ring is stale at the capture start: cause 0, and no capture is recorded
        expect_equal({label, ": COUNT_UPDATES"}, up[1], up[0]);
        expect_equal({label, ": COUNT_ABANDONED, the cancel and the stale ring"}, ab[1], ab[0] + 2);
        expect_equal({label, ": ABANDON_CAUSE"}, cause, 1 << CAUSE_STALE);
        expect_equal({label, ": SEQ, no capture"}, status[1][31:24], status[0][31:24]);
        expect_equal({label, ": SHADOW_PENDING"}, status[1][5], 0);
      end
    end else begin
      expect_equal({label, ": COUNT_ACCEPTED"}, acc[1], acc[0]);
      reg_read(A_ABANDON_CAUSE, cause);
      reg_read(A_STATUS, status[1]);
      $display("  %s: ignored; ABANDON_CAUSE 0x%0h, abandoned +%0d", label, cause, ab[1] - ab[0]);
      expect_equal({label, ": ABANDON_CAUSE, the cancel"}, cause, 1 << CAUSE_DFE_RESET);
      expect_equal({label, ": COUNT_ABANDONED, the cancel"}, ab[1], ab[0] + 1);
      expect_equal({label, ": COUNT_UPDATES"}, up[1], up[0]);
      expect_equal({label, ": STATE"}, status[1][3:0], 0);
      expect_equal({label, ": SEQ"}, status[1][31:24], status[0][31:24]);
      expect_equal({label, ": SHADOW_PENDING"}, status[1][5], 0);
    end
    expect_equal({label, ": DFE_IN_RESET after the reset"}, status[1][6], 0);
    expect_equal({label, ": gain pins at the end"}, {dfe_rf_step, dfe_gain}, 'h0_1000);
    pins_watch = 0;
  endtask

  task automatic test_strobe_at_reset();
    bit accepted;
    int count = 0;
    int accepted_phase = -1;
    energy_floor = 0;
    peak_threshold = 1;
    reg_write(A_CAPTURE_OFFSET, 0);
    reg_write(A_CONTROL, 1);
    design_psk();
    for (int phase = 0; phase < 3; phase++) begin
      strobe_reset_trial(phase, 0, accepted);
      if (accepted) begin
        count++;
        accepted_phase = phase;
      end
    end
    $display("  strobes at a DFE reset accepted: %0d (phase %0d)", count, accepted_phase);
    if (core_divide == 2 && count != 0) fail($sformatf("%0d strobes at a DFE reset accepted at 2:1", count));
    if (core_divide == 3 && count != 1)
      fail($sformatf("%0d strobes of three at a DFE reset accepted at 4:3, one expected", count));
    if (accepted_phase >= 0) begin
      strobe_reset_trial(accepted_phase, 64, accepted);
      if (!accepted) fail($sformatf("phase %0d: the strobe at a DFE reset was ignored in the second trial", accepted_phase));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "measure": test_measure();
      "stamps": test_stamps();
      "window": test_window();
      "energy_order": test_energy_order();
      "count_updates": test_count_updates();
      "divider_phase": test_divider_phase();
      "strobe_at_reset": test_strobe_at_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // Watchdog
  longint watchdog_cycles = 120_000;

  initial begin
    wait (clocks_ready);
    wait_core(watchdog_cycles);
    fail($sformatf("watchdog: %0d clk_core cycles", watchdog_cycles));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_divide=%d", core_divide));
    if (core_divide != 2 && core_divide != 3) fail($sformatf("core_divide %0d, not 2 or 3", core_divide));
    if (period_ns < 0.99 * core_divide * PLL_NS || period_ns > 1.01 * core_divide * PLL_NS)
      fail($sformatf("period_ns %0.3f is not %0d PLL periods", period_ns, core_divide));
    tick_ns = period_ns / core_divide;
    fb_period_ns = 4 * tick_ns;
    offset_min = samples_to_cycles(1050);
    slot_cycles = 122880 / core_divide;
    capture_limit = samples_to_cycles(1536);
    fill_cycles = samples_to_cycles(1024);
    result_at = core_divide == 2 ? 2 : 1;
    reset_seen = core_divide == 2 ? 6 : 4;
    if (test_name == "count_updates") watchdog_cycles = 132 * longint'(slot_cycles) / 2;
    if (test_name == "divider_phase") watchdog_cycles = 72 * longint'(slot_cycles) / 2;
    if (test_name == "strobe_at_reset") watchdog_cycles = 3 * longint'(slot_cycles);
    clocks_ready = 1;
    $display("survivors %s, clk_core %0.3f ns (PLL / %0d)", test_name, period_ns, core_divide);
    power_up();
    run_test();
    $display("%s: %0d checks passed in %0.2f ms", test_name, checks, $realtime / 1e6);
    $display("BENCH PASS");
    $finish;
  end

endmodule
