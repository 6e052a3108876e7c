// Register map of the host port: configuration, status, results, counters and the window port.
// An access arrives as a one-cycle pulse and is answered with done and the read
// word, one cycle later for every register except WINDOW_DATA, which waits for
// the SRAM read of the host window.
module regfile #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        access,
    input  logic        access_write,
    input  logic [7:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,

    output logic        window_read,
    output logic [9:0]  window_addr,
    input  logic        window_valid,
    input  logic [23:0] window_data,

    output logic        enable,
    output logic        open_loop,
    output logic [15:0] capture_offset,
    output logic [10:0] lag_base,
    output logic [3:0]  fb_shift,
    output logic [3:0]  ref_shift,
    output logic [31:0] peak_threshold,
    output logic [31:0] energy_floor,
    output logic [15:0] target_gain,
    output logic [15:0] step_limit,
    output logic [15:0] gain_min,
    output logic [15:0] gain_max,
    output logic [15:0] rf_low,
    output logic [15:0] rf_high,

    input  logic [3:0]  state,
    input  logic        shadow_pending,
    input  logic        dfe_in_reset,
    input  logic        fb_in_reset,
    input  logic        host_bank,
    input  logic [7:0]  host_seq,
    input  logic [7:0]  seq,
    input  logic [21:0] last_gain,
    input  logic [21:0] gain_readback,
    input  logic [17:0] last_delay,
    input  logic [31:0] last_peak,
    input  logic [31:0] last_energy,
    input  logic [31:0] last_ratio,
    input  logic [15:0] update_cycles,
    input  logic [15:0] search_cycles,
    input  logic [8:0]  abandon_cause,
    input  logic [31:0] capture_stamp,

    input  logic        update_recorded,
    input  logic        count_accepted,
    input  logic        count_ignored,
    input  logic        count_abandoned,
    input  logic        count_updates,
    input  logic        count_loads
);

  // Offset limits
  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int T_MAX = 2048 + PASSES * (1023 + LANES) + 1536;
  localparam int OFFSET_MIN = 1400;
  localparam int OFFSET_MAX = 40960 - T_MAX - 256;
  localparam int LAG_BASE_MIN = 2;
  localparam int LAG_BASE_MAX = 767;

  // Word addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CAPTURE_OFFSET = 8'h05;
  localparam logic [7:0] ADDR_LAG_BASE = 8'h06;
  localparam logic [7:0] ADDR_QUANT_SHIFT = 8'h07;
  localparam logic [7:0] ADDR_PEAK_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_ENERGY_FLOOR = 8'h09;
  localparam logic [7:0] ADDR_TARGET_GAIN = 8'h0A;
  localparam logic [7:0] ADDR_GAIN_STEP_LIMIT = 8'h0B;
  localparam logic [7:0] ADDR_GAIN_LIMITS = 8'h0C;
  localparam logic [7:0] ADDR_RF_THRESHOLDS = 8'h0D;
  localparam logic [7:0] ADDR_LAST_GAIN = 8'h10;
  localparam logic [7:0] ADDR_GAIN_READBACK = 8'h11;
  localparam logic [7:0] ADDR_LAST_DELAY = 8'h12;
  localparam logic [7:0] ADDR_LAST_PEAK = 8'h13;
  localparam logic [7:0] ADDR_LAST_ENERGY = 8'h14;
  localparam logic [7:0] ADDR_LAST_RATIO = 8'h15;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h16;
  localparam logic [7:0] ADDR_UPDATE_CYCLES_MAX = 8'h17;
  localparam logic [7:0] ADDR_SEARCH_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_COUNT_ACCEPTED = 8'h19;
  localparam logic [7:0] ADDR_COUNT_IGNORED = 8'h1A;
  localparam logic [7:0] ADDR_COUNT_ABANDONED = 8'h1B;
  localparam logic [7:0] ADDR_COUNT_UPDATES = 8'h1C;
  localparam logic [7:0] ADDR_COUNT_LOADS = 8'h1D;
  localparam logic [7:0] ADDR_ABANDON_CAUSE = 8'h1E;
  localparam logic [7:0] ADDR_CAPTURE_STAMP = 8'h1F;
  localparam logic [7:0] ADDR_WINDOW_ADDR = 8'h20;
  localparam logic [7:0] ADDR_WINDOW_DATA = 8'h21;

  logic        write;
  logic        clear_counters;
  logic        window_wait;
  logic [15:0] accepted;
  logic [15:0] ignored;
  logic [15:0] abandoned;
  logic [15:0] updates;
  logic [15:0] loads;
  logic [15:0] update_cycles_max;
  logic [31:0] read_word;
  logic [15:0] offset_written;
  logic [10:0] lag_written;

  assign write = access & access_write;
  assign clear_counters = write & (access_addr == ADDR_COMMAND) & access_wdata[0];

  // Clamps on write
  assign offset_written = access_wdata[15:0] < 16'(OFFSET_MIN) ? 16'(OFFSET_MIN)
                        : access_wdata[15:0] > 16'(OFFSET_MAX) ? 16'(OFFSET_MAX)
                        : access_wdata[15:0];
  assign lag_written = access_wdata[10:0] < 11'(LAG_BASE_MIN) ? 11'(LAG_BASE_MIN)
                     : access_wdata[10:0] > 11'(LAG_BASE_MAX) ? 11'(LAG_BASE_MAX)
                     : access_wdata[10:0];

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      open_loop <= 1'b0;
      capture_offset <= 16'(OFFSET_MIN);
      lag_base <= 11'(LAG_BASE_MIN);
      fb_shift <= 4'd0;
      ref_shift <= 4'd6;
      peak_threshold <= 32'h0000_0100;
      energy_floor <= 32'h0000_0100;
      target_gain <= 16'h0100;
      step_limit <= 16'h0200;
      gain_min <= 16'h0400;
      gain_max <= 16'hF000;
      rf_low <= 16'h0800;
      rf_high <= 16'h2000;
    end else if (write) begin
      case (access_addr)
        ADDR_CONTROL: begin
          enable <= access_wdata[0];
          open_loop <= access_wdata[1];
        end
        ADDR_CAPTURE_OFFSET: begin
          capture_offset <= offset_written;
        end
        ADDR_LAG_BASE: begin
          lag_base <= lag_written;
        end
        ADDR_QUANT_SHIFT: begin
          fb_shift <= access_wdata[3:0];
          ref_shift <= access_wdata[11:8];
        end
        ADDR_PEAK_THRESHOLD: begin
          peak_threshold <= access_wdata;
        end
        ADDR_ENERGY_FLOOR: begin
          energy_floor <= access_wdata;
        end
        ADDR_TARGET_GAIN: begin
          target_gain <= access_wdata[15:0];
        end
        ADDR_GAIN_STEP_LIMIT: begin
          step_limit <= access_wdata[15:0];
        end
        ADDR_GAIN_LIMITS: begin
          gain_min <= access_wdata[15:0];
          gain_max <= access_wdata[31:16];
        end
        ADDR_RF_THRESHOLDS: begin
          rf_low <= access_wdata[15:0];
          rf_high <= access_wdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Counters
  // A clear in the same cycle as an event wins, so that event is not counted.
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      accepted <= '0;
      ignored <= '0;
      abandoned <= '0;
      updates <= '0;
      loads <= '0;
      update_cycles_max <= '0;
    end else begin
      accepted <= accepted + 16'(count_accepted);
      ignored <= ignored + 16'(count_ignored);
      abandoned <= abandoned + 16'(count_abandoned);
      updates <= updates + 16'(count_updates);
      loads <= loads + 16'(count_loads);
      if (update_recorded && update_cycles > update_cycles_max) begin
        update_cycles_max <= update_cycles;
      end
    end
  end

  // Window port
  assign window_read = access & ~access_write & (access_addr == ADDR_WINDOW_DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_addr <= '0;
      window_wait <= 1'b0;
    end else begin
      if (window_read) begin
        window_wait <= 1'b1;
      end else if (window_valid) begin
        window_wait <= 1'b0;
      end
      if (write && access_addr == ADDR_WINDOW_ADDR) begin
        window_addr <= access_wdata[9:0];
      end else if (window_wait && window_valid) begin
        window_addr <= window_addr + 1'b1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (access_addr)
      ADDR_ID:                read_word = 32'h434C_5043;
      ADDR_VERSION:           read_word = {16'd0, 8'd1, 8'(LANES)};
      ADDR_CONTROL:           read_word = {30'd0, open_loop, enable};
      ADDR_STATUS:            read_word = {seq, host_seq, 7'd0, host_bank, fb_in_reset, dfe_in_reset,
                                           shadow_pending, state != 4'd0, state};
      ADDR_CAPTURE_OFFSET:    read_word = {16'd0, capture_offset};
      ADDR_LAG_BASE:          read_word = {21'd0, lag_base};
      ADDR_QUANT_SHIFT:       read_word = {20'd0, ref_shift, 4'd0, fb_shift};
      ADDR_PEAK_THRESHOLD:    read_word = peak_threshold;
      ADDR_ENERGY_FLOOR:      read_word = energy_floor;
      ADDR_TARGET_GAIN:       read_word = {16'd0, target_gain};
      ADDR_GAIN_STEP_LIMIT:   read_word = {16'd0, step_limit};
      ADDR_GAIN_LIMITS:       read_word = {gain_max, gain_min};
      ADDR_RF_THRESHOLDS:     read_word = {rf_high, rf_low};
      ADDR_LAST_GAIN:         read_word = {10'd0, last_gain};
      ADDR_GAIN_READBACK:     read_word = {10'd0, gain_readback};
      ADDR_LAST_DELAY:        read_word = {14'd0, last_delay};
      ADDR_LAST_PEAK:         read_word = last_peak;
      ADDR_LAST_ENERGY:       read_word = last_energy;
      ADDR_LAST_RATIO:        read_word = last_ratio;
      ADDR_UPDATE_CYCLES:     read_word = {16'd0, update_cycles};
      ADDR_UPDATE_CYCLES_MAX: read_word = {16'd0, update_cycles_max};
      ADDR_SEARCH_CYCLES:     read_word = {16'd0, search_cycles};
      ADDR_COUNT_ACCEPTED:    read_word = {16'd0, accepted};
      ADDR_COUNT_IGNORED:     read_word = {16'd0, ignored};
      ADDR_COUNT_ABANDONED:   read_word = {16'd0, abandoned};
      ADDR_COUNT_UPDATES:     read_word = {16'd0, updates};
      ADDR_COUNT_LOADS:       read_word = {16'd0, loads};
      ADDR_ABANDON_CAUSE:     read_word = {23'd0, abandon_cause};
      ADDR_CAPTURE_STAMP:     read_word = capture_stamp;
      ADDR_WINDOW_ADDR:       read_word = {22'd0, window_addr};
      default:                read_word = '0;
    endcase
  end

  // Answer
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access & ~window_read) | (window_wait & window_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (window_wait && window_valid) begin
      access_rdata <= {8'd0, window_data};
    end else if (access) begin
      access_rdata <= access_write ? 32'd0 : read_word;
    end
  end

endmodule
