// DFE gain outputs, loaded from the core's shadow register after a slot strobe.
// The shadow word, its pending flag and the core's reset state are copied into
// clk_dfe on every edge, each flop to flop. One edge after the strobe's boundary
// register the copies are taken as one snapshot, and on the next edge the outputs
// load it if it holds a pending result, so they change together two edges after
// dfe_slot is sampled.
module gain_out (
    input  logic        clk,
    input  logic        rst,
    input  logic        slot,
    input  logic [15:0] shadow_gain,
    input  logic [5:0]  shadow_step,
    input  logic        shadow_pending,
    input  logic        core_in_reset,
    output logic [15:0] dfe_gain,
    output logic [5:0]  dfe_rf_step,
    output logic        load
);

  logic [15:0] gain_seen;
  logic [5:0]  step_seen;
  logic        pending_seen;
  logic        core_reset_seen;
  logic        slot_delayed;
  logic        take;

  // Copies of the core flops
  always_ff @(posedge clk) begin
    gain_seen <= shadow_gain;
    step_seen <= shadow_step;
    pending_seen <= shadow_pending;
    core_reset_seen <= core_in_reset;
  end

  // Load
  assign take = slot_delayed & pending_seen & ~core_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_delayed <= 1'b0;
      load <= 1'b0;
      dfe_gain <= 16'h1000;
      dfe_rf_step <= '0;
    end else begin
      slot_delayed <= slot;
      load <= take;
      if (take) begin
        dfe_gain <= gain_seen;
        dfe_rf_step <= step_seen;
      end
    end
  end

endmodule
