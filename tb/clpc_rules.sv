// Rules of the specification that show at no pin, bound into the units and the clock gate cell

// Clock gate cell
// The latch closes at the rising edge, so the gate must pass that edge exactly when its
// enable or scan_en was high just before it. The look 1 ns later keeps clear of the edge,
// and the first edges are skipped while the latch may still hold its start value.
module clpc_gate_rule (
  input logic clk,
  input logic enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  int edges = 0;
  logic open;

  // Every kind of rule names itself, and make rules fails a run where one is missing
  initial $display("RULE gate %m");

  always @(posedge clk) begin
    open = enable | clpc_tb.scan_en;
    if (edges < 4) edges++;
    else if (!$isunknown(open)) begin
      #1;
      if (gated_clk !== open)
        clpc_tb.fail($sformatf("rule: %m passed %b with enable %b and scan_en %b", gated_clk, enable, clpc_tb.scan_en));
    end
  end

endmodule

// Sequencer
module clpc_sequencer_rule (
  input logic       clk,
  input logic       rst,
  input logic [3:0] state,
  input logic [4:0] pass,
  input logic       peak_done,
  input logic       refine_start
);
  localparam logic [3:0] CAPTURE = 4'd2;
  localparam logic [3:0] SEARCH = 4'd3;
  localparam logic [3:0] REFINE = 4'd4;

  logic reset_seen = 1'b0;

  initial $display("RULE sequencer %m");

  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  // Passes belong to the lag search, and the count is cleared for the next one at the capture
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
      pass != $past(pass) |-> $past(state) == SEARCH || ($past(state) == CAPTURE && pass == '0))
    else clpc_tb.fail($sformatf("rule: %m: pass count moved from %0d to %0d in state %0d", $past(pass), pass, $past(state)));

  // An abandon stops the measurement, so refine follows only a search that found its peak
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
      refine_start |-> state == REFINE && $past(state) == SEARCH && $past(peak_done))
    else clpc_tb.fail($sformatf("rule: %m: refine started in state %0d", state));

endmodule

// Synchronizers are cleared by their own domain's reset
module clpc_sync_rule #(
  parameter bit RESET_VALUE = 1'b0,
  parameter int STAGES = 2
) (
  input logic              clk,
  input logic              rst,
  input logic [STAGES-1:0] stage
);

  logic reset_seen = 1'b0;

  initial $display("RULE synchronizer %m");

  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!reset_seen) $past(rst) |-> stage == {STAGES{RESET_VALUE}})
    else clpc_tb.fail($sformatf("rule: %m: stages %b in the reset", stage));

endmodule

// The ADC capture is cleared by the clk_fb reset on both of its edges
module clpc_capture_rule (
  input logic clk,
  input logic rst,
  input logic fall_valid,
  input logic valid
);

  logic reset_seen = 1'b0;

  initial $display("RULE capture %m");

  always @(posedge clk) if (rst === 1'b1) reset_seen <= 1'b1;

  assert property (@(negedge clk) disable iff (!reset_seen) $past(rst) |-> !fall_valid)
    else clpc_tb.fail($sformatf("rule: %m: falling-edge valid set in the reset"));

  assert property (@(posedge clk) disable iff (!reset_seen) $past(rst) |-> !valid)
    else clpc_tb.fail($sformatf("rule: %m: valid set in the reset"));

endmodule

// The kit cell is bound rather than the gate wrapper, so that its own pins are held against
// the block's scan_en and not against a wrapper port that could be wired wrong as well.
bind sky130_fd_sc_hd__sdlclkp_4 clpc_gate_rule u_gate_rule (.clk(CLK), .enable(GATE), .gated_clk(GCLK));

bind sequencer clpc_sequencer_rule u_rule (
  .clk(clk),
  .rst(rst),
  .state(state),
  .pass(pass),
  .peak_done(peak_done),
  .refine_start(refine_start)
);

bind sync_bit clpc_sync_rule #(.RESET_VALUE(RESET_VALUE), .STAGES(STAGES)) u_rule (
  .clk(clk),
  .rst(rst),
  .stage(stage)
);

bind fb_capture clpc_capture_rule u_rule (
  .clk(clk),
  .rst(rst),
  .fall_valid(fall_valid),
  .valid(valid)
);
