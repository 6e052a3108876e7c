// Measurement sequencer: one measurement per accepted slot strobe.
// It waits CAPTURE_OFFSET cycles, starts the capture, streams the correlator passes
// and the least-squares pass out of the SRAMs, starts refine and gain_update in turn
// and writes the shadow register. At each step it checks for the abandon causes, and
// it keeps the result, status and cycle registers that the register map shows.
module sequencer #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst,

    // Crossings
    input  logic        strobe,
    input  logic        dfe_in_reset,
    input  logic        fb_in_reset,
    input  logic        load,
    input  logic [15:0] dfe_gain,
    input  logic [5:0]  dfe_rf_step,
    output logic        core_in_reset,

    // Configuration
    input  logic        enable,
    input  logic        open_loop,
    input  logic [15:0] capture_offset,
    input  logic [10:0] lag_base,
    input  logic [3:0]  fb_shift,
    input  logic [3:0]  ref_shift,
    input  logic [31:0] peak_threshold,
    input  logic [31:0] energy_floor,
    input  logic [15:0] target_gain,
    input  logic [15:0] step_limit,
    input  logic [15:0] gain_min,
    input  logic [15:0] gain_max,
    input  logic [15:0] rf_low,
    input  logic [15:0] rf_high,

    // Configuration of the running measurement
    output logic [3:0]  active_fb_shift,
    output logic [3:0]  active_ref_shift,
    output logic [31:0] active_peak_threshold,
    output logic [15:0] active_target_gain,
    output logic [15:0] active_step_limit,
    output logic [15:0] active_gain_min,
    output logic [15:0] active_gain_max,
    output logic [15:0] active_rf_low,
    output logic [15:0] active_rf_high,

    // Memory
    output logic        capture_start,
    output logic        ring_release,
    input  logic        fresh,
    input  logic        ref_full,
    input  logic        fb_full,
    input  logic        gap_seen,
    input  logic [15:0] ref_stamp,
    input  logic [15:0] fb_stamp,
    output logic        stream_valid,
    output logic [10:0] stream_ref_offset,
    output logic        stream_fb_read,
    output logic [9:0]  stream_fb_index,
    output logic [3:0]  stream_tag,

    // Datapath
    output logic        peak_start,
    input  logic        peak_done,
    input  logic [7:0]  peak_index,
    input  logic [31:0] peak_mag,
    input  logic        peak_below_threshold,
    input  logic        peak_edge_lag,
    output logic        refine_start,
    input  logic        refine_done,
    input  logic signed [6:0] refine_fraction,
    output logic        ls_start,
    output logic [5:0]  farrow_t,
    input  logic        ls_done,
    input  logic [31:0] ls_energy,
    output logic        gain_start,
    output logic [15:0] gain_old,
    output logic [5:0]  step_old,
    input  logic        gain_done,
    input  logic        gain_zero_magnitude,
    input  logic [31:0] gain_ratio,
    input  logic [15:0] gain_new,
    input  logic [5:0]  step_new,
    output logic        shadow_write,
    output logic        shadow_cancel,
    output logic        load_seen,
    input  logic        shadow_pending,

    // Clock gates
    output logic        corr_clock_enable,
    output logic        ls_clock_enable,
    output logic        divider_clock_enable,

    // Status and results
    output logic [3:0]  state,
    output logic [7:0]  seq,
    output logic [7:0]  host_seq,
    output logic [21:0] last_gain,
    output logic [21:0] gain_readback,
    output logic [17:0] last_delay,
    output logic [31:0] last_peak,
    output logic [31:0] last_energy,
    output logic [31:0] last_ratio,
    output logic [15:0] update_cycles,
    output logic [15:0] search_cycles,
    output logic [8:0]  abandon_cause,
    output logic [31:0] capture_stamp,
    output logic        update_recorded,
    output logic        count_accepted,
    output logic        count_ignored,
    output logic        count_abandoned,
    output logic        count_updates,
    output logic        count_loads
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int PASS_BEATS = 1023 + LANES;
  localparam int LS_BEATS = 1027;
  localparam int CAPTURE_LIMIT = 2048;
  localparam int DRAIN = 63;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] OFFSET = 4'd1;
  localparam logic [3:0] CAPTURE = 4'd2;
  localparam logic [3:0] SEARCH = 4'd3;
  localparam logic [3:0] REFINE = 4'd4;
  localparam logic [3:0] LEAST_SQUARES = 4'd5;
  localparam logic [3:0] GAIN = 4'd6;
  localparam logic [3:0] SHADOW = 4'd7;

  // Stream tag bits
  localparam int TAG_LS = 3;
  localparam int TAG_FIRST = 2;
  localparam int TAG_LAST = 1;
  localparam int TAG_PAIR = 0;

  logic        active_open_loop;
  logic [10:0] active_lag_base;
  logic [31:0] active_energy_floor;
  logic        energy_low;
  logic        energy_checked;

  logic [15:0] offset_count;
  logic [11:0] capture_timer;
  logic [15:0] update_count;
  logic [15:0] search_count;
  logic        issuing;
  logic        ls_mode;
  logic        ls_setup;
  logic [10:0] beat;
  logic [4:0]  pass;
  logic [17:0] delay;
  logic signed [18:0] delay_negated;
  logic [17:0] delay_found;

  logic        load_capture;
  logic        load_last;
  logic [21:0] gain_in_force;

  logic [8:0]  cause;
  logic        abandon;
  logic        cancel;
  logic        measuring;
  logic [5:0]  corr_hold;
  logic [5:0]  ls_hold;
  logic [5:0]  divider_hold;

  // Core reset state for clk_dfe
  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Copies of clk_dfe flops
  // Plain copies with nothing in front of them, because the crossing has 3.8 ns.
  always_ff @(posedge clk) begin
    load_capture <= load;
    load_last <= load_capture;
    gain_in_force <= {dfe_rf_step, dfe_gain};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= load_capture & ~load_last;
    end
  end

  assign count_loads = load_seen;

  // Abandon checks
  // Only one cause is raised, the lowest numbered one found in the cycle.
  assign measuring = state != IDLE && state != OFFSET;

  always_comb begin
    cause = '0;
    if (state == OFFSET && offset_count == 16'd0 && !fresh) begin
      cause[0] = 1'b1;
    end else if (state == CAPTURE && capture_timer == 12'(CAPTURE_LIMIT) && !(fb_full && ref_full)) begin
      cause[1] = 1'b1;
    end else if (state == CAPTURE && (fb_in_reset || (capture_timer != 12'd0 && gap_seen))) begin
      cause[2] = 1'b1;
    end else if (measuring && dfe_in_reset) begin
      cause[3] = 1'b1;
    end else if (state == SEARCH && peak_done && peak_below_threshold) begin
      cause[4] = 1'b1;
    end else if (state == SEARCH && peak_done && peak_edge_lag) begin
      cause[5] = 1'b1;
    end else if (state == GAIN && energy_checked && energy_low) begin
      cause[7] = 1'b1;
    end else if (state == GAIN && gain_done && gain_zero_magnitude) begin
      cause[8] = 1'b1;
    end
  end

  assign abandon = cause != '0;

  // A pending result is cancelled once, on the first cycle that shows a DFE reset
  assign cancel = shadow_pending & dfe_in_reset & ~shadow_cancel;

  // Delay found by the search and refine
  assign delay_found = 18'({active_lag_base + 11'(peak_index), 6'd0}) + 18'(signed'(refine_fraction));
  assign delay_negated = -signed'(19'(delay));

  // Energy floor
  // The compare is registered and judged in the first gain cycle, so that it is not in
  // the same cycle as the abandon and its wide enable fan-out. The gain step started
  // meanwhile is simply not waited for.
  always_ff @(posedge clk) begin
    energy_low <= ls_energy < active_energy_floor;
    if (rst) begin
      energy_checked <= 1'b0;
    end else begin
      energy_checked <= state == LEAST_SQUARES && ls_done;
    end
  end

  // Main sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_start <= 1'b0;
      ring_release <= 1'b0;
      peak_start <= 1'b0;
      refine_start <= 1'b0;
      ls_start <= 1'b0;
      ls_setup <= 1'b0;
      gain_start <= 1'b0;
      shadow_write <= 1'b0;
      shadow_cancel <= 1'b0;
      issuing <= 1'b0;
      ls_mode <= 1'b0;
      count_accepted <= 1'b0;
      count_ignored <= 1'b0;
      count_abandoned <= 1'b0;
      count_updates <= 1'b0;
      update_recorded <= 1'b0;
      abandon_cause <= '0;
      seq <= '0;
      host_seq <= '0;
      gain_readback <= 22'h1000;
      last_gain <= 22'h1000;
      last_delay <= '0;
      last_peak <= '0;
      last_energy <= '0;
      last_ratio <= '0;
      update_cycles <= '0;
      search_cycles <= '0;
      capture_stamp <= '0;
      offset_count <= '0;
      capture_timer <= '0;
      update_count <= '0;
      search_count <= '0;
    end else begin
      capture_start <= 1'b0;
      ring_release <= 1'b0;
      peak_start <= 1'b0;
      refine_start <= 1'b0;
      ls_start <= 1'b0;
      ls_setup <= 1'b0;
      gain_start <= 1'b0;
      shadow_write <= 1'b0;
      shadow_cancel <= cancel;
      count_accepted <= 1'b0;
      count_ignored <= 1'b0;
      count_abandoned <= abandon | cancel;
      count_updates <= 1'b0;
      update_recorded <= 1'b0;
      if (state != IDLE) begin
        update_count <= update_count + 1'b1;
      end
      if (state == SEARCH) begin
        search_count <= search_count + 1'b1;
      end
      if (state == CAPTURE) begin
        capture_timer <= capture_timer + 1'b1;
      end
      if (state == OFFSET) begin
        offset_count <= offset_count - 1'b1;
      end

      // Strobes
      if (strobe && !dfe_in_reset) begin
        if (state == IDLE && enable) begin
          count_accepted <= 1'b1;
        end else begin
          count_ignored <= 1'b1;
        end
      end

      if (abandon || cancel) begin
        abandon_cause <= cause | {5'd0, cancel, 3'd0};
      end

      // Peak figures are kept even when the peak then abandons the measurement
      if (state == SEARCH && peak_done) begin
        last_peak <= peak_mag;
        search_cycles <= search_count;
      end

      if (abandon) begin
        state <= IDLE;
        ring_release <= 1'b1;
        issuing <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (strobe && !dfe_in_reset && enable) begin
              state <= OFFSET;
              offset_count <= capture_offset - 16'd2;
              update_count <= 16'd1;
            end
          end

          OFFSET: begin
            if (offset_count == 16'd0) begin
              state <= CAPTURE;
              capture_start <= 1'b1;
              capture_timer <= '0;
              gain_readback <= gain_in_force;
            end
          end

          CAPTURE: begin
            if (capture_timer == 12'd0) begin
              capture_stamp <= {fb_stamp, ref_stamp};
              host_seq <= seq;
              seq <= seq + 1'b1;
            end else if (fb_full && ref_full) begin
              state <= SEARCH;
              peak_start <= 1'b1;
              issuing <= 1'b1;
              ls_mode <= 1'b0;
              search_count <= '0;
            end
          end

          SEARCH: begin
            if (peak_done) begin
              state <= REFINE;
              refine_start <= 1'b1;
            end
          end

          REFINE: begin
            if (refine_done) begin
              delay <= delay_found;
              last_delay <= delay_found;
              state <= LEAST_SQUARES;
              ls_setup <= 1'b1;
            end
          end

          LEAST_SQUARES: begin
            if (ls_setup) begin
              ls_start <= 1'b1;
              issuing <= 1'b1;
              ls_mode <= 1'b1;
            end
            if (ls_done) begin
              last_energy <= ls_energy;
              ring_release <= 1'b1;
              state <= GAIN;
              gain_start <= 1'b1;
            end
          end

          GAIN: begin
            if (gain_done) begin
              last_ratio <= gain_ratio;
              state <= SHADOW;
            end
          end

          SHADOW: begin
            shadow_write <= ~active_open_loop;
            count_updates <= ~active_open_loop;
            last_gain <= {step_new, gain_new};
            update_cycles <= update_count + 1'b1;
            update_recorded <= 1'b1;
            state <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase

        // End of a stream
        if (issuing && beat == (ls_mode ? 11'(LS_BEATS - 1) : 11'(PASS_BEATS - 1))
            && (ls_mode || pass == 5'(PASSES - 1))) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Configuration copied at strobe acceptance
  always_ff @(posedge clk) begin
    if (state == IDLE && strobe && !dfe_in_reset && enable) begin
      active_open_loop <= open_loop;
      active_lag_base <= lag_base;
      active_fb_shift <= fb_shift;
      active_ref_shift <= ref_shift;
      active_peak_threshold <= peak_threshold;
      active_energy_floor <= energy_floor;
      active_target_gain <= target_gain;
      active_step_limit <= step_limit;
      active_gain_min <= gain_min;
      active_gain_max <= gain_max;
      active_rf_low <= rf_low;
      active_rf_high <= rf_high;
    end
  end

  // Stream addresses
  // A correlator pass p starts its reference at x[-(LAG_BASE + p LANES) - (LANES - 1)]
  // and fills the delay line for LANES - 1 beats before the feedback y[0] joins. The
  // least-squares pass starts at x[m0 - 1] and pairs y[n] from its fourth beat on.
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      beat <= '0;
      pass <= '0;
      stream_fb_index <= '0;
      stream_ref_offset <= 11'd0 - active_lag_base - 11'(LANES - 1);
    end else if (ls_setup) begin
      beat <= '0;
      stream_fb_index <= '0;
      stream_ref_offset <= 11'((delay_negated >>> 6) - 19'sd1);
      farrow_t <= delay_negated[5:0];
    end else if (issuing) begin
      if (!ls_mode && beat == 11'(PASS_BEATS - 1)) begin
        beat <= '0;
        pass <= pass + 1'b1;
        stream_fb_index <= '0;
        stream_ref_offset <= stream_ref_offset - 11'(2 * LANES + 1022);
      end else begin
        beat <= beat + 1'b1;
        stream_ref_offset <= stream_ref_offset + 1'b1;
        if (stream_fb_read) begin
          stream_fb_index <= stream_fb_index + 1'b1;
        end
      end
    end
  end

  assign stream_valid = issuing;
  assign stream_fb_read = ls_mode ? beat >= 11'd3 : beat >= 11'(LANES - 1);
  assign stream_tag[TAG_LS] = ls_mode;
  assign stream_tag[TAG_FIRST] = beat == 11'd0;
  assign stream_tag[TAG_LAST] = beat == (ls_mode ? 11'(LS_BEATS - 1) : 11'(PASS_BEATS - 1));
  assign stream_tag[TAG_PAIR] = stream_fb_read;

  // Operands of the gain step
  assign gain_old = gain_readback[15:0];
  assign step_old = gain_readback[21:16];

  // Clock gates
  // Each gate stays open for DRAIN cycles after its step, so pipelines and pulses
  // settle to idle even when a measurement is abandoned in mid-stream. A synchronous
  // reset needs the clock, so every gate is open while rst is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_hold <= '0;
      ls_hold <= '0;
      divider_hold <= '0;
    end else begin
      corr_hold <= state == SEARCH ? 6'(DRAIN) : corr_hold - 6'(corr_hold != 0);
      ls_hold <= state == LEAST_SQUARES ? 6'(DRAIN) : ls_hold - 6'(ls_hold != 0);
      divider_hold <= (state == REFINE || state == GAIN) ? 6'(DRAIN)
                    : divider_hold - 6'(divider_hold != 0);
    end
  end

  assign corr_clock_enable = rst | (corr_hold != 0);
  assign ls_clock_enable = rst | (ls_hold != 0);
  assign divider_clock_enable = rst | (divider_hold != 0);

endmodule
