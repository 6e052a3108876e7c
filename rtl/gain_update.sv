// New gain word and RF step from the least-squares sums, and the shadow register.
// A 16-step CORDIC takes the magnitude of NUM while a shift-add multiplier forms
// TARGET_GAIN * ENERGY * 26981 in 32 cycles. The shared divider gives RATIO, the same
// multiplier scales the old gain by it, and three compare stages apply the step limit,
// the RF step rule and the gain limits. The shadow register holds the last result for
// the DFE side.
module gain_update (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [39:0] num_re,
    input  logic signed [39:0] num_im,
    input  logic [31:0]        energy,
    input  logic [15:0]        target_gain,
    input  logic [15:0]        step_limit,
    input  logic [15:0]        gain_min,
    input  logic [15:0]        gain_max,
    input  logic [15:0]        rf_low,
    input  logic [15:0]        rf_high,
    input  logic [15:0]        gain_old,
    input  logic [5:0]         step_old,
    input  logic               div_done,
    input  logic [31:0]        div_quotient,
    input  logic               shadow_write,
    input  logic               shadow_cancel,
    input  logic               load_seen,
    output logic               div_start,
    output logic [63:0]        div_dividend,
    output logic [39:0]        div_divisor,
    output logic               done,
    output logic               zero_magnitude,
    output logic [31:0]        ratio,
    output logic [15:0]        new_gain,
    output logic [5:0]         new_step,
    output logic [15:0]        shadow_gain,
    output logic [5:0]         shadow_step,
    output logic               shadow_pending
);

  // The CORDIC gain 1.64676 as 26981 / 16384
  localparam logic [15:0] CORDIC_GAIN = 16'd26981;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    CHECK,
    DIVIDE,
    SCALE,
    LIMIT,
    RF_STEP,
    BOUND
  } state_t;

  state_t             state;
  logic [4:0]         count;
  logic               cordic_active;
  logic               multiply_active;

  logic signed [29:0] u;
  logic signed [29:0] v;
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;

  logic [63:0]        product;
  logic [47:0]        multiplicand;
  logic [15:0]        multiplier;
  logic [48:0]        partial;
  logic [63:0]        product_next;

  logic [35:0]        scaled;
  logic [16:0]        upper;
  logic [16:0]        lower;
  logic [16:0]        limited;
  logic [16:0]        stepped;
  logic [16:0]        floored;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      div_start <= 1'b0;
      done <= 1'b0;
      zero_magnitude <= 1'b0;
    end else begin
      div_start <= 1'b0;
      done <= 1'b0;
      if (start) begin
        state <= RUN;
        count <= '0;
        zero_magnitude <= 1'b0;
      end else begin
        case (state)
          RUN: begin
            count <= count + 1'b1;
            if (count == 5'd31) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (x == 32'sd0) begin
              state <= IDLE;
              done <= 1'b1;
              zero_magnitude <= 1'b1;
            end else begin
              state <= DIVIDE;
              div_start <= 1'b1;
            end
          end
          DIVIDE: begin
            count <= '0;
            if (div_done) begin
              state <= SCALE;
            end
          end
          SCALE: begin
            count <= count + 1'b1;
            if (count == 5'd15) begin
              state <= LIMIT;
            end
          end
          LIMIT: begin
            state <= RF_STEP;
          end
          RF_STEP: begin
            state <= BOUND;
          end
          BOUND: begin
            state <= IDLE;
            done <= 1'b1;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Magnitude
  // X never falls below zero and MAG stays below 2^31 for any 40-bit NUM, so
  // 32-bit words hold X and Y.
  assign u = num_re[39:10];
  assign v = num_im[39:10];
  assign cordic_active = state == RUN && !count[4];
  assign x_shifted = x >>> count[3:0];
  assign y_shifted = y >>> count[3:0];

  always_ff @(posedge clk) begin
    if (start) begin
      x <= u[29] ? -32'(u) : 32'(u);
      y <= 32'(v);
    end else if (cordic_active) begin
      if (!y[31]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end
    end
  end

  // Shift-add multiplier
  // One 16-bit multiplier bit per cycle, low bit first. It runs ENERGY * TARGET_GAIN,
  // then that product times the CORDIC gain, and after the division RATIO * G_old.
  assign multiply_active = state == RUN || state == SCALE;
  assign partial = {1'b0, product[63:16]} + (multiplier[0] ? {1'b0, multiplicand} : 49'd0);
  assign product_next = {partial, product[15:1]};

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
      multiplier <= target_gain;
    end else if (state == RUN && count == 5'd15) begin
      product <= '0;
      multiplier <= CORDIC_GAIN;
    end else if (state == DIVIDE && div_done) begin
      product <= '0;
      multiplier <= gain_old;
    end else if (multiply_active) begin
      product <= product_next;
      multiplier <= multiplier >> 1;
    end
  end

  // The multiplicand doubles as the RATIO output once the division is done.
  always_ff @(posedge clk) begin
    if (rst) begin
      multiplicand <= '0;
    end else if (start) begin
      multiplicand <= 48'(energy);
    end else if (state == RUN && count == 5'd15) begin
      multiplicand <= product_next[47:0];
    end else if (state == DIVIDE && div_done) begin
      multiplicand <= 48'(div_quotient);
    end
  end

  // N and MAG go to the divider
  assign div_dividend = 64'(product[63:14]);
  assign div_divisor = 40'(unsigned'(x));
  assign ratio = multiplicand[31:0];

  // Step limit
  assign scaled = product[47:12];
  assign upper = 17'(gain_old) + 17'(step_limit);
  assign lower = gain_old > step_limit ? 17'(gain_old) - 17'(step_limit) : 17'd0;

  always_ff @(posedge clk) begin
    if (state == LIMIT) begin
      if (scaled > 36'(upper)) begin
        limited <= upper;
      end else if (scaled < 36'(lower)) begin
        limited <= lower;
      end else begin
        limited <= scaled[16:0];
      end
    end
  end

  // RF step and gain limits
  // The gain limits are applied as min(max(g, GAIN_MIN), GAIN_MAX), so GAIN_MAX wins
  // if software sets GAIN_MIN above it.
  assign floored = stepped < 17'(gain_min) ? 17'(gain_min) : stepped;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepped <= '0;
      new_step <= '0;
      new_gain <= '0;
    end else if (state == RF_STEP) begin
      if (limited > 17'(rf_high) && step_old != 6'd63) begin
        stepped <= limited >> 1;
        new_step <= step_old + 1'b1;
      end else if (limited < 17'(rf_low) && step_old != 6'd0) begin
        stepped <= limited << 1;
        new_step <= step_old - 1'b1;
      end else begin
        stepped <= limited;
        new_step <= step_old;
      end
    end else if (state == BOUND) begin
      new_gain <= floored > 17'(gain_max) ? gain_max : floored[15:0];
    end
  end

  // Shadow register
  // A cancel in the same cycle as a write wins, but a write wins over a load, so
  // that the new result stays pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_gain <= 16'h1000;
      shadow_step <= '0;
      shadow_pending <= 1'b0;
    end else begin
      if (shadow_write) begin
        shadow_gain <= new_gain;
        shadow_step <= new_step;
      end
      if (shadow_cancel) begin
        shadow_pending <= 1'b0;
      end else if (shadow_write) begin
        shadow_pending <= 1'b1;
      end else if (load_seen) begin
        shadow_pending <= 1'b0;
      end
    end
  end

endmodule
