// Parabolic interpolation of the correlation peak to 1/64 sample, through the shared divider
module refine (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic [31:0]       peak_mag,
    input  logic [31:0]       left_mag,
    input  logic [31:0]       right_mag,
    input  logic              div_done,
    input  logic [31:0]       div_quotient,
    output logic              div_start,
    output logic [63:0]       div_dividend,
    output logic [39:0]       div_divisor,
    output logic              done,
    output logic signed [6:0] fraction
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    DIVIDE
  } state_t;

  state_t             state;
  logic signed [33:0] curvature;
  logic signed [32:0] slope;
  logic               negative;

  // Curvature and slope
  // In the check cycle slope is replaced by its magnitude, which the divider then reads.
  always_ff @(posedge clk) begin
    if (start) begin
      curvature <= (34'(peak_mag) << 1) - 34'(left_mag) - 34'(right_mag);
      slope <= 33'(right_mag) - 33'(left_mag);
    end else if (state == CHECK) begin
      slope <= slope[32] ? -slope : slope;
    end
  end

  assign div_dividend = {27'd0, slope[31:0], 5'd0};
  assign div_divisor = 40'(unsigned'(curvature));

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      negative <= 1'b0;
      div_start <= 1'b0;
      done <= 1'b0;
      fraction <= '0;
    end else begin
      div_start <= 1'b0;
      done <= 1'b0;
      if (start) begin
        state <= CHECK;
      end else begin
        case (state)
          // A first maximum from the peak search has L < P and R <= P, so
          // the curvature is always 1 or more and the divisor never zero.
          CHECK: begin
            negative <= slope[32];
            state <= DIVIDE;
            div_start <= 1'b1;
          end
          DIVIDE: begin
            if (div_done) begin
              state <= IDLE;
              done <= 1'b1;
              fraction <= negative ? -signed'(div_quotient[6:0]) : signed'(div_quotient[6:0]);
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
