# Release 1.5, faster speed grade: release 1.4's function, clock gates, tree plan and leaf
# clusters, and release 1.2's outline, SRAM plan, pins and spares, with clk_core at 8.138 ns
source flow/levels/clpc_low_power.tcl

# Constraints of the grade
set func_sdc fast/constraints/func.sdc
set mode_sdcs [dict create func $func_sdc shift fast/constraints/shift.sdc capture fast/constraints/capture.sdc]
