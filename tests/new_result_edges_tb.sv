// Edge cases of the new-result flag on the RTL of releases 1.3 and 1.4 (4:3 frame, the default)
// and of release 1.5 (+core_divide=2, 2:1 frame)
module new_result_edges_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clpc_arith::*;

  localparam int RESET_WORD = 'h0_1000;
  localparam int CASES = 7;

  // Register addresses
  localparam logic [7:0] A_VERSION = 8'h01;
  localparam logic [7:0] A_CONTROL = 8'h02;
  localparam logic [7:0] A_COMMAND = 8'h03;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] A_LAG_BASE = 8'h06;
  localparam logic [7:0] A_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] A_TARGET_GAIN = 8'h0A;
  localparam logic [7:0] A_LAST_GAIN = 8'h10;
  localparam logic [7:0] A_GAIN_READBACK = 8'h11;
  localparam logic [7:0] A_LAST_RATIO = 8'h15;
  localparam logic [7:0] A_UPDATE_CYCLES = 8'h16;
  localparam logic [7:0] A_UPDATE_CYCLES_MAX = 8'h17;
  localparam logic [7:0] A_COUNT_ACCEPTED = 8'h19;
  localparam logic [7:0] A_COUNT_IGNORED = 8'h1A;
  localparam logic [7:0] A_COUNT_ABANDONED = 8'h1B;
  localparam logic [7:0] A_COUNT_UPDATES = 8'h1C;
  localparam logic [7:0] A_COUNT_LOADS = 8'h1D;
  localparam logic [7:0] A_ABANDON_CAUSE = 8'h1E;

  // Latencies of the block, placed in simulation at 20 lanes for each frame (set_grade below).
  // Every case confirms where its event landed, so a block with other latencies fails the case
  // instead of passing it unaligned. Cycles are counted as core_cycle reads them during the
  // cycle.
  int result_delay;                      // result's cycle after strobe_cycle + UPDATE_CYCLES
  int access_delay;                      // access after the cycle whose clk_host edge takes host_req
  int core_reset_delay;                  // first cycle in reset after rst_core_n falls
  int dfe_reset_edges;                   // clk_dfe edges from rst_dfe_n falling to the reset state
  int perform_lag;                       // cycles from the bridge's access pulse to the access
  localparam int SHADOW_GUESS = -2;      // first try of the STATUS read at the result
  localparam int TARGET_MARKED = 'h0140; // TARGET_GAIN that gives an abandoned measurement its own RATIO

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
    string detail = $sformatf("%0d of %0d cases passed in %0.2f ms", cases_passed, CASES, $realtime / 1e6);
    if (reason == "" && failures == 0 && cases_passed == CASES) begin
      $display("EDGES PASS %s", detail);
      $finish;
    end
    if (failed_cases != "") detail = {detail, ", failed:", failed_cases};
    if (reason != "") detail = {detail, ", ", reason};
    $display("EDGES FAIL %s", detail);
    $finish;
  endtask

  // Clocks, as in the block's own testbench: clk_core and clk_dfe from one tick of the PLL,
  // clk_core high for all but the last tick of its core_divide ticks and clk_dfe four ticks
  // long, 0.1 ns late. In the 4:3 frame (core_divide 3) edges meet every 48.828 ns; in the 2:1
  // frame (core_divide 2) every clk_dfe edge meets a clk_core edge, and clk_core is symmetric.
  real period_ns = 12.207;
  int core_divide = 3;
  int dfe_phases = 3;
  real tick_ns;
  real fb_period_ns = 16.276;
  bit clocks_ready = 0;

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

  // clk_core count. Cycle n runs from the edge that makes core_cycle n to the next one.
  longint core_cycle = 0;
  realtime core_edge_at = 0;
  realtime core_period = 0;
  event core_tick;

  // Witness on the block's own nets, since it was last cleared: the last cycle in STATE 7, and
  // the first cycle of an acknowledge at the register file, of the DFE reset state in the core
  // and of a clk_core reset. It only confirms alignment. A core reset clears every register
  // that could show where it landed, so the reset cases rest on it alone, while the abandon and
  // COMMAND cases have their proof at the register port and use it as a cross-check.
  longint witness_result = -1;
  longint witness_ack = -1;
  longint witness_dfe_reset = -1;
  longint witness_reset = -1;
  logic reset_before = 0;

  function automatic void clear_witness();
    witness_result = -1;
    witness_ack = -1;
    witness_dfe_reset = -1;
    witness_reset = -1;
  endfunction

  function automatic void expect_witness(input string label, input string first_name, input longint first_cycle,
                                         input string second_name, input longint second_cycle, input longint planned);
    if (first_cycle != planned || second_cycle != planned || planned < 0)
      fail($sformatf("%s: alignment not reached, %s in cycle %0d, %s in cycle %0d, planned %0d", label, first_name,
                     first_cycle, second_name, second_cycle, planned));
    else
      $display("  %s: witness has the %s and the %s both in clk_core cycle %0d", label, first_name, second_name,
               planned);
  endfunction

  always @(posedge clk_core) begin
    if (dut.state == 4'd7) witness_result = core_cycle;
    if (dut.access && dut.access_write && dut.access_addr == A_COMMAND && dut.access_wdata[1] && witness_ack < 0)
      witness_ack = core_cycle + perform_lag;
    if (dut.dfe_in_reset === 1'b1 && witness_dfe_reset < 0) witness_dfe_reset = core_cycle;
    if (dut.rst_core === 1'b1 && reset_before !== 1'b1) witness_reset = core_cycle;
    reset_before = dut.rst_core;
    core_cycle++;
    core_period = $realtime - core_edge_at;
    core_edge_at = $realtime;
    -> core_tick;
  end

  task automatic wait_core_until(input longint cycle);
    while (core_cycle < cycle) @(core_tick);
  endtask

  // Number of clk_core edges up to time t, t not before the last edge
  function automatic longint cycle_at(input realtime t);
    return core_cycle + longint'($floor((t - core_edge_at) / core_period));
  endfunction

  // Register port, and the clk_core cycle in which a clk_host edge first takes host_req high
  realtime host_edge_at = 0;
  longint request_cycle = 0;
  logic request_before = 0;
  int acks = 0;

  always @(posedge clk_host) begin
    host_edge_at = $realtime;
    if (host_req === 1'b1 && request_before !== 1'b1) request_cycle = core_cycle;
    request_before = host_req;
  end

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
    if (acks != acks_before + 1)
      fail($sformatf("access to 0x%0h acknowledged %0d times", addr, acks - acks_before));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    host_access(0, addr, 32'h5A5A_A5A5, data);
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
  realtime dfe_edge_at = 0;
  realtime dfe_period = 0;
  event dfe_tick;
  int slot_edge = -1;
  longint strobe_cycle = 0;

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

  // The radio scales each sample by the gain word alone and ignores the RF step. dfe_slot is
  // driven for the edge slot_edge, and strobe_cycle is the clk_core count at that edge.
  always @(posedge clk_dfe) begin
    int sample_i;
    int sample_q;
    longint gain_value;
    dfe_edge++;
    dfe_period = $realtime - dfe_edge_at;
    dfe_edge_at = $realtime;
    if (dfe_edge == slot_edge) strobe_cycle = core_cycle;
    -> dfe_tick;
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
    dfe_slot = dfe_edge + 1 == slot_edge;
    dfe_index++;
  end

  task automatic wait_dfe_until(input int target);
    while (dfe_edge < target) @(dfe_tick);
  endtask

  // Radio delay of 100 + 20/64 samples with linear interpolation, loop gain in Q16 and a 12-bit
  // ADC. The loop settles near a gain word of 0x10B8, clear of both RF thresholds.
  localparam int RADIO_DELAY = 100;
  localparam int RADIO_FRAC = 20;
  localparam longint RADIO_LOOP = 4096;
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

  // Strobes on one phase of the frame (of three in 4:3, the only one in 2:1), so that every
  // measurement takes the same number of clk_core cycles
  function automatic int next_strobe_edge();
    return dfe_edge + 2 * dfe_phases - dfe_edge % dfe_phases;
  endfunction

  task automatic strobe_at(input int target);
    slot_edge = target;
    wait_dfe_until(target);
  endtask

  // Power-up and configuration
  int lanes = 20;

  task automatic power_up();
    logic [31:0] version;
    wait_core_until(40);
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
    if (version[15:8] != 3) verdict($sformatf("VERSION revision %0d, not the RTL of release 1.3 or later", version[15:8]));
    lanes = int'(version[7:0]);
    @(posedge clk_dfe);
    streams_on = 1;
  endtask

  task automatic configure();
    reg_write(A_CAPTURE_OFFSET, OFFSET_MIN);
    reg_write(A_LAG_BASE, 40);
    reg_write(A_QUANT_SHIFT, 'h0905);
    reg_write(A_CONTROL, 1);
  endtask

  // Registers after a measurement
  typedef struct {
    logic [31:0] status;
    logic [31:0] last_gain;
    logic [31:0] readback;
    logic [31:0] ratio;
    logic [31:0] update_cycles;
    logic [31:0] update_max;
    logic [31:0] accepted;
    logic [31:0] ignored;
    logic [31:0] abandoned;
    logic [31:0] updates;
    logic [31:0] loads;
    logic [31:0] cause;
  } readout_t;

  task automatic read_registers(output readout_t r);
    reg_read(A_STATUS, r.status);
    reg_read(A_LAST_GAIN, r.last_gain);
    reg_read(A_GAIN_READBACK, r.readback);
    reg_read(A_LAST_RATIO, r.ratio);
    reg_read(A_UPDATE_CYCLES, r.update_cycles);
    reg_read(A_UPDATE_CYCLES_MAX, r.update_max);
    reg_read(A_COUNT_ACCEPTED, r.accepted);
    reg_read(A_COUNT_IGNORED, r.ignored);
    reg_read(A_COUNT_ABANDONED, r.abandoned);
    reg_read(A_COUNT_UPDATES, r.updates);
    reg_read(A_COUNT_LOADS, r.loads);
    reg_read(A_ABANDON_CAUSE, r.cause);
  endtask

  // Waits for the measurement of the last strobe to end, then reads the registers
  task automatic finish(output readout_t r);
    logic [31:0] status;
    wait_core_until(strobe_cycle + OFFSET_MIN + 2300);
    forever begin
      reg_read(A_STATUS, status);
      if (!status[4]) break;
      if (core_cycle > strobe_cycle + OFFSET_MIN + t_max(lanes) + 600)
        verdict($sformatf("measurement still busy (STATE %0d)", status[3:0]));
      wait_core_until(core_cycle + 64);
    end
    read_registers(r);
  endtask

  // The result of a measurement must be the gain update of clpc_arith from the block's own
  // RATIO and read-back word
  function automatic int expected_gain(input readout_t r);
    config_t c = default_config();
    int gain;
    int step;
    c.gain_old = int'(r.readback[15:0]);
    c.step_old = int'(r.readback[21:16]);
    update_gain(r.ratio, c, gain, step);
    return (step << 16) | gain;
  endfunction

  // Length of the last measurement, and the offset from it where a request lands on the result
  int update_guess = 0;
  int shadow_at = SHADOW_GUESS;
  bit shadow_found = 0;

  task automatic measure(input string label, output readout_t r);
    logic [31:0] updates;
    reg_read(A_COUNT_UPDATES, updates);
    strobe_at(next_strobe_edge());
    finish(r);
    if (r.updates != updates + 1) fail({label, ": no result"});
    if (r.status[9] !== 1'b1) fail({label, ": NEW_RESULT 0 after a result"});
    update_guess = int'(r.update_cycles);
    expect_equal({label, ": LAST_GAIN"}, r.last_gain, expected_gain(r));
  endtask

  // A strobe on the usual phase, the first for which a clk_host edge takes a request in the
  // clk_core cycle `offset` from strobe_cycle + update_guess, at least 1 ns from either
  // clk_core edge of that cycle
  task automatic plan_request(input int offset, output int strobe_edge, output longint strobe_count,
                              output realtime request_edge, output longint request_count);
    realtime strobe_time;
    realtime cycle_start;
    strobe_edge = next_strobe_edge();
    forever begin
      strobe_time = dfe_edge_at + (strobe_edge - dfe_edge) * dfe_period;
      strobe_count = cycle_at(strobe_time);
      request_count = strobe_count + update_guess + offset;
      cycle_start = core_edge_at + (request_count - core_cycle) * core_period;
      request_edge = host_edge_at + $ceil((cycle_start + 1.0 - host_edge_at) / 25.0) * 25.0;
      if (request_edge <= cycle_start + core_period - 1.0) break;
      strobe_edge += dfe_phases;
    end
  endtask

  // One measurement with an access taken in a planned cycle near its result. Returns where the
  // request was taken, counted from strobe_cycle + UPDATE_CYCLES.
  task automatic placed_access(input int offset, input bit we, input logic [31:0] wdata, input string label,
                               output int landed, output logic [31:0] data, output readout_t r);
    int strobe_edge;
    longint strobe_count;
    realtime request_edge;
    longint request_count;
    longint seen;
    plan_request(offset, strobe_edge, strobe_count, request_edge, request_count);
    strobe_at(strobe_edge);
    if (strobe_cycle != strobe_count)
      fail($sformatf("%s: strobe taken in clk_core cycle %0d, planned %0d", label, strobe_cycle, strobe_count));

    // The port is idle, so the request rises 2 ns after the clk_host edge before request_edge
    if (request_edge - 30.0 < $realtime) verdict({label, ": planned request already passed"});
    #(request_edge - 30.0 - $realtime);
    if (we) reg_write(A_COMMAND, wdata);
    else reg_read(A_STATUS, data);
    seen = request_cycle;
    if (seen != request_count)
      fail($sformatf("%s: request taken in clk_core cycle %0d, planned %0d", label, seen, request_count));
    finish(r);
    landed = int'(seen - strobe_cycle - longint'(r.update_cycles));
    update_guess = int'(r.update_cycles);
  endtask

  // STATUS reads placed a cycle apart until one shows STATE 7, the cycle of the result. A
  // COMMAND write taken at the same offset is performed in that cycle too.
  task automatic find_result_cycle();
    readout_t r;
    logic [31:0] status;
    int offset = SHADOW_GUESS;
    int landed;
    for (int tries = 1; tries <= 6 && !shadow_found; tries++) begin
      placed_access(offset, 0, 0, "STATUS read at the result", landed, status, r);
      $display("  STATUS read taken at %0d from strobe + UPDATE_CYCLES: STATE %0d", landed, status[3:0]);
      if (status[4] && status[3:0] == 7) begin
        shadow_at = landed;
        shadow_found = 1;
      end else if (status[4]) begin
        offset = landed + 1;
      end else begin
        offset = landed - 1;
      end
    end
    if (!shadow_found) verdict("no STATUS read landed in the result's cycle");
  endtask

  // Cases
  int case_failures;
  string case_name;
  string until_case = "";

  task automatic begin_case(input string name, input string what);
    case_name = name;
    case_failures = failures;
    $display("case %s: %s", name, what);
  endtask

  task automatic end_case(input string note = "");
    cases_run++;
    if (failures == case_failures) begin
      cases_passed++;
      $display("CASE %s: PASS%s", case_name, note);
    end else begin
      failed_cases = {failed_cases, " ", case_name};
      $display("CASE %s: FAIL (%0d failed checks)%s", case_name, failures - case_failures, note);
    end
    if (case_name == until_case) verdict({"stopped after case ", case_name});
  endtask

  task automatic expect_flag(input string label, input bit expected);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (status[9] !== expected) fail($sformatf("%s: NEW_RESULT is %0d, expected %0d", label, status[9], expected));
  endtask

  // An abandon in the result's cycle. A DFE reset that the core first sees in the measurement's
  // STATE 7 cycle abandons it with cause 3, so no result is recorded and NEW_RESULT keeps its
  // value. The measurement runs with its own TARGET_GAIN, so that its RATIO differs from the
  // last one. The block writes LAST_RATIO as a measurement enters STATE 7 and LAST_GAIN as it
  // leaves it, so a new LAST_RATIO beside the old LAST_GAIN places the abandon in that cycle.
  task automatic abandon_at_result(input bit flag_before);
    readout_t earlier;
    readout_t r;
    int strobe_edge;
    int reset_edge;
    longint result_count;
    string label = $sformatf("abandon with NEW_RESULT %0d", flag_before);

    if (!flag_before) reg_write(A_COMMAND, 2);
    read_registers(earlier);
    if (earlier.status[9] !== flag_before)
      fail($sformatf("%s: NEW_RESULT %0d before the trial", label, earlier.status[9]));
    reg_write(A_TARGET_GAIN, TARGET_MARKED);

    // The strobe, and a clk_dfe edge whose reset reaches the core in the result's cycle
    strobe_edge = next_strobe_edge();
    result_count = cycle_at(dfe_edge_at + (strobe_edge - dfe_edge) * dfe_period) + update_guess + result_delay;
    reset_edge = -1;
    for (int candidate = strobe_edge; candidate < strobe_edge + 16000; candidate++) begin
      if (cycle_at(dfe_edge_at + (candidate + dfe_reset_edges - dfe_edge) * dfe_period) + 1 == result_count) begin
        reset_edge = candidate;
        break;
      end
    end
    if (reset_edge < 0) begin
      fail({label, ": no clk_dfe edge reaches the result's cycle"});
      return;
    end
    clear_witness();
    strobe_at(strobe_edge);
    wait_dfe_until(reset_edge);
    #1.5 rst_dfe_n = 0;
    wait_dfe_until(reset_edge + 10);
    #0.5 rst_dfe_n = 1;
    finish(r);
    reg_write(A_TARGET_GAIN, 'h100);

    // Alignment
    if (r.ratio == earlier.ratio)
      fail({label, ": alignment not reached, LAST_RATIO unchanged, so the abandon came before the result's cycle"});
    else if (r.updates != earlier.updates)
      fail({label, ": alignment not reached, COUNT_UPDATES moved, so the reset came after the result's cycle"});
    else
      $display("  %s: LAST_RATIO %0d is new and LAST_GAIN 0x%0h old, so the abandon landed in the result's cycle",
               label, r.ratio, r.last_gain);
    expect_witness(label, "DFE reset", witness_dfe_reset, "result", witness_result, result_count);

    if (r.status[9] !== flag_before)
      fail($sformatf("%s: NEW_RESULT is %0d, expected %0d", label, r.status[9], flag_before));
    expect_equal({label, ": ABANDON_CAUSE"}, r.cause, 1 << CAUSE_DFE_RESET);
    expect_equal({label, ": COUNT_ABANDONED"}, r.abandoned, earlier.abandoned + 1);
    expect_equal({label, ": COUNT_UPDATES"}, r.updates, earlier.updates);
    expect_equal({label, ": LAST_GAIN"}, r.last_gain, earlier.last_gain);
    expect_equal({label, ": UPDATE_CYCLES"}, r.update_cycles, earlier.update_cycles);
    expect_equal({label, ": SHADOW_PENDING"}, r.status[5], 0);
  endtask

  // COMMAND 3 in the result's cycle. The counters are cleared, and the result still sets
  // NEW_RESULT. The write is taken at the offset where a STATUS read showed STATE 7.
  readout_t command_before;
  readout_t command_after;

  task automatic command_at_result();
    logic [31:0] unused;
    int landed;
    string label = "COMMAND 3 in the result's cycle";
    read_registers(command_before);
    if (command_before.accepted == 0 || command_before.abandoned == 0)
      fail({label, ": counters already clear before the trial"});
    clear_witness();
    placed_access(shadow_at, 1, 3, label, landed, unused, command_after);
    if (landed != shadow_at)
      fail($sformatf("%s: alignment not reached, the write was taken at %0d, STATE 7 at %0d", label, landed,
                     shadow_at));
    else
      $display("  %s: the write was taken at %0d, where a STATUS read showed STATE 7", label, landed);
    expect_witness(label, "COMMAND write", witness_ack, "result", witness_result,
                   strobe_cycle + longint'(command_after.update_cycles) + result_delay);

    if (command_after.status[9] !== 1'b1) fail({label, ": NEW_RESULT is 0, expected 1 (the result wins)"});
    expect_equal({label, ": LAST_GAIN"}, command_after.last_gain, expected_gain(command_after));
    if (command_after.last_gain == command_before.last_gain && command_after.ratio == command_before.ratio)
      fail({label, ": no new result"});
    expect_equal({label, ": COUNT_ACCEPTED"}, command_after.accepted, 0);
    expect_equal({label, ": COUNT_IGNORED"}, command_after.ignored, 0);
    expect_equal({label, ": COUNT_ABANDONED"}, command_after.abandoned, 0);
    expect_equal({label, ": COUNT_LOADS"}, command_after.loads, 0);

    // The flag is an ordinary set, which the next acknowledge clears
    reg_write(A_COMMAND, 2);
    expect_flag({label, ", then ACK_RESULT"}, 0);
  endtask

  // The result's own count. The interface does not say in which cycle COUNT_UPDATES counts a
  // result. We take it to count in the result's cycle, which the interface calls the shadow
  // write, and there a clear wins over a count: the result is not counted, and its
  // UPDATE_CYCLES does not reach UPDATE_CYCLES_MAX.
  task automatic command_counts();
    string label = "COMMAND 3 in the result's cycle";
    expect_equal({label, ": COUNT_UPDATES"}, command_after.updates, 1);
    expect_equal({label, ": UPDATE_CYCLES_MAX"}, command_after.update_max, command_after.update_cycles);
  endtask

  // Registers that show a complete clk_core reset
  task automatic expect_reset_values(input string label);
    readout_t r;
    logic [31:0] data;
    read_registers(r);
    expect_equal({label, ": STATUS without the reset flags"}, r.status & 'h33F, 0);
    expect_equal({label, ": LAST_GAIN"}, r.last_gain, RESET_WORD);
    expect_equal({label, ": LAST_RATIO"}, r.ratio, 0);
    expect_equal({label, ": UPDATE_CYCLES"}, r.update_cycles, 0);
    expect_equal({label, ": COUNT_ACCEPTED"}, r.accepted, 0);
    expect_equal({label, ": COUNT_UPDATES"}, r.updates, 0);
    reg_read(A_CONTROL, data);
    expect_equal({label, ": CONTROL"}, data, 0);
    reg_read(A_CAPTURE_OFFSET, data);
    expect_equal({label, ": CAPTURE_OFFSET"}, data, OFFSET_MIN);
  endtask

  // Reset pulse on rst_core_n: it falls 1 ns after the edge of cycle `first - core_reset_delay`
  // and stays low for `edges` clk_core edges
  task automatic core_reset(input longint first, input int edges);
    wait_core_until(first - core_reset_delay);
    #1 rst_core_n = 0;
    wait_core_until(first - core_reset_delay + edges);
    #1 rst_core_n = 1;
  endtask

  // A clk_core reset in the result's cycle wins, and the first access performed after it reads
  // NEW_RESULT as 0. A reset of four edges or more hides what that cycle did behind its later
  // cycles, so we also hold the pin low for a single edge, which keeps the block in reset for
  // that cycle alone. A pulse that short may reset the domain completely or not at all. This
  // one does reset it, as the witness shows, so every register must read its reset value.
  task automatic reset_at_result(input int edges, input bit flag_before);
    logic [31:0] status;
    longint result_count;
    int strobe_edge;
    string label = edges == 1 ? "one-cycle core reset in the result's cycle" : "core reset in the result's cycle";

    if (!flag_before) reg_write(A_COMMAND, 2);
    expect_flag({label, ": before the trial"}, flag_before);
    strobe_edge = next_strobe_edge();
    clear_witness();
    strobe_at(strobe_edge);
    result_count = strobe_cycle + update_guess + result_delay;
    fork
      core_reset(result_count, edges);
      begin
        // Raised while the reset is on, so performed as the first access after it
        wait_core_until(result_count - 1);
        reg_read(A_STATUS, status);
      end
    join
    expect_witness(label, "core reset", witness_reset, "result", witness_result, result_count);
    if (status[9] !== 1'b0) fail({label, ": first STATUS read after the reset shows NEW_RESULT 1"});
    expect_equal({label, ": first STATUS read after the reset, STATE"}, status[3:0], 0);
    expect_reset_values(label);
    configure();
  endtask

  // A clk_core reset in the cycle of an acknowledge wins, and NEW_RESULT reads 0 after it. The
  // request waits out the reset, is performed after it and is acknowledged once. A result
  // after the reset sets the flag again.
  task automatic reset_at_acknowledge();
    readout_t r;
    realtime request_edge;
    realtime cycle_start;
    longint request_count;
    string label = "core reset in the cycle of ACK_RESULT";

    measure({label, ": result before"}, r);
    if (r.status[9] !== 1'b1) fail({label, ": NEW_RESULT 0 before the trial"});

    // A clk_host edge at least 1 ns inside a clk_core cycle some way ahead
    request_count = core_cycle + 20;
    forever begin
      cycle_start = core_edge_at + (request_count - core_cycle) * core_period;
      request_edge = host_edge_at + $ceil((cycle_start + 1.0 - host_edge_at) / 25.0) * 25.0;
      if (request_edge <= cycle_start + core_period - 1.0) break;
      request_count++;
    end
    #(request_edge - 30.0 - $realtime);
    clear_witness();
    fork
      reg_write(A_COMMAND, 2);
      core_reset(request_count + access_delay, 6);
    join
    if (request_cycle != request_count)
      fail($sformatf("%s: request taken in clk_core cycle %0d, planned %0d", label, request_cycle, request_count));
    expect_witness(label, "core reset", witness_reset, "acknowledge", witness_ack, request_count + access_delay);
    expect_flag({label, ": first read after the reset"}, 0);
    expect_reset_values(label);

    configure();
    measure({label, ": result after"}, r);
    if (r.status[9] !== 1'b1) fail({label, ": a result after the reset left NEW_RESULT 0"});
    reg_write(A_COMMAND, 2);
    expect_flag({label, ": acknowledge after the reset"}, 0);
  endtask

  task automatic run_cases();
    readout_t r;

    measure("first result", r);
    find_result_cycle();
    $display("  result's cycle: a request taken at %0d from strobe + UPDATE_CYCLES (%0d) lands on it", shadow_at,
             update_guess);

    begin_case("abandon_clear", "an abandon in the result's cycle leaves NEW_RESULT at 0");
    measure("result before", r);
    abandon_at_result(0);
    end_case();

    begin_case("abandon_set", "an abandon in the result's cycle leaves NEW_RESULT at 1");
    measure("result before", r);
    abandon_at_result(1);
    end_case();

    begin_case("command3", "COMMAND 3 in the result's cycle clears the counters, and the result sets NEW_RESULT");
    command_at_result();
    end_case();

    begin_case("command3_counts", "COMMAND 3 in the result's cycle leaves the result counted, as NEW_RESULT shows it");
    command_counts();
    end_case($sformatf(" (COUNT_UPDATES %0d, UPDATE_CYCLES_MAX %0d, UPDATE_CYCLES %0d)", command_after.updates,
                       command_after.update_max, command_after.update_cycles));

    begin_case("reset_result", "a core reset of 6 edges whose first cycle is the result's clears NEW_RESULT");
    measure("result before", r);
    reset_at_result(6, 1);
    end_case();

    begin_case("reset_pulse", "a one-cycle core reset in the result's cycle wins, NEW_RESULT stays 0");
    measure("result before", r);
    reset_at_result(1, 0);
    end_case();

    begin_case("reset_ack", "a core reset in the cycle of ACK_RESULT clears NEW_RESULT");
    reset_at_acknowledge();
    end_case();
  endtask

  // Frame and latencies. core_divide 3 is the 4:3 frame of releases 1.3 and 1.4, and 2 the
  // 2:1 frame of release 1.5, whose RTL has its own latencies.
  function automatic bit set_grade();
    if (core_divide == 3) begin
      dfe_phases = 3;
      result_delay = 1;
      access_delay = 3;
      core_reset_delay = 3;
      dfe_reset_edges = 4;
      perform_lag = 0;
    end else if (core_divide == 2) begin
      // The registered address decode performs an access in the cycle after the bridge's
      // pulse, and the strobe's extra cycle in ref_tap puts the result a cycle later.
      dfe_phases = 1;
      result_delay = 2;
      access_delay = 4;
      core_reset_delay = 3;
      dfe_reset_edges = 4;
      perform_lag = 1;
    end else begin
      $display("EDGES FAIL core_divide %0d, not 2 or 3", core_divide);
      return 0;
    end
    if (period_ns < 0.99 * core_divide * 4.069 || period_ns > 1.01 * core_divide * 4.069) begin
      $display("EDGES FAIL period_ns %0.3f is not %0d PLL periods", period_ns, core_divide);
      return 0;
    end
    return 1;
  endfunction

  // Watchdog
  localparam longint LIMIT_NS = 10_000_000;

  initial begin
    wait (clocks_ready);
    #(LIMIT_NS * 1.0);
    verdict($sformatf("watchdog: the run exceeded %0d ns", LIMIT_NS));
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    void'($value$plusargs("core_divide=%d", core_divide));
    // The fault test stops after the last case that it expects to fail
    void'($value$plusargs("until=%s", until_case));
    if (!set_grade()) begin
      $finish;
    end else begin
      tick_ns = period_ns / core_divide;
      clocks_ready = 1;
      $display("new_result edges, clk_core %0.3f ns (PLL / %0d)", period_ns, core_divide);
      power_up();
      configure();
      run_cases();
      if (cases_run != CASES) verdict($sformatf("%0d cases run, expected %0d", cases_run, CASES));
      verdict();
    end
  end

endmodule
