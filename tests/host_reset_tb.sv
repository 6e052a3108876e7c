// Testbench of a host reset that cuts a register write, swept over the clk_core phase
module host_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks of both grades come from the 245.76 MHz PLL
  localparam realtime PLL_PERIOD = 4.069;
  localparam realtime HOST_PERIOD = 25.0;

  // Sweep
  localparam realtime PHASE_STEP = 0.25;
  localparam int OFFSETS = 16;
  localparam realtime RESET_OFFSETS[OFFSETS] = '{0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 4.0, 5.5, 7.0, 8.5, 10.5, 12.5,
                                                 14.5, 17.0, 20.5, 24.0};
  localparam int WORDS = 3;
  localparam int RESET_WORD = 0;
  localparam int CONTROL_WORD = 1;
  localparam int OTHER_WORD = 2;
  localparam int RESET_CYCLES = 6;
  localparam int REPORTED = 12;

  // A clk_core edge that comes this long after the registering edge and this long before the
  // reset has taken the request, so its write must take effect. A reset this long ahead of the
  // first clk_core edge leaves the request unseen, so nothing may happen. Between the two either
  // outcome passes.
  localparam realtime SEEN_MARGIN = 1.0;

  // Register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] A_LAG_BASE = 8'h06;
  localparam logic [7:0] A_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] A_PEAK_THRESHOLD = 8'h08;
  localparam logic [7:0] A_ENERGY_FLOOR = 8'h09;
  localparam logic [7:0] A_TARGET_GAIN = 8'h0A;
  localparam logic [7:0] A_GAIN_STEP_LIMIT = 8'h0B;
  localparam logic [7:0] A_GAIN_LIMITS = 8'h0C;
  localparam logic [7:0] A_RF_THRESHOLDS = 8'h0D;
  localparam logic [7:0] A_RF_HOLD = 8'h0E;

  localparam logic [31:0] ID_WORD = 32'h434C_5043;
  localparam logic [31:0] NEW_TARGET = 32'h0000_2000;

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

  // Grade
  realtime core_period;
  realtime core_high = PLL_PERIOD;
  realtime dfe_period = 4 * PLL_PERIOD;

  // Tallies
  int trials = 0;
  int written = 0;
  int not_written = 0;
  int failed_trials = 0;
  string first_failure = "";
  bit trial_failed;
  string trial_label;

  task automatic stop(input string reason);
    $display("%0d trials: %0d written, %0d not written, %0d failed", trials, written, not_written, failed_trials);
    if (first_failure != "") $display("first failed trial: %s", first_failure);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  function automatic void trial_fail(input string what);
    string line = {trial_label, ": ", what};
    if (!trial_failed) failed_trials++;
    trial_failed = 1;
    if (first_failure == "") first_failure = line;
    if (failed_trials <= REPORTED) $display("FAIL %s (at %0.1f ns)", line, $realtime);
  endfunction

  // Clocks
  // clk_core is high for one PLL period in both grades. clk_dfe rises 0.1 ns after clk_core on
  // every edge at 2:1 and on every third at 4:3. clk_host is free, and a trial stretches one of
  // its low phases to set the clk_core phase.
  bit clocks_ready = 0;
  realtime host_stretch = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      clk_core = 1;
      #(core_high);
      clk_core = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.1;
    forever begin
      clk_dfe = 1;
      #(dfe_period / 2);
      clk_dfe = 0;
      #(dfe_period / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #5.3;
    forever begin
      clk_fb = 1;
      #(dfe_period / 2);
      clk_fb = 0;
      #(dfe_period / 2);
    end
  end

  initial begin
    wait (clocks_ready);
    #3.7;
    forever begin
      clk_host = 1;
      #(HOST_PERIOD / 2);
      clk_host = 0;
      #(HOST_PERIOD / 2 + host_stretch);
      host_stretch = 0;
    end
  end

  // clk_core edges
  realtime core_edge_at = 0;

  always @(posedge clk_core) core_edge_at = $realtime;

  function automatic realtime core_edge_after(input realtime t);
    longint n = longint'($floor((t - core_edge_at) / core_period + 1e-6)) + 1;
    return core_edge_at + n * core_period;
  endfunction

  // Register port
  int acks = 0;

  always @(posedge host_ack) acks++;

  // A reset that falls on this very edge is left to the next one
  realtime host_reset_at = 0;

  always @(negedge clk_host) begin
    if (rst_host_n === 1'b0 && trial_label != "" && $realtime > host_reset_at) begin
      if (host_ack !== 1'b0) trial_fail("host_ack not low during the host reset");
      if (host_rdata !== 32'd0) trial_fail($sformatf("host_rdata 0x%0h during the host reset", host_rdata));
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
      if (++waited > 100) stop($sformatf("no host_ack for the access to 0x%0h", addr));
    end while (host_ack !== 1'b1);
    rdata = host_rdata;
    host_req = 0;
    do begin
      @(posedge clk_host);
      #2;
      if (++waited > 200) stop($sformatf("host_ack stuck high after the access to 0x%0h", addr));
    end while (host_ack !== 1'b0);
    if (acks != acks_before + 1)
      stop($sformatf("access to 0x%0h acknowledged %0d times", addr, acks - acks_before));
  endtask

  // Reads drive junk on host_wdata, so that a read taken as a write shows
  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5 ^ {4{addr}}, data);
  endtask

  // Configuration registers and their image
  logic [7:0] config_addrs[$];
  logic [7:0] other_addrs[$];
  logic [31:0] image[256];

  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    case (addr)
      A_CONTROL: return 32'h3;
      A_CAPTURE_OFFSET, A_TARGET_GAIN, A_GAIN_STEP_LIMIT: return 32'hFFFF;
      A_LAG_BASE: return 32'h7FF;
      A_QUANT_SHIFT: return 32'h0F0F;
      A_RF_HOLD: return 32'hF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] mix(input int unsigned n, input int unsigned salt);
    int unsigned x = n * 32'h9E37_79B9 ^ salt * 32'h85EB_CA6B;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x;
  endfunction

  // CAPTURE_OFFSET and LAG_BASE stay inside their clamps in every grade and lane count, so each
  // reads back as written. TARGET_GAIN never holds 0 or the trial's word, and its read ahead of
  // the trial leaves host_rdata nonzero as the reset falls.
  function automatic logic [31:0] fresh_value(input logic [7:0] addr, input int unsigned n);
    logic [31:0] value;
    int unsigned salt = addr;
    do begin
      logic [31:0] x = mix(n, salt);
      salt += 256;
      case (addr)
        A_CONTROL: value = n[0] ? 32'h3 : 32'h1;
        A_CAPTURE_OFFSET: value = 2_200 + x % 17_800;
        A_LAG_BASE: value = 100 + x % 600;
        default: value = x & field_mask(addr);
      endcase
    end while (addr != A_CONTROL && (value == image[addr] || (addr == A_TARGET_GAIN && (value == NEW_TARGET || value == 0))));
    return value;
  endfunction

  // A stray write of this value would change the register
  function automatic logic [31:0] stray_value(input logic [7:0] addr);
    logic [31:0] current = image[addr];
    case (addr)
      A_CAPTURE_OFFSET: return current < 11_000 ? current + 1_000 : current - 1_000;
      A_LAG_BASE: return current < 400 ? current + 50 : current - 50;
      default: return ~current & field_mask(addr);
    endcase
  endfunction

  function automatic string register_name(input logic [7:0] addr);
    case (addr)
      A_CONTROL: return "CONTROL";
      A_CAPTURE_OFFSET: return "CAPTURE_OFFSET";
      A_LAG_BASE: return "LAG_BASE";
      A_QUANT_SHIFT: return "QUANT_SHIFT";
      A_PEAK_THRESHOLD: return "PEAK_THRESHOLD";
      A_ENERGY_FLOOR: return "ENERGY_FLOOR";
      A_TARGET_GAIN: return "TARGET_GAIN";
      A_GAIN_STEP_LIMIT: return "GAIN_STEP_LIMIT";
      A_GAIN_LIMITS: return "GAIN_LIMITS";
      A_RF_THRESHOLDS: return "RF_THRESHOLDS";
      A_RF_HOLD: return "RF_HOLD";
      default: return $sformatf("0x%0h", addr);
    endcase
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
    image[addr] = data & field_mask(addr);
  endtask

  // Power-up
  // RF_HOLD is mapped from revision 2 (release 1.1) on, and reads 0 before it.
  task automatic power_up();
    logic [31:0] data;
    repeat (10) @(posedge clk_host);
    @(posedge clk_core);
    #1 rst_core_n = 1;
    @(posedge clk_dfe);
    #1 rst_dfe_n = 1;
    @(posedge clk_fb);
    #2 rst_fb_n = 1;
    @(posedge clk_host);
    #2 rst_host_n = 1;
    repeat (20) @(posedge clk_core);

    reg_read(A_ID, data);
    if (data !== ID_WORD) stop($sformatf("ID reads 0x%0h", data));
    reg_read(A_VERSION, data);
    $display("VERSION 0x%0h: revision %0d, %0d lanes", data, data[15:8], data[7:0]);
    config_addrs = '{A_CONTROL, A_CAPTURE_OFFSET, A_LAG_BASE, A_QUANT_SHIFT, A_PEAK_THRESHOLD, A_ENERGY_FLOOR,
                     A_TARGET_GAIN, A_GAIN_STEP_LIMIT, A_GAIN_LIMITS, A_RF_THRESHOLDS};
    if (data[15:8] >= 2) config_addrs.push_back(A_RF_HOLD);
    foreach (config_addrs[k]) begin
      if (config_addrs[k] != A_CONTROL && config_addrs[k] != A_TARGET_GAIN) other_addrs.push_back(config_addrs[k]);
      reg_read(config_addrs[k], data);
      image[config_addrs[k]] = data;
    end
  endtask

  // One trial
  // The TARGET_GAIN write is registered on the clk_host edge `phase` ahead of a clk_core edge,
  // and rst_host_n falls `offset` after that edge. The host drops host_req and puts the bus
  // word `word` on the other pins at once.
  string outcome_map[WORDS][OFFSETS];
  int other_trials = 0;

  task automatic trial(input realtime phase, input int offset_index, input int word);
    realtime offset = RESET_OFFSETS[offset_index];
    bit stray_we;
    logic [7:0] stray_addr;
    logic [31:0] stray_data;
    logic [31:0] old_target;
    logic [31:0] data;
    realtime nominal;
    realtime request_edge;
    realtime lead;
    int acks_before;
    bit was_written = 0;
    string word_name;
    trials++;
    trial_failed = 0;

    // Distinctive configuration
    foreach (config_addrs[k]) reg_write(config_addrs[k], fresh_value(config_addrs[k], trials));
    reg_read(A_TARGET_GAIN, old_target);
    if (old_target !== image[A_TARGET_GAIN])
      stop($sformatf("TARGET_GAIN reads 0x%0h after a write of 0x%0h", old_target, image[A_TARGET_GAIN]));

    // Bus word at the reset
    case (word)
      RESET_WORD: begin
        stray_we = 0;
        stray_addr = 0;
        stray_data = 0;
        word_name = "reset word";
      end
      CONTROL_WORD: begin
        stray_we = 1;
        stray_addr = A_CONTROL;
        stray_data = 0;
        word_name = "write of 0 to CONTROL";
      end
      OTHER_WORD: begin
        stray_we = 1;
        stray_addr = other_addrs[other_trials++ % other_addrs.size()];
        stray_data = stray_value(stray_addr);
        word_name = $sformatf("write of 0x%0h to %s", stray_data, register_name(stray_addr));
      end
    endcase
    trial_label = $sformatf("phase %0.3f ns, reset %0.1f ns after the edge, %s", phase, offset, word_name);

    // Phase of the registering edge
    @(posedge clk_host);
    nominal = $realtime + HOST_PERIOD;
    lead = core_edge_after(nominal) - nominal - phase;
    if (lead < 0) lead += core_period;
    host_stretch = lead;
    #2;
    host_we = 1;
    host_addr = A_TARGET_GAIN;
    host_wdata = NEW_TARGET;
    host_req = 1;
    acks_before = acks;
    @(posedge clk_host);
    request_edge = $realtime;
    if (core_edge_after(request_edge) - request_edge - phase > 0.002 ||
        core_edge_after(request_edge) - request_edge - phase < -0.002)
      stop($sformatf("%s: the first clk_core edge came %0.3f ns after the registering edge", trial_label,
                     core_edge_after(request_edge) - request_edge));

    // Host reset inside the first cycle
    #(offset);
    host_reset_at = $realtime;
    rst_host_n = 0;
    host_req = 0;
    host_we = stray_we;
    host_addr = stray_addr;
    host_wdata = stray_data;
    repeat (RESET_CYCLES) @(posedge clk_host);
    #2 rst_host_n = 1;
    repeat (5) @(posedge clk_host);
    if (acks != acks_before) trial_fail("the cut request was acknowledged");

    // Read back
    foreach (config_addrs[k]) begin
      logic [7:0] addr = config_addrs[k];
      reg_read(addr, data);
      if ($isunknown(data)) begin
        trial_fail($sformatf("%s reads 0x%0h", register_name(addr), data));
      end else if (addr == A_TARGET_GAIN) begin
        if (data == NEW_TARGET) was_written = 1;
        else if (data != old_target)
          trial_fail($sformatf("TARGET_GAIN reads 0x%0h, neither its old value 0x%0h nor 0x%0h", data, old_target,
                               NEW_TARGET));
        image[addr] = data;
      end else if (data != image[addr]) begin
        trial_fail($sformatf("%s reads 0x%0h, expected its old value 0x%0h", register_name(addr), data, image[addr]));
      end
    end
    if (!was_written && (phase >= SEEN_MARGIN ? phase : phase + core_period) <= offset - SEEN_MARGIN)
      trial_fail($sformatf("TARGET_GAIN keeps 0x%0h although a clk_core edge took the request", old_target));
    if (was_written && phase >= offset + SEEN_MARGIN)
      trial_fail("TARGET_GAIN written although the reset came before any clk_core edge");

    if (was_written) written++;
    else not_written++;
    outcome_map[word][offset_index] = {outcome_map[word][offset_index], trial_failed ? "x" : was_written ? "W" : "-"};
    trial_label = "";
  endtask

  // Watchdog
  initial begin
    wait (clocks_ready);
    #50ms;
    stop("watchdog: the run exceeded 50 ms");
  end

  initial begin
    real period_ns;
    int phases;
    if (!$value$plusargs("core_period_ns=%f", period_ns)) period_ns = 3 * PLL_PERIOD;
    if (period_ns > 3 * PLL_PERIOD - 0.001 && period_ns < 3 * PLL_PERIOD + 0.001) core_period = 3 * PLL_PERIOD;
    else if (period_ns > 2 * PLL_PERIOD - 0.001 && period_ns < 2 * PLL_PERIOD + 0.001) core_period = 2 * PLL_PERIOD;
    else stop($sformatf("+core_period_ns=%0.3f, the grades take 12.207 or 8.138", period_ns));
    phases = int'($floor((core_period - PHASE_STEP / 2) / PHASE_STEP)) + 1;
    $display("host reset bench, clk_core %0.3f ns, clk_dfe %0.3f ns, %0d phases x %0d offsets x %0d bus words",
             core_period, dfe_period, phases, OFFSETS, WORDS);
    clocks_ready = 1;
    power_up();

    for (int p = 0; p < phases; p++)
      for (int o = 0; o < OFFSETS; o++)
        for (int w = 0; w < WORDS; w++) trial(PHASE_STEP / 2 + p * PHASE_STEP, o, w);

    // Outcomes by phase, from the lowest: W written, - not written, x failed
    for (int w = 0; w < WORDS; w++)
      for (int o = 0; o < OFFSETS; o++)
        $display("  %s, reset at %4.1f ns: %s", w == RESET_WORD ? "reset word  " : w == CONTROL_WORD ? "CONTROL 0   " :
                 "other write ", RESET_OFFSETS[o], outcome_map[w][o]);
    $display("%0d trials: %0d written, %0d not written, %0d failed, in %0.2f ms", trials, written, not_written,
             failed_trials, $realtime / 1e6);
    if (failed_trials > 0)
      $display("BENCH FAIL %s (%0d of %0d trials failed)", first_failure, failed_trials, trials);
    else if (written == 0 || not_written == 0)
      $display("BENCH FAIL every trial ended %s, so the sweep did not straddle the boundary",
               written == 0 ? "not written" : "written");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
