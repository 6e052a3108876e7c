// DFE reference tap: boundary registers on clk_dfe and the copy into clk_core.
// A sample crosses with a toggle flag that flips once per sample, the slot strobe
// crosses as its one-cycle pulse, and the DFE reset state crosses beside them. Every
// crossing is one clk_dfe flop straight into one clk_core flop, timed as related
// clocks, and the core side finds new samples and strobes by edge detection.
module ref_tap (
    input  logic        dfe_clk,
    input  logic        dfe_rst,
    input  logic        dfe_ref_valid,
    input  logic [15:0] dfe_ref_i,
    input  logic [15:0] dfe_ref_q,
    input  logic        dfe_slot,
    output logic        slot,
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        sample_valid,
    output logic [31:0] sample,
    output logic        strobe,
    output logic        dfe_in_reset
);

  logic        ref_valid;
  logic [31:0] ref_word;
  logic        toggle;
  logic [31:0] held;
  logic        in_reset;

  logic        toggle_seen;
  logic        toggle_last;
  logic [31:0] held_seen;
  logic        slot_seen;
  logic        slot_last;

  // Boundary registers
  always_ff @(posedge dfe_clk) begin
    if (dfe_rst) begin
      ref_valid <= 1'b0;
      slot <= 1'b0;
    end else begin
      ref_valid <= dfe_ref_valid;
      slot <= dfe_slot;
    end
  end

  always_ff @(posedge dfe_clk) begin
    ref_word <= {dfe_ref_q, dfe_ref_i};
  end

  // Launch registers
  // in_reset and the cleared toggle change on the same clk_dfe edge, so the core
  // never sees the clear without the reset state beside it.
  always_ff @(posedge dfe_clk) begin
    if (dfe_rst) begin
      toggle <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      toggle <= toggle ^ ref_valid;
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (ref_valid) begin
      held <= ref_word;
    end
  end

  // Capture in clk_core
  // No reset here, because a reset term would put logic on the 3.8 ns crossing. The
  // last-value registers follow every cycle, so a core reset never leaves an edge.
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle;
    held_seen <= held;
    slot_seen <= slot;
    dfe_in_reset <= in_reset;
    toggle_last <= toggle_seen;
    slot_last <= slot_seen;
  end

  // New sample and strobe
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sample_valid <= 1'b0;
      strobe <= 1'b0;
    end else begin
      sample_valid <= (toggle_seen ^ toggle_last) & ~dfe_in_reset;
      strobe <= slot_seen & ~slot_last & ~dfe_in_reset;
    end
  end

  always_ff @(posedge core_clk) begin
    sample <= held_seen;
  end

endmodule
