# Release 1.5, faster speed grade: release 1.4's function, clock gates, tree plan and leaf
# clusters, and release 1.2's outline, SRAM plan, pins and spares, with clk_core at 8.138 ns
source flow/levels/clpc_low_power.tcl

# Constraints of the grade
set func_sdc fast/constraints/func.sdc
set mode_sdcs [dict create func $func_sdc shift fast/constraints/shift.sdc capture fast/constraints/capture.sdc]


# Clock tree
# At the first layouts the bank gates' branches ended 0.3 ns after the free leaves of their
# branches, for 0.61 and 0.76 ns of clk_core skew at ss on the sign-off's extraction, and that
# extraction put the core crossing flops 0.13 and 0.25 ns after the DFE ones, which the flow had
# matched on its placement estimate (run record "Faster speed grade").
proc level_overrides {} {
    global clock_leaf_step crossing_match_offset
    set clock_leaf_step 0.30
    set crossing_match_offset 0.15
}
