// Reset synchronizer of one clock domain, with the test-mode bypass
module reset_sync #(
    parameter bit SYNC_ASSERT = 1'b1,
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst
);

  // A 1 in the chain means released. Three stages keep the domain in reset
  // through the third edge after the pin rises, as the interface promises.
  logic [STAGES-1:0] released;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      released <= {released[STAGES-2:0], rst_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released <= '0;
      end else begin
        released <= {released[STAGES-2:0], 1'b1};
      end
    end
  end

  // Test mode drives the domain from the pin
  assign rst = scan_mode ? ~rst_n : ~released[STAGES-1];

endmodule
