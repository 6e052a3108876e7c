// Correlation peak search over lag indices 0 to 255.
// Each unloaded sum is cut to 16 bits per part and squared in two stages, each square
// being split into 8-bit halves. The running peak keeps the first largest magnitude,
// the magnitude before it and the one after it.
module peak_search (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic [31:0]        threshold,
    input  logic               in_valid,
    input  logic signed [22:0] in_re,
    input  logic signed [22:0] in_im,
    output logic               done,
    output logic [7:0]         peak_index,
    output logic [31:0]        peak_mag,
    output logic [31:0]        left_mag,
    output logic [31:0]        right_mag,
    output logic               below_threshold,
    output logic               edge_lag
);

  logic [8:0]         lag_count;
  logic               wanted;
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic [7:0]         low_i;
  logic [7:0]         low_q;
  logic [14:0]        high_square_i;
  logic [14:0]        high_square_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic               valid_1;
  logic [7:0]         index_1;
  logic [31:0]        magnitude;
  logic               valid_2;
  logic [7:0]         index_2;
  logic [31:0]        previous_mag;
  logic               need_right;
  logic               finish;

  // Lag index
  // Indices from 256 on come from the lanes past 255 in the last pass and are dropped.
  assign wanted = in_valid & ~lag_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_count <= '0;
    end else if (start) begin
      lag_count <= '0;
    end else if (wanted) begin
      lag_count <= lag_count + 1'b1;
    end
  end

  // Partial squares
  // c = 256 h + l with h signed and l unsigned, so c^2 = {h^2, l^2} + 2 h l 2^8.
  assign high_i = in_re[22:15];
  assign high_q = in_im[22:15];
  assign low_i = in_re[14:7];
  assign low_q = in_im[14:7];

  always_ff @(posedge clk) begin
    high_square_i <= 15'(16'(high_i) * 16'(high_i));
    high_square_q <= 15'(16'(high_q) * 16'(high_q));
    low_square_i <= 16'(low_i) * 16'(low_i);
    low_square_q <= 16'(low_q) * 16'(low_q);
    cross_i <= 16'(high_i) * 16'(signed'({1'b0, low_i}));
    cross_q <= 16'(high_q) * 16'(signed'({1'b0, low_q}));
  end

  // Magnitude
  always_ff @(posedge clk) begin
    magnitude <= 32'({high_square_i, low_square_i}) + 32'({high_square_q, low_square_q})
               + (32'(cross_i) << 9) + (32'(cross_q) << 9);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= wanted;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= lag_count[7:0];
    index_2 <= index_1;
  end

  // Running peak
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_index <= '0;
      peak_mag <= '0;
      left_mag <= '0;
      right_mag <= '0;
      previous_mag <= '0;
      need_right <= 1'b0;
    end else if (valid_2) begin
      if (index_2 == 8'd0 || magnitude > peak_mag) begin
        peak_index <= index_2;
        peak_mag <= magnitude;
        left_mag <= previous_mag;
        need_right <= 1'b1;
      end else if (need_right) begin
        right_mag <= magnitude;
        need_right <= 1'b0;
      end
      previous_mag <= magnitude;
    end
  end

  // Result flags
  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      done <= 1'b0;
      below_threshold <= 1'b0;
      edge_lag <= 1'b0;
    end else begin
      finish <= valid_2 & (index_2 == 8'd255);
      done <= finish;
      if (finish) begin
        below_threshold <= peak_mag < threshold;
        edge_lag <= (peak_index == 8'd0) | (peak_index == 8'd255);
      end
    end
  end

endmodule
