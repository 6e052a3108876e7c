// Closed-loop power calibrator, top level
module clpc #(
    parameter int LANES = 20
) (
    input  logic        clk_core,
    input  logic        clk_dfe,
    input  logic        clk_fb,
    input  logic        clk_host,
    input  logic        rst_core_n,
    input  logic        rst_dfe_n,
    input  logic        rst_fb_n,
    input  logic        rst_host_n,

    input  logic        dfe_ref_valid,
    input  logic [15:0] dfe_ref_i,
    input  logic [15:0] dfe_ref_q,
    input  logic        dfe_slot,
    output logic [15:0] dfe_gain,
    output logic [5:0]  dfe_rf_step,

    input  logic        fb_valid,
    input  logic [11:0] fb_i,
    input  logic [11:0] fb_q,

    input  logic        host_req,
    input  logic        host_we,
    input  logic [7:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // Resets
  logic rst_core;
  logic rst_dfe;
  logic rst_fb;
  logic rst_host;

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reset_core (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .scan_mode(scan_mode),
      .rst      (rst_core)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reset_dfe (
      .clk      (clk_dfe),
      .rst_n    (rst_dfe_n),
      .scan_mode(scan_mode),
      .rst      (rst_dfe)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_reset_fb (
      .clk      (clk_fb),
      .rst_n    (rst_fb_n),
      .scan_mode(scan_mode),
      .rst      (rst_fb)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_reset_host (
      .clk      (clk_host),
      .rst_n    (rst_host_n),
      .scan_mode(scan_mode),
      .rst      (rst_host)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Feedback capture
  logic        fb_sample_valid;
  logic [23:0] fb_sample;
  logic        fb_read_valid;
  logic [23:0] fb_read_sample;
  logic        fb_read_gap;
  logic        fb_in_reset;

  fb_capture u_fb_capture (
      .clk     (clk_fb),
      .rst     (rst_fb),
      .fb_valid(fb_valid),
      .fb_i    (fb_i),
      .fb_q    (fb_q),
      .valid   (fb_sample_valid),
      .sample  (fb_sample)
  );

  fb_fifo u_fb_fifo (
      .wr_clk     (clk_fb),
      .wr_rst     (rst_fb),
      .wr_valid   (fb_sample_valid),
      .wr_sample  (fb_sample),
      .rd_clk     (clk_core),
      .rd_rst     (rst_core),
      .rd_valid   (fb_read_valid),
      .rd_sample  (fb_read_sample),
      .rd_gap     (fb_read_gap),
      .fb_in_reset(fb_in_reset)
  );

  // Reference tap and gain outputs
  logic        dfe_slot_held;
  logic        ref_valid;
  logic [31:0] ref_sample;
  logic        strobe;
  logic        dfe_in_reset;
  logic        core_in_reset;
  logic        gain_load;
  logic [15:0] shadow_gain;
  logic [5:0]  shadow_step;
  logic        shadow_pending;

  ref_tap u_ref_tap (
      .dfe_clk      (clk_dfe),
      .dfe_rst      (rst_dfe),
      .dfe_ref_valid(dfe_ref_valid),
      .dfe_ref_i    (dfe_ref_i),
      .dfe_ref_q    (dfe_ref_q),
      .dfe_slot     (dfe_slot),
      .slot         (dfe_slot_held),
      .core_clk     (clk_core),
      .core_rst     (rst_core),
      .sample_valid (ref_valid),
      .sample       (ref_sample),
      .strobe       (strobe),
      .dfe_in_reset (dfe_in_reset)
  );

  gain_out u_gain_out (
      .clk           (clk_dfe),
      .rst           (rst_dfe),
      .slot          (dfe_slot_held),
      .shadow_gain   (shadow_gain),
      .shadow_step   (shadow_step),
      .shadow_pending(shadow_pending),
      .core_in_reset (core_in_reset),
      .dfe_gain      (dfe_gain),
      .dfe_rf_step   (dfe_rf_step),
      .load          (gain_load)
  );

  // Register port
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  host_bridge u_host_bridge (
      .host_clk    (clk_host),
      .host_rst    (rst_host),
      .host_req    (host_req),
      .host_we     (host_we),
      .host_addr   (host_addr),
      .host_wdata  (host_wdata),
      .host_ack    (host_ack),
      .host_rdata  (host_rdata),
      .core_clk    (clk_core),
      .core_rst    (rst_core),
      .access      (access),
      .access_write(access_write),
      .access_addr (access_addr),
      .access_wdata(access_wdata),
      .access_done (access_done),
      .access_rdata(access_rdata)
  );

  logic        window_read;
  logic [9:0]  window_addr;
  logic        window_valid;
  logic [23:0] window_data;
  logic        enable;
  logic        open_loop;
  logic [15:0] capture_offset;
  logic [10:0] lag_base;
  logic [3:0]  fb_shift;
  logic [3:0]  ref_shift;
  logic [31:0] peak_threshold;
  logic [31:0] energy_floor;
  logic [15:0] target_gain;
  logic [15:0] step_limit;
  logic [15:0] gain_min;
  logic [15:0] gain_max;
  logic [15:0] rf_low;
  logic [15:0] rf_high;
  logic [3:0]  state;
  logic        host_bank;
  logic [7:0]  host_seq;
  logic [7:0]  seq;
  logic [21:0] last_gain;
  logic [21:0] gain_readback;
  logic [17:0] last_delay;
  logic [31:0] last_peak;
  logic [31:0] last_energy;
  logic [31:0] last_ratio;
  logic [15:0] update_cycles;
  logic [15:0] search_cycles;
  logic [8:0]  abandon_cause;
  logic [31:0] capture_stamp;
  logic        update_recorded;
  logic        count_accepted;
  logic        count_ignored;
  logic        count_abandoned;
  logic        count_updates;
  logic        count_loads;

  regfile #(.LANES(LANES)) u_regfile (
      .clk            (clk_core),
      .rst            (rst_core),
      .access         (access),
      .access_write   (access_write),
      .access_addr    (access_addr),
      .access_wdata   (access_wdata),
      .access_done    (access_done),
      .access_rdata   (access_rdata),
      .window_read    (window_read),
      .window_addr    (window_addr),
      .window_valid   (window_valid),
      .window_data    (window_data),
      .enable         (enable),
      .open_loop      (open_loop),
      .capture_offset (capture_offset),
      .lag_base       (lag_base),
      .fb_shift       (fb_shift),
      .ref_shift      (ref_shift),
      .peak_threshold (peak_threshold),
      .energy_floor   (energy_floor),
      .target_gain    (target_gain),
      .step_limit     (step_limit),
      .gain_min       (gain_min),
      .gain_max       (gain_max),
      .rf_low         (rf_low),
      .rf_high        (rf_high),
      .state          (state),
      .shadow_pending (shadow_pending),
      .dfe_in_reset   (dfe_in_reset),
      .fb_in_reset    (fb_in_reset),
      .host_bank      (host_bank),
      .host_seq       (host_seq),
      .seq            (seq),
      .last_gain      (last_gain),
      .gain_readback  (gain_readback),
      .last_delay     (last_delay),
      .last_peak      (last_peak),
      .last_energy    (last_energy),
      .last_ratio     (last_ratio),
      .update_cycles  (update_cycles),
      .search_cycles  (search_cycles),
      .abandon_cause  (abandon_cause),
      .capture_stamp  (capture_stamp),
      .update_recorded(update_recorded),
      .count_accepted (count_accepted),
      .count_ignored  (count_ignored),
      .count_abandoned(count_abandoned),
      .count_updates  (count_updates),
      .count_loads    (count_loads)
  );

  // Sequencer and memories
  logic [3:0]  active_fb_shift;
  logic [3:0]  active_ref_shift;
  logic [31:0] active_peak_threshold;
  logic [15:0] active_target_gain;
  logic [15:0] active_step_limit;
  logic [15:0] active_gain_min;
  logic [15:0] active_gain_max;
  logic [15:0] active_rf_low;
  logic [15:0] active_rf_high;
  logic        capture_start;
  logic        ring_release;
  logic        fresh;
  logic        ref_full;
  logic        fb_full;
  logic        gap_seen;
  logic [15:0] ref_stamp;
  logic [15:0] fb_stamp;
  logic        stream_valid;
  logic [10:0] stream_ref_offset;
  logic        stream_fb_read;
  logic [9:0]  stream_fb_index;
  logic [3:0]  stream_tag;
  logic        beat_valid;
  logic [3:0]  beat_tag;
  logic [31:0] beat_ref;
  logic [23:0] beat_fb;

  logic        peak_start;
  logic        peak_done;
  logic [7:0]  peak_index;
  logic [31:0] peak_mag;
  logic [31:0] left_mag;
  logic [31:0] right_mag;
  logic        peak_below_threshold;
  logic        peak_edge_lag;
  logic        refine_start;
  logic        refine_done;
  logic signed [6:0] refine_fraction;
  logic        ls_start;
  logic [5:0]  farrow_t;
  logic        ls_done;
  logic signed [39:0] num_re;
  logic signed [39:0] num_im;
  logic [41:0] den;
  logic        gain_start;
  logic [15:0] gain_old;
  logic [5:0]  step_old;
  logic        gain_done;
  logic        gain_zero_magnitude;
  logic [31:0] gain_ratio;
  logic [15:0] gain_new;
  logic [5:0]  step_new;
  logic        shadow_write;
  logic        shadow_cancel;
  logic        load_seen;
  logic        corr_clock_enable;
  logic        ls_clock_enable;
  logic        divider_clock_enable;

  sequencer #(.LANES(LANES)) u_sequencer (
      .clk                  (clk_core),
      .rst                  (rst_core),
      .strobe               (strobe),
      .dfe_in_reset         (dfe_in_reset),
      .fb_in_reset          (fb_in_reset),
      .load                 (gain_load),
      .dfe_gain             (dfe_gain),
      .dfe_rf_step          (dfe_rf_step),
      .core_in_reset        (core_in_reset),
      .enable               (enable),
      .open_loop            (open_loop),
      .capture_offset       (capture_offset),
      .lag_base             (lag_base),
      .fb_shift             (fb_shift),
      .ref_shift            (ref_shift),
      .peak_threshold       (peak_threshold),
      .energy_floor         (energy_floor),
      .target_gain          (target_gain),
      .step_limit           (step_limit),
      .gain_min             (gain_min),
      .gain_max             (gain_max),
      .rf_low               (rf_low),
      .rf_high              (rf_high),
      .active_fb_shift      (active_fb_shift),
      .active_ref_shift     (active_ref_shift),
      .active_peak_threshold(active_peak_threshold),
      .active_target_gain   (active_target_gain),
      .active_step_limit    (active_step_limit),
      .active_gain_min      (active_gain_min),
      .active_gain_max      (active_gain_max),
      .active_rf_low        (active_rf_low),
      .active_rf_high       (active_rf_high),
      .capture_start        (capture_start),
      .ring_release         (ring_release),
      .fresh                (fresh),
      .ref_full             (ref_full),
      .fb_full              (fb_full),
      .gap_seen             (gap_seen),
      .ref_stamp            (ref_stamp),
      .fb_stamp             (fb_stamp),
      .stream_valid         (stream_valid),
      .stream_ref_offset    (stream_ref_offset),
      .stream_fb_read       (stream_fb_read),
      .stream_fb_index      (stream_fb_index),
      .stream_tag           (stream_tag),
      .peak_start           (peak_start),
      .peak_done            (peak_done),
      .peak_index           (peak_index),
      .peak_mag             (peak_mag),
      .peak_below_threshold (peak_below_threshold),
      .peak_edge_lag        (peak_edge_lag),
      .refine_start         (refine_start),
      .refine_done          (refine_done),
      .refine_fraction      (refine_fraction),
      .ls_start             (ls_start),
      .farrow_t             (farrow_t),
      .ls_done              (ls_done),
      .ls_energy            (den[41:10]),
      .gain_start           (gain_start),
      .gain_old             (gain_old),
      .step_old             (step_old),
      .gain_done            (gain_done),
      .gain_zero_magnitude  (gain_zero_magnitude),
      .gain_ratio           (gain_ratio),
      .gain_new             (gain_new),
      .step_new             (step_new),
      .shadow_write         (shadow_write),
      .shadow_cancel        (shadow_cancel),
      .load_seen            (load_seen),
      .shadow_pending       (shadow_pending),
      .corr_clock_enable    (corr_clock_enable),
      .ls_clock_enable      (ls_clock_enable),
      .divider_clock_enable (divider_clock_enable),
      .state                (state),
      .seq                  (seq),
      .host_seq             (host_seq),
      .last_gain            (last_gain),
      .gain_readback        (gain_readback),
      .last_delay           (last_delay),
      .last_peak            (last_peak),
      .last_energy          (last_energy),
      .last_ratio           (last_ratio),
      .update_cycles        (update_cycles),
      .search_cycles        (search_cycles),
      .abandon_cause        (abandon_cause),
      .capture_stamp        (capture_stamp),
      .update_recorded      (update_recorded),
      .count_accepted       (count_accepted),
      .count_ignored        (count_ignored),
      .count_abandoned      (count_abandoned),
      .count_updates        (count_updates),
      .count_loads          (count_loads)
  );

  mem_ctrl u_mem (
      .clk              (clk_core),
      .rst              (rst_core),
      .ref_valid        (ref_valid),
      .ref_sample       (ref_sample),
      .dfe_in_reset     (dfe_in_reset),
      .fb_valid         (fb_read_valid),
      .fb_sample        (fb_read_sample),
      .fb_gap           (fb_read_gap),
      .fb_in_reset      (fb_in_reset),
      .capture_start    (capture_start),
      .ring_release     (ring_release),
      .fresh            (fresh),
      .ref_full         (ref_full),
      .fb_full          (fb_full),
      .gap_seen         (gap_seen),
      .host_bank        (host_bank),
      .ref_stamp        (ref_stamp),
      .fb_stamp         (fb_stamp),
      .stream_valid     (stream_valid),
      .stream_ref_offset(stream_ref_offset),
      .stream_fb_read   (stream_fb_read),
      .stream_fb_index  (stream_fb_index),
      .stream_tag       (stream_tag),
      .out_valid        (beat_valid),
      .out_tag          (beat_tag),
      .out_ref          (beat_ref),
      .out_fb           (beat_fb),
      .host_read        (window_read),
      .host_addr        (window_addr),
      .host_valid       (window_valid),
      .host_data        (window_data)
  );

  // Clock gates
  logic clk_corr;
  logic clk_farrow;
  logic clk_ls;
  logic clk_divider;
  logic        div_busy;

  clock_gate u_corr_gate (
      .clk        (clk_core),
      .enable     (corr_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clk_corr)
  );

  clock_gate u_farrow_gate (
      .clk        (clk_core),
      .enable     (ls_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clk_farrow)
  );

  clock_gate u_ls_gate (
      .clk        (clk_core),
      .enable     (ls_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clk_ls)
  );

  // A division started just before an abandon must run to its end, or the
  // frozen divider hands its done pulse to the next measurement's refine.
  clock_gate u_divider_gate (
      .clk        (clk_core),
      .enable     (divider_clock_enable | div_busy),
      .test_enable(scan_en),
      .gated_clk  (clk_divider)
  );

  // Lag search
  logic               corr_valid;
  logic signed [22:0] corr_re;
  logic signed [22:0] corr_im;

  corr_array #(.LANES(LANES)) u_corr (
      .clk      (clk_corr),
      .rst      (rst_core),
      .fb_shift (active_fb_shift),
      .ref_shift(active_ref_shift),
      .in_valid (beat_valid & ~beat_tag[3]),
      .in_fb    (beat_fb),
      .in_ref   (beat_ref),
      .in_acc   (beat_tag[0]),
      .in_first (beat_tag[2]),
      .in_last  (beat_tag[1]),
      .out_valid(corr_valid),
      .out_re   (corr_re),
      .out_im   (corr_im)
  );

  peak_search u_peak (
      .clk            (clk_core),
      .rst            (rst_core),
      .start          (peak_start),
      .threshold      (active_peak_threshold),
      .in_valid       (corr_valid),
      .in_re          (corr_re),
      .in_im          (corr_im),
      .done           (peak_done),
      .peak_index     (peak_index),
      .peak_mag       (peak_mag),
      .left_mag       (left_mag),
      .right_mag      (right_mag),
      .below_threshold(peak_below_threshold),
      .edge_lag       (peak_edge_lag)
  );

  // Shared divider
  // refine and gain_update never run together, so the operands come from
  // whichever of them starts.
  logic        refine_div_start;
  logic [63:0] refine_dividend;
  logic [39:0] refine_divisor;
  logic        gain_div_start;
  logic [63:0] gain_dividend;
  logic [39:0] gain_divisor;
  logic        div_done;
  logic [31:0] div_quotient;

  divider u_divider (
      .clk     (clk_divider),
      .rst     (rst_core),
      .start   (refine_div_start | gain_div_start),
      .dividend(refine_div_start ? refine_dividend : gain_dividend),
      .divisor (refine_div_start ? refine_divisor : gain_divisor),
      .busy    (div_busy),
      .done    (div_done),
      .quotient(div_quotient)
  );

  refine u_refine (
      .clk           (clk_core),
      .rst           (rst_core),
      .start         (refine_start),
      .peak_mag      (peak_mag),
      .left_mag      (left_mag),
      .right_mag     (right_mag),
      .div_done      (div_done),
      .div_quotient  (div_quotient),
      .div_start     (refine_div_start),
      .div_dividend  (refine_dividend),
      .div_divisor   (refine_divisor),
      .done          (refine_done),
      .fraction      (refine_fraction)
  );

  // Least squares
  logic        farrow_valid;
  logic [31:0] farrow_z;
  logic [23:0] farrow_fb;
  logic        farrow_last;

  farrow u_farrow (
      .clk      (clk_farrow),
      .rst      (rst_core),
      .start    (ls_start),
      .t        (farrow_t),
      .in_valid (beat_valid & beat_tag[3]),
      .in_ref   (beat_ref),
      .in_fb    (beat_fb),
      .in_pair  (beat_tag[0]),
      .in_last  (beat_tag[1]),
      .out_valid(farrow_valid),
      .out_z    (farrow_z),
      .out_fb   (farrow_fb),
      .out_last (farrow_last)
  );

  ls_accum u_ls (
      .clk     (clk_ls),
      .rst     (rst_core),
      .start   (ls_start),
      .in_valid(farrow_valid),
      .in_fb   (farrow_fb),
      .in_z    (farrow_z),
      .in_last (farrow_last),
      .done    (ls_done),
      .num_re  (num_re),
      .num_im  (num_im),
      .den     (den)
  );

  // Gain step and shadow register
  gain_update u_gain (
      .clk           (clk_core),
      .rst           (rst_core),
      .start         (gain_start),
      .num_re        (num_re),
      .num_im        (num_im),
      .energy        (den[41:10]),
      .target_gain   (active_target_gain),
      .step_limit    (active_step_limit),
      .gain_min      (active_gain_min),
      .gain_max      (active_gain_max),
      .rf_low        (active_rf_low),
      .rf_high       (active_rf_high),
      .gain_old      (gain_old),
      .step_old      (step_old),
      .div_done      (div_done),
      .div_quotient  (div_quotient),
      .shadow_write  (shadow_write),
      .shadow_cancel (shadow_cancel),
      .load_seen     (load_seen),
      .div_start     (gain_div_start),
      .div_dividend  (gain_dividend),
      .div_divisor   (gain_divisor),
      .done          (gain_done),
      .zero_magnitude(gain_zero_magnitude),
      .ratio         (gain_ratio),
      .new_gain      (gain_new),
      .new_step      (step_new),
      .shadow_gain   (shadow_gain),
      .shadow_step   (shadow_step),
      .shadow_pending(shadow_pending)
  );

endmodule
