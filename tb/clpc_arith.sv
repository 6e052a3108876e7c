// Measurement arithmetic of the CLPC, for the testbench's scoreboard
package clpc_arith;

  localparam int LAGS = 256;
  localparam int WINDOW = 1024;
  localparam int RING = 2048;
  localparam int SLOT_CYCLES = 40960;
  localparam int OFFSET_MIN = 1400;
  localparam int LAG_BASE_MIN = 2;
  localparam int LAG_BASE_MAX = 767;
  localparam longint QUOTIENT_MAX = 64'hFFFF_FFFF;

  // Cause codes of ABANDON_CAUSE, and none
  localparam int CAUSE_NONE = -1;
  localparam int CAUSE_STALE = 0;
  localparam int CAUSE_TIMEOUT = 1;
  localparam int CAUSE_LOST_FB = 2;
  localparam int CAUSE_DFE_RESET = 3;
  localparam int CAUSE_PEAK = 4;
  localparam int CAUSE_EDGE = 5;
  localparam int CAUSE_ENERGY = 7;
  localparam int CAUSE_MAGNITUDE = 8;

  typedef struct {
    int lag_base;
    int fb_shift;
    int ref_shift;
    longint peak_threshold;
    longint energy_floor;
    int target_gain;
    int step_limit;
    int gain_min;
    int gain_max;
    int rf_low;
    int rf_high;
    int gain_old;
    int step_old;
  } config_t;

  typedef struct {
    int cause;
    int j_pk;
    longint p;
    longint l;
    longint r;
    int f;
    int d;
    longint num_re;
    longint num_im;
    longint den;
    longint energy;
    longint mag;
    longint ratio;
    int gain;
    int step;
  } result_t;

  // Windows under test: x[k] at index k + 1024, y[n] at index n
  int x_i[RING];
  int x_q[RING];
  int y_i[WINDOW];
  int y_q[WINDOW];

  // Per-lag magnitudes of the last call
  longint lag_magnitude[LAGS];

  function automatic config_t default_config();
    config_t c;
    c.lag_base = 2;
    c.fb_shift = 0;
    c.ref_shift = 6;
    c.peak_threshold = 'h100;
    c.energy_floor = 'h100;
    c.target_gain = 'h100;
    c.step_limit = 'h200;
    c.gain_min = 'h400;
    c.gain_max = 'hF000;
    c.rf_low = 'h800;
    c.rf_high = 'h2000;
    c.gain_old = 'h1000;
    c.step_old = 0;
    return c;
  endfunction

  function automatic result_t empty_result();
    result_t r;
    r.cause = CAUSE_NONE;
    r.j_pk = 0;
    r.p = 0;
    r.l = 0;
    r.r = 0;
    r.f = 0;
    r.d = 0;
    r.num_re = 0;
    r.num_im = 0;
    r.den = 0;
    r.energy = 0;
    r.mag = 0;
    r.ratio = 0;
    r.gain = 0;
    r.step = 0;
    return r;
  endfunction

  // Register clamps and cycle counts
  function automatic int passes(int lanes);
    return (LAGS + lanes - 1) / lanes;
  endfunction

  function automatic int search_cycles(int lanes);
    return passes(lanes) * (1023 + lanes);
  endfunction

  function automatic int t_max(int lanes);
    return 2048 + search_cycles(lanes) + 1536;
  endfunction

  function automatic int offset_max(int lanes);
    return SLOT_CYCLES - t_max(lanes) - 256;
  endfunction

  function automatic int clamp_offset(longint write_data, int lanes);
    int value = int'(write_data & 'hFFFF);
    if (value < OFFSET_MIN) return OFFSET_MIN;
    if (value > offset_max(lanes)) return offset_max(lanes);
    return value;
  endfunction

  function automatic int clamp_lag_base(longint write_data);
    int value = int'(write_data & 'h7FF);
    if (value < LAG_BASE_MIN) return LAG_BASE_MIN;
    if (value > LAG_BASE_MAX) return LAG_BASE_MAX;
    return value;
  endfunction

  // Integer helpers
  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint divide(longint unsigned dividend, longint unsigned divisor);
    longint unsigned quotient = dividend / divisor;
    if (quotient > QUOTIENT_MAX) return QUOTIENT_MAX;
    return longint'(quotient);
  endfunction

  function automatic int quantize(int value, int shift);
    return int'(sat(longint'(value >>> shift), 6));
  endfunction

  function automatic int farrow_point(longint a, longint b, longint c, longint e, longint t);
    longint k3 = -a + 3 * b - 3 * c + e;
    longint k2 = 3 * a - 6 * b + 3 * c;
    longint k1 = -2 * a - 3 * b + 6 * c - e;
    longint k0 = 6 * b;
    longint h = k3;
    h = ((h * t) >>> 6) + k2;
    h = ((h * t) >>> 6) + k1;
    h = ((h * t) >>> 6) + k0;
    return int'(sat((h * 10923 + 32768) >>> 16, 16));
  endfunction

  function automatic longint cordic_magnitude(longint u, longint v);
    longint x = (u < 0) ? -u : u;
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

  function automatic void update_gain(longint ratio, const ref config_t c, output int gain, output int step);
    longint g = (longint'(c.gain_old) * ratio) >>> 12;
    longint low = longint'(c.gain_old) - c.step_limit;
    longint high = longint'(c.gain_old) + c.step_limit;
    if (low < 0) low = 0;
    if (g > high) g = high;
    if (g < low) g = low;

    step = c.step_old;
    if (g > c.rf_high && c.step_old < 63) begin
      step = c.step_old + 1;
      g = g >>> 1;
    end else if (g < c.rf_low && c.step_old > 0) begin
      step = c.step_old - 1;
      g = g <<< 1;
    end

    if (g < c.gain_min) g = c.gain_min;
    if (g > c.gain_max) g = c.gain_max;
    gain = int'(g);
  endfunction

  // One measurement on x_i/x_q and y_i/y_q
  function automatic result_t measure(config_t c);
    result_t r = empty_result();
    int xq_i[RING];
    int xq_q[RING];
    int yq_i[WINDOW];
    int yq_q[WINDOW];
    longint den;
    longint delta;
    longint a[4];
    longint b[4];
    int m;
    int t;
    int z_i;
    int z_q;

    // Quantizers
    for (int k = 0; k < RING; k++) begin
      xq_i[k] = quantize(x_i[k], c.ref_shift);
      xq_q[k] = quantize(x_q[k], c.ref_shift);
    end
    for (int n = 0; n < WINDOW; n++) begin
      yq_i[n] = quantize(y_i[n], c.fb_shift);
      yq_q[n] = quantize(y_q[n], c.fb_shift);
    end

    // Correlation and peak search
    for (int j = 0; j < LAGS; j++) begin
      int base = 1024 - (c.lag_base + j);
      longint acc_re = 0;
      longint acc_im = 0;
      longint c_i;
      longint c_q;
      for (int n = 0; n < WINDOW; n++) begin
        acc_re += yq_i[n] * xq_i[base + n] + yq_q[n] * xq_q[base + n];
        acc_im += yq_q[n] * xq_i[base + n] - yq_i[n] * xq_q[base + n];
      end
      c_i = acc_re >>> 7;
      c_q = acc_im >>> 7;
      lag_magnitude[j] = c_i * c_i + c_q * c_q;
      if (j == 0 || lag_magnitude[j] > r.p) begin
        r.j_pk = j;
        r.p = lag_magnitude[j];
      end
    end
    if (r.j_pk > 0) r.l = lag_magnitude[r.j_pk - 1];
    if (r.j_pk < LAGS - 1) r.r = lag_magnitude[r.j_pk + 1];

    if (r.p < c.peak_threshold) begin
      r.cause = CAUSE_PEAK;
      return r;
    end
    if (r.j_pk == 0 || r.j_pk == LAGS - 1) begin
      r.cause = CAUSE_EDGE;
      return r;
    end

    // Refinement, where den is at least 1 because j_pk is the first maximum
    den = 2 * r.p - r.l - r.r;
    delta = r.r - r.l;
    if (delta >= 0) r.f = int'(divide(32 * delta, den));
    else r.f = -int'(divide(-32 * delta, den));
    r.d = 64 * (c.lag_base + r.j_pk) + r.f;

    // Farrow interpolation and least squares
    for (int n = 0; n < WINDOW; n++) begin
      m = (64 * n - r.d) >>> 6;
      t = 64 * n - r.d - 64 * m;
      for (int k = 0; k < 4; k++) begin
        a[k] = x_i[m - 1 + k + 1024];
        b[k] = x_q[m - 1 + k + 1024];
      end
      z_i = farrow_point(a[0], a[1], a[2], a[3], t);
      z_q = farrow_point(b[0], b[1], b[2], b[3], t);
      r.num_re += longint'(y_i[n]) * z_i + longint'(y_q[n]) * z_q;
      r.num_im += longint'(y_q[n]) * z_i - longint'(y_i[n]) * z_q;
      r.den += longint'(z_i) * z_i + longint'(z_q) * z_q;
    end
    r.energy = r.den >>> 10;
    if (r.energy < c.energy_floor) begin
      r.cause = CAUSE_ENERGY;
      return r;
    end

    // Gain
    r.mag = cordic_magnitude(r.num_re >>> 10, r.num_im >>> 10);
    if (r.mag == 0) begin
      r.cause = CAUSE_MAGNITUDE;
      return r;
    end
    r.ratio = divide((longint'(c.target_gain) * r.energy * 26981) >> 14, r.mag);
    update_gain(r.ratio, c, r.gain, r.step);
    return r;
  endfunction

endpackage
