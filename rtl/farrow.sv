// Cubic Farrow interpolator on the reference, I and Q, with the feedback delayed alongside.
// The four newest reference samples give the coefficients k3 to k0, which are combined
// by Horner's rule with one multiply by T per stage. The result is scaled by 10923/65536
// in two adder stages and saturated.
module farrow (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [5:0]  t,
    input  logic        in_valid,
    input  logic [31:0] in_ref,
    input  logic [23:0] in_fb,
    input  logic        in_pair,
    input  logic        in_last,
    output logic        out_valid,
    output logic [31:0] out_z,
    output logic [23:0] out_fb,
    output logic        out_last
);

  // Cycles from a pair to its result
  localparam int STAGES = 8;

  logic [1:0]        fill;
  logic              take;
  logic [15:0]       window_i [4];
  logic [15:0]       window_q [4];
  logic              pair_1;
  logic              last_1;
  logic [STAGES:2]   valid;
  logic [STAGES:2]   last;
  logic [23:0]       fb_delay [1:STAGES];

  // Three stages read t, so it must hold until the last pair is out.
  assign take = in_valid & in_pair & (fill == 2'd3);

  // Tap line
  // fill counts the samples shifted in since start, up to three, so a pair is
  // taken only once all four taps hold samples of this pass. A sample that comes
  // with start counts as the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      pair_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      if (start) begin
        fill <= {1'b0, in_valid};
      end else if (in_valid && fill != 2'd3) begin
        fill <= fill + 1'b1;
      end
      pair_1 <= take;
      last_1 <= take & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      window_i[0] <= in_ref[15:0];
      window_q[0] <= in_ref[31:16];
      for (int k = 1; k < 4; k++) begin
        window_i[k] <= window_i[k-1];
        window_q[k] <= window_q[k-1];
      end
    end
  end

  // Feedback delay
  always_ff @(posedge clk) begin
    fb_delay[1] <= in_fb;
    for (int k = 2; k <= STAGES; k++) begin
      fb_delay[k] <= fb_delay[k-1];
    end
  end

  // Pair flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[STAGES-1:2], pair_1};
      last <= {last[STAGES-1:2], last_1};
    end
  end

  // Datapath, one copy for I and one for Q
  // A suffix _N marks a copy held for stage N.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] e;
    logic signed [18:0] k3;
    logic signed [19:0] k2;
    logic signed [19:0] k1_2;
    logic signed [19:0] k1_3;
    logic signed [18:0] k0_2;
    logic signed [18:0] k0_3;
    logic signed [18:0] k0_4;
    logic signed [19:0] h2;
    logic signed [19:0] h1;
    logic signed [18:0] h0;
    logic signed [21:0] five_h;
    logic signed [20:0] three_h;
    logic signed [32:0] total;
    logic signed [15:0] z;
    logic [5:0]         t_copy [3];

    assign a = part == 0 ? window_i[3] : window_q[3];
    assign b = part == 0 ? window_i[2] : window_q[2];
    assign c = part == 0 ? window_i[1] : window_q[1];
    assign e = part == 0 ? window_i[0] : window_q[0];

    // Coefficients
    always_ff @(posedge clk) begin
      k3 <= 19'sd3 * (19'(b) - 19'(c)) + 19'(e) - 19'(a);
      k2 <= 20'sd3 * (20'(a) + 20'(c)) - 20'sd6 * 20'(b);
      k1_2 <= 20'sd6 * 20'(c) - 20'sd2 * 20'(a) - 20'sd3 * 20'(b) - 20'(e);
      k0_2 <= 19'sd6 * 19'(b);
    end

    // Copies of T
    // t comes from the sequencer and is static in a pass, so each multiply reads
    // its own registered copy rather than a net from across the block.
    always_ff @(posedge clk) begin
      for (int s = 0; s < 3; s++) begin
        t_copy[s] <= t;
      end
    end

    // Horner steps
    // Adding k << 6 ahead of the shift is exact, because floor(p / 64) + k = floor((p + 64 k) / 64).
    always_ff @(posedge clk) begin
      h2 <= 20'((27'(k3) * 27'(signed'({1'b0, t_copy[0]})) + (27'(k2) <<< 6)) >>> 6);
      k1_3 <= k1_2;
      k0_3 <= k0_2;
      h1 <= 20'((27'(h2) * 27'(signed'({1'b0, t_copy[1]})) + (27'(k1_3) <<< 6)) >>> 6);
      k0_4 <= k0_3;
      h0 <= 19'((27'(h1) * 27'(signed'({1'b0, t_copy[2]})) + (27'(k0_4) <<< 6)) >>> 6);
    end

    // Scale by 10923 / 65536
    // 10923 h = 8 * 1365 h + 3 h and 1365 = 5 * 273, so the product is three
    // shifted copies of 5 h plus 3 h, with the rounding constant added to 3 h.
    always_ff @(posedge clk) begin
      five_h <= (22'(h0) <<< 2) + 22'(h0);
      three_h <= (21'(h0) <<< 1) + 21'(h0) + 21'sd32768;
      total <= (33'(five_h) <<< 11) + (33'(five_h) <<< 7) + (33'(five_h) <<< 3) + 33'(three_h);
    end

    // Saturate
    always_ff @(posedge clk) begin
      if (total[32:31] == 2'b01) begin
        z <= 16'sh7FFF;
      end else if (total[32:31] == 2'b10) begin
        z <= 16'sh8000;
      end else begin
        z <= total[31:16];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_last = last[STAGES];
  assign out_z = {g_part[1].z, g_part[0].z};
  assign out_fb = fb_delay[STAGES];

endmodule
