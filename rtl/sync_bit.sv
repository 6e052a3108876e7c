// Synchronizer of one bit into the clock of its destination
module sync_bit #(
    parameter bit ASYNC_RESET = 1'b0,
    parameter bit RESET_VALUE = 1'b0,
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

  logic [STAGES-1:0] stage;

  if (ASYNC_RESET) begin : g_async_reset
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        stage <= {STAGES{RESET_VALUE}};
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
