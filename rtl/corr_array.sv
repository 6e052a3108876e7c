// Lag correlator: quantizers, reference delay line, LANES lanes and their unload.
// Each stream beat quantizes one feedback and one reference sample to 6 bits, shifts
// the reference into the delay line and broadcasts the feedback, so lane k multiplies
// y[n] by the reference that entered k beats earlier. The feedback is held at zero
// outside accumulating beats, so the lanes add on every cycle and need no enable. After
// the pass's 1,024 products every sum moves into the unload chain, which shifts them
// out lane 0 first while the next pass fills.
module corr_array #(
    parameter int LANES = 16
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [3:0]         fb_shift,
    input  logic [3:0]         ref_shift,
    input  logic               in_valid,
    input  logic [23:0]        in_fb,
    input  logic [31:0]        in_ref,
    input  logic               in_acc,
    input  logic               in_first,
    input  logic               in_last,
    output logic               out_valid,
    output logic signed [22:0] out_re,
    output logic signed [22:0] out_im
);

  // Counts the unload beats of up to 32 lanes
  localparam int COUNT_BITS = 5;

  function automatic logic signed [5:0] quantize(input logic signed [15:0] value,
                                                 input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = value >>> shift;
    if (shifted > 16'sd31) begin
      return 6'sd31;
    end
    if (shifted < -16'sd32) begin
      return -6'sd32;
    end
    return shifted[5:0];
  endfunction

  logic signed [5:0]  fb_i;
  logic signed [5:0]  fb_q;
  logic signed [5:0]  head_i;
  logic signed [5:0]  head_q;
  logic signed [5:0]  tap_i [LANES];
  logic signed [5:0]  tap_q [LANES];
  logic               fresh;
  logic               valid_1;
  logic               load_1;
  logic               load_2;
  logic [4:1]         last;
  logic signed [22:0] chain_re [LANES+1];
  logic signed [22:0] chain_im [LANES+1];
  logic [COUNT_BITS-1:0] unload_count;

  // Quantize
  always_ff @(posedge clk) begin
    head_i <= quantize(signed'(in_ref[15:0]), ref_shift);
    head_q <= quantize(signed'(in_ref[31:16]), ref_shift);
    if (in_valid && in_acc) begin
      fb_i <= quantize(16'(signed'(in_fb[11:0])), fb_shift);
      fb_q <= quantize(16'(signed'(in_fb[23:12])), fb_shift);
    end else begin
      fb_i <= '0;
      fb_q <= '0;
    end
  end

  // Reference delay line
  always_ff @(posedge clk) begin
    if (valid_1) begin
      tap_i[0] <= head_i;
      tap_q[0] <= head_q;
      for (int k = 1; k < LANES; k++) begin
        tap_i[k] <= tap_i[k-1];
        tap_q[k] <= tap_q[k-1];
      end
    end
  end

  // Pass control
  // fresh is set by in_first and held over the fill beats, so the first
  // accumulating beat of the pass loads its product instead of adding it. load
  // reaches the lanes with that product, and capture with the final sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
      valid_1 <= 1'b0;
      load_1 <= 1'b0;
      load_2 <= 1'b0;
      last <= '0;
    end else begin
      if (in_valid) begin
        fresh <= (fresh | in_first) & ~in_acc;
      end
      valid_1 <= in_valid;
      load_1 <= in_valid & in_acc & (fresh | in_first);
      load_2 <= load_1;
      last <= {last[3:1], in_valid & in_acc & in_last};
    end
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    corr_lane u_lane (
        .clk         (clk),
        .rst         (rst),
        .fb_i        (fb_i),
        .fb_q        (fb_q),
        .ref_i       (tap_i[k]),
        .ref_q       (tap_q[k]),
        .load        (load_2),
        .capture     (last[3]),
        .unload_in_re(chain_re[k+1]),
        .unload_in_im(chain_im[k+1]),
        .unload_re   (chain_re[k]),
        .unload_im   (chain_im[k])
    );
  end

  assign chain_re[LANES] = '0;
  assign chain_im[LANES] = '0;

  // Unload
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      unload_count <= '0;
    end else if (last[4]) begin
      out_valid <= 1'b1;
      unload_count <= COUNT_BITS'(LANES - 1);
    end else if (unload_count != 0) begin
      unload_count <= unload_count - 1'b1;
    end else begin
      out_valid <= 1'b0;
    end
  end

  assign out_re = chain_re[0];
  assign out_im = chain_im[0];

endmodule
