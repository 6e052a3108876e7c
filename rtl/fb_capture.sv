// ADC sample capture on the falling edge of clk_fb, retimed to the rising edge
module fb_capture (
    input  logic        clk,
    input  logic        rst,
    input  logic        fb_valid,
    input  logic [11:0] fb_i,
    input  logic [11:0] fb_q,
    output logic        valid,
    output logic [23:0] sample
);

  // The ADC data can change 1 ns after its clock, which is less than the clock
  // tree's insertion, so the pins are sampled half a cycle later.
  logic        fall_valid;
  logic [23:0] fall_sample;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) begin
      fall_valid <= 1'b0;
    end else begin
      fall_valid <= fb_valid;
    end
  end

  always_ff @(negedge clk) begin
    fall_sample <= {fb_q, fb_i};
  end

  // Retime
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= fall_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= fall_sample;
  end

endmodule
