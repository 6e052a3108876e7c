// One correlator lag: 6-bit complex multiply-accumulate and its unload register
module corr_lane (
    input  logic               clk,
    input  logic signed [5:0]  fb_i,
    input  logic signed [5:0]  fb_q,
    input  logic signed [5:0]  ref_i,
    input  logic signed [5:0]  ref_q,
    input  logic               acc_en,
    input  logic               acc_load,
    input  logic               capture,
    input  logic signed [22:0] unload_in_re,
    input  logic signed [22:0] unload_in_im,
    output logic signed [22:0] unload_re,
    output logic signed [22:0] unload_im
);

  logic signed [12:0] product_re;
  logic signed [11:0] product_im;
  logic signed [22:0] acc_re;
  logic signed [22:0] acc_im;
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;

  // y times conj(x)
  always_ff @(posedge clk) begin
    product_re <= 13'(fb_i) * 13'(ref_i) + 13'(fb_q) * 13'(ref_q);
    product_im <= 12'(fb_q) * 12'(ref_i) - 12'(fb_i) * 12'(ref_q);
  end

  // Accumulate
  assign sum_re = (acc_load ? 23'sd0 : acc_re) + 23'(product_re);
  assign sum_im = (acc_load ? 23'sd0 : acc_im) + 23'(product_im);

  always_ff @(posedge clk) begin
    if (acc_en) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
  end

  // Unload chain
  // The last sum of a pass goes straight into the unload register, so the
  // accumulator is free on the next beat. Between captures the chain shifts
  // toward lane 0 on every cycle.
  always_ff @(posedge clk) begin
    if (capture) begin
      unload_re <= sum_re;
      unload_im <= sum_im;
    end else begin
      unload_re <= unload_in_re;
      unload_im <= unload_in_im;
    end
  end

endmodule
