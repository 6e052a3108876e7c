# Release 1.4, power recovery: release 1.2's outline, SRAM plan, pins and spares, with clock
# gates on the SRAMs and on three register banks
source flow/levels/clpc_compact.tcl

# Clock tree
# Gates over three register banks stand in the free tree in the place of a regional or leaf
# buffer; the SRAM gates are found at the SRAM pins. The leaves keep release 1.2's 16x buffers
# over 20 registers within 200 um: 8x buffers over 14 registers within 120 um, which meet the
# slew limit, drew the same power with 248 more buffers and 0.16 ns more skew.
set clock_branch_gates {u_regfile.u_config_gate.u_cell u_sequencer.u_copy_gate.u_cell u_gain.u_datapath_gate.u_cell}
