// Least-squares sums of y conj(z) and |z|^2 over the pairs of one pass.
// Each pair is registered on arrival, zero outside valid pairs, and every product is
// split into two short multiplies (y into 6-bit halves, z^2 into 8-bit halves). The
// next two stages add the halves of like weight and join them into the pair's terms.
// Each sum is kept as a low and a high half with the carry between them registered,
// and is copied to the outputs once the last carry has reached the high half.
module ls_accum (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               in_valid,
    input  logic [23:0]        in_fb,
    input  logic [31:0]        in_z,
    input  logic               in_last,
    output logic               done,
    output logic signed [39:0] num_re,
    output logic signed [39:0] num_im,
    output logic [41:0]        den
);

  // Split of the sums
  localparam int NUM_LOW = 20;
  localparam int DEN_LOW = 21;

  logic [23:0]        fb;
  logic [31:0]        z;

  logic signed [5:0]  y_high_i;
  logic signed [5:0]  y_high_q;
  logic signed [6:0]  y_low_i;
  logic signed [6:0]  y_low_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [7:0]  z_high_i;
  logic signed [7:0]  z_high_q;
  logic [7:0]         z_low_i;
  logic [7:0]         z_low_q;

  logic signed [21:0] high_ii;
  logic signed [21:0] high_qq;
  logic signed [21:0] high_qi;
  logic signed [21:0] high_iq;
  logic signed [21:0] low_ii;
  logic signed [21:0] low_qq;
  logic signed [21:0] low_qi;
  logic signed [21:0] low_iq;
  logic [14:0]        high_square_i;
  logic [14:0]        high_square_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;

  logic signed [22:0] high_re;
  logic signed [22:0] high_im;
  logic signed [22:0] low_re;
  logic signed [22:0] low_im;
  logic [31:0]        square_sum;
  logic signed [16:0] cross_sum;

  logic signed [28:0] term_re;
  logic signed [28:0] term_im;
  logic [31:0]        term_den;

  logic [NUM_LOW-1:0]    re_low;
  logic [39-NUM_LOW:0]   re_high;
  logic                  re_carry;
  logic [NUM_LOW-1:0]    im_low;
  logic [39-NUM_LOW:0]   im_high;
  logic                  im_carry;
  logic [DEN_LOW-1:0]    den_low;
  logic [41-DEN_LOW:0]   den_high;
  logic                  den_carry;

  logic [5:0]         last;

  // Pair registers
  // A pair that is not valid enters as zero, so the sums run on every cycle and the
  // cycle after the last term moves its carry into the high half.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fb <= in_fb;
      z <= in_z;
    end else begin
      fb <= '0;
      z <= '0;
    end
  end

  // Operand halves
  // y = 64 y_high + y_low, z = 256 z_high + z_low, with the low halves unsigned.
  assign y_high_i = fb[11:6];
  assign y_high_q = fb[23:18];
  assign y_low_i = signed'({1'b0, fb[5:0]});
  assign y_low_q = signed'({1'b0, fb[17:12]});
  assign z_i = z[15:0];
  assign z_q = z[31:16];
  assign z_high_i = z[15:8];
  assign z_high_q = z[31:24];
  assign z_low_i = z[7:0];
  assign z_low_q = z[23:16];

  // Partial products
  always_ff @(posedge clk) begin
    high_ii <= 22'(y_high_i) * 22'(z_i);
    high_qq <= 22'(y_high_q) * 22'(z_q);
    high_qi <= 22'(y_high_q) * 22'(z_i);
    high_iq <= 22'(y_high_i) * 22'(z_q);
    low_ii <= 22'(y_low_i) * 22'(z_i);
    low_qq <= 22'(y_low_q) * 22'(z_q);
    low_qi <= 22'(y_low_q) * 22'(z_i);
    low_iq <= 22'(y_low_i) * 22'(z_q);
    high_square_i <= 15'(16'(z_high_i) * 16'(z_high_i));
    high_square_q <= 15'(16'(z_high_q) * 16'(z_high_q));
    low_square_i <= 16'(z_low_i) * 16'(z_low_i);
    low_square_q <= 16'(z_low_q) * 16'(z_low_q);
    cross_i <= 16'(z_high_i) * 16'(signed'({1'b0, z_low_i}));
    cross_q <= 16'(z_high_q) * 16'(signed'({1'b0, z_low_q}));
  end

  // Halves of like weight
  always_ff @(posedge clk) begin
    high_re <= 23'(high_ii) + 23'(high_qq);
    high_im <= 23'(high_qi) - 23'(high_iq);
    low_re <= 23'(low_ii) + 23'(low_qq);
    low_im <= 23'(low_qi) - 23'(low_iq);
    square_sum <= 32'({high_square_i, low_square_i}) + 32'({high_square_q, low_square_q});
    cross_sum <= 17'(cross_i) + 17'(cross_q);
  end

  // Terms of one pair
  always_ff @(posedge clk) begin
    term_re <= (29'(high_re) <<< 6) + 29'(low_re);
    term_im <= (29'(high_im) <<< 6) + 29'(low_im);
    term_den <= square_sum + (32'(cross_sum) << 9);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (rst || start) begin
      re_low <= '0;
      re_high <= '0;
      re_carry <= 1'b0;
      im_low <= '0;
      im_high <= '0;
      im_carry <= 1'b0;
      den_low <= '0;
      den_high <= '0;
      den_carry <= 1'b0;
    end else begin
      {re_carry, re_low} <= re_low + (NUM_LOW + 1)'(term_re[NUM_LOW-1:0]);
      re_high <= re_high + (40 - NUM_LOW)'(signed'(term_re[28:NUM_LOW])) + (40 - NUM_LOW)'(re_carry);
      {im_carry, im_low} <= im_low + (NUM_LOW + 1)'(term_im[NUM_LOW-1:0]);
      im_high <= im_high + (40 - NUM_LOW)'(signed'(term_im[28:NUM_LOW])) + (40 - NUM_LOW)'(im_carry);
      {den_carry, den_low} <= den_low + (DEN_LOW + 1)'(term_den[DEN_LOW-1:0]);
      den_high <= den_high + (42 - DEN_LOW)'(term_den[31:DEN_LOW]) + (42 - DEN_LOW)'(den_carry);
    end
  end

  // Outputs
  // Plain copies of the sums, so the accumulators stay beside their adders and
  // these registers can be placed toward the readers.
  always_ff @(posedge clk) begin
    if (rst) begin
      num_re <= '0;
      num_im <= '0;
      den <= '0;
    end else begin
      num_re <= {re_high, re_low};
      num_im <= {im_high, im_low};
      den <= {den_high, den_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
      done <= 1'b0;
    end else begin
      last <= {last[4:0], in_valid & in_last};
      done <= last[5];
    end
  end

endmodule
