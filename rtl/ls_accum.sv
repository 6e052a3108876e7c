// Least-squares sums of y conj(z) and |z|^2 over the pairs of one pass.
// Every product is split into two short multiplies in the first stage (y into 6-bit
// halves, z^2 into 8-bit halves), the halves and the two parts of each sum are added
// in the second, and the third stage accumulates.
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

  logic signed [28:0] term_re;
  logic signed [28:0] term_im;
  logic [31:0]        term_den;

  logic               valid_1;
  logic               last_1;
  logic               valid_2;
  logic               last_2;

  // Operand halves
  // y = 64 y_high + y_low, z = 256 z_high + z_low, with the low halves unsigned.
  assign y_high_i = in_fb[11:6];
  assign y_high_q = in_fb[23:18];
  assign y_low_i = signed'({1'b0, in_fb[5:0]});
  assign y_low_q = signed'({1'b0, in_fb[17:12]});
  assign z_i = in_z[15:0];
  assign z_q = in_z[31:16];
  assign z_high_i = in_z[15:8];
  assign z_high_q = in_z[31:24];
  assign z_low_i = in_z[7:0];
  assign z_low_q = in_z[23:16];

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

  // Terms of one pair
  always_ff @(posedge clk) begin
    term_re <= (29'(high_ii) <<< 6) + 29'(low_ii) + (29'(high_qq) <<< 6) + 29'(low_qq);
    term_im <= (29'(high_qi) <<< 6) + 29'(low_qi) - (29'(high_iq) <<< 6) - 29'(low_iq);
    term_den <= 32'({high_square_i, low_square_i}) + 32'({high_square_q, low_square_q})
              + (32'(cross_i) << 9) + (32'(cross_q) << 9);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
      done <= 1'b0;
      num_re <= '0;
      num_im <= '0;
      den <= '0;
    end else begin
      valid_1 <= in_valid;
      last_1 <= in_valid & in_last;
      valid_2 <= valid_1;
      last_2 <= last_1;
      done <= last_2;
      if (start) begin
        num_re <= '0;
        num_im <= '0;
        den <= '0;
      end else if (valid_2) begin
        num_re <= num_re + 40'(term_re);
        num_im <= num_im + 40'(term_im);
        den <= den + 42'(term_den);
      end
    end
  end

endmodule
