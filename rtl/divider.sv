// Sequential restoring divider with a saturated 32-bit quotient.
// It forms 33 quotient bits, one per cycle, starting from the top 31 dividend bits. A
// dividend of b * 2^32 or more sets the first quotient bit, which then saturates the
// result, and otherwise the remainder stays below the divisor from the first step on.
module divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [63:0] dividend,
    input  logic [39:0] divisor,
    output logic        busy,
    output logic        done,
    output logic [31:0] quotient
);

  logic [39:0] divisor_reg;
  logic [39:0] remainder;
  logic [32:0] bits;
  logic [5:0]  step;
  logic [41:0] trial;
  logic        fits;

  // One quotient bit
  // bits holds the dividend bits still to come at the top and the quotient bits
  // formed so far at the bottom.
  assign trial = {1'b0, remainder, bits[32]} - {2'b0, divisor_reg};
  assign fits = ~trial[41];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_reg <= divisor;
      remainder <= {9'd0, dividend[63:33]};
      bits <= dividend[32:0];
    end else if (busy) begin
      remainder <= fits ? trial[39:0] : {remainder[38:0], bits[32]};
      bits <= {bits[31:0], fits};
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == 6'd32);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 6'd32;
        step <= step + 1'b1;
      end
    end
  end

  // Saturate
  assign quotient = bits[32] ? 32'hFFFF_FFFF : bits[31:0];

  // The control never starts a division by zero
  assert property (@(posedge clk) disable iff (rst) !start || divisor != '0);

endmodule
