// Lag correlator: quantizers, reference delay line, LANES lanes and their unload.
// Each stream beat quantizes one feedback and one reference sample to 6 bits, shifts
// the reference into the delay line and broadcasts the feedback, so lane k multiplies
// y[n] by the reference that entered k beats earlier. The lanes sum 1,024 products per
// pass, and the pass's last beat moves every sum into the unload chain, which shifts
// them out lane 0 first while the next pass fills.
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
  logic signed [5:0]  tap_i [LANES];
  logic signed [5:0]  tap_q [LANES];
  logic               fresh;
  logic               acc_1;
  logic               load_1;
  logic               last_1;
  logic               acc_2;
  logic               load_2;
  logic               last_2;
  logic signed [22:0] chain_re [LANES+1];
  logic signed [22:0] chain_im [LANES+1];
  logic [COUNT_BITS-1:0] unload_count;

  // Quantize and broadcast
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fb_i <= quantize(16'(signed'(in_fb[11:0])), fb_shift);
      fb_q <= quantize(16'(signed'(in_fb[23:12])), fb_shift);
    end
  end

  // Reference delay line
  always_ff @(posedge clk) begin
    if (in_valid) begin
      tap_i[0] <= quantize(signed'(in_ref[15:0]), ref_shift);
      tap_q[0] <= quantize(signed'(in_ref[31:16]), ref_shift);
      for (int k = 1; k < LANES; k++) begin
        tap_i[k] <= tap_i[k-1];
        tap_q[k] <= tap_q[k-1];
      end
    end
  end

  // Pass control
  // fresh is set by in_first and held over the fill beats, so the first
  // accumulating beat of the pass loads its product instead of adding it.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
      acc_1 <= 1'b0;
      load_1 <= 1'b0;
      last_1 <= 1'b0;
      acc_2 <= 1'b0;
      load_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      if (in_valid) begin
        fresh <= (fresh | in_first) & ~in_acc;
      end
      acc_1 <= in_valid & in_acc;
      load_1 <= in_valid & in_acc & (fresh | in_first);
      last_1 <= in_valid & in_acc & in_last;
      acc_2 <= acc_1;
      load_2 <= load_1;
      last_2 <= last_1;
    end
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    corr_lane u_lane (
        .clk         (clk),
        .fb_i        (fb_i),
        .fb_q        (fb_q),
        .ref_i       (tap_i[k]),
        .ref_q       (tap_q[k]),
        .acc_en      (acc_2),
        .acc_load    (load_2),
        .capture     (last_2),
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
    end else if (last_2) begin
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
