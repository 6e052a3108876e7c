// One 512 x 32 SRAM macro with strong drivers on its address and mask pins.
// Only port 0 is used. The address and mask pins take a 0.04 ns transition, so each
// is driven by a 16x inverter placed next to it, fed with the inverted bus.
module sram_512x32 (
    input  logic        clk,
    input  logic        select_n,
    input  logic        write_n,
    input  logic [3:0]  mask,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

  logic [8:0] addr_inverted;
  logic [3:0] mask_inverted;
  logic [8:0] addr_pin;
  logic [3:0] mask_pin;

  assign addr_inverted = ~addr;
  assign mask_inverted = ~mask;

  // Pin drivers
  sky130_fd_sc_hd__clkinv_16 u_addr_drv [8:0] (
      .A(addr_inverted),
      .Y(addr_pin)
  );

  sky130_fd_sc_hd__clkinv_16 u_mask_drv [3:0] (
      .A(mask_inverted),
      .Y(mask_pin)
  );

  // Port 1 is tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0  (clk),
      .csb0  (select_n),
      .web0  (write_n),
      .wmask0(mask_pin),
      .addr0 (addr_pin),
      .din0  (wdata),
      .dout0 (rdata),
      .clk1  (1'b0),
      .csb1  (1'b1),
      .addr1 (9'd0),
      .dout1 ()
  );

endmodule
