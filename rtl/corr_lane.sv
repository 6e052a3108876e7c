// One correlator lag: local copies of its inputs, multiply-accumulate and unload register
module corr_lane (
    input  logic               clk,
    input  logic               rst,
    input  logic signed [5:0]  fb_i,
    input  logic signed [5:0]  fb_q,
    input  logic signed [5:0]  ref_i,
    input  logic signed [5:0]  ref_q,
    input  logic               load,
    input  logic               capture,
    input  logic signed [22:0] unload_in_re,
    input  logic signed [22:0] unload_in_im,
    output logic signed [22:0] unload_re,
    output logic signed [22:0] unload_im
);

  logic signed [5:0]  local_fb_i;
  logic signed [5:0]  local_fb_q;
  logic               local_load;
  logic               local_capture;
  logic signed [12:0] product_re;
  logic signed [11:0] product_im;
  logic signed [22:0] acc_re;
  logic signed [22:0] acc_im;

  // Local copies
  // The broadcast sample and the controls are registered in every lane, so the
  // nets across the array end at one flop per lane and not in the arithmetic.
  always_ff @(posedge clk) begin
    local_fb_i <= fb_i;
    local_fb_q <= fb_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_load <= 1'b0;
      local_capture <= 1'b0;
    end else begin
      local_load <= load;
      local_capture <= capture;
    end
  end

  // y times conj(x)
  always_ff @(posedge clk) begin
    product_re <= 13'(local_fb_i) * 13'(ref_i) + 13'(local_fb_q) * 13'(ref_q);
    product_im <= 12'(local_fb_q) * 12'(ref_i) - 12'(local_fb_i) * 12'(ref_q);
  end

  // Accumulate
  // The product is zero outside accumulating beats, so the sum runs on every cycle.
  always_ff @(posedge clk) begin
    acc_re <= (local_load ? 23'sd0 : acc_re) + 23'(product_re);
    acc_im <= (local_load ? 23'sd0 : acc_im) + 23'(product_im);
  end

  // Unload chain
  // The pass's sum is taken from the accumulator in the cycle after its last
  // product. Otherwise the chain shifts toward lane 0.
  always_ff @(posedge clk) begin
    if (local_capture) begin
      unload_re <= acc_re;
      unload_im <= acc_im;
    end else begin
      unload_re <= unload_in_re;
      unload_im <= unload_in_im;
    end
  end

endmodule
