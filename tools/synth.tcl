# Synthesis of clpc at the slow corner
# Words: netlist, stages folder, SDC, SRAM Liberty, then the RTL files.
lassign $argv netlist stages sdc sram_lib
set sources [lrange $argv 4 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count 8

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef

# Enable flops have no scan twin, so enables become a mux ahead of a plain flop.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Registers stay as written
# Equal and constant registers would otherwise be joined or dropped, which the register
# check of sign-off cannot follow, and a register may not hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top clpc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Period margin
# Left to itself, synthesis spends every spare ps on area and builds paths to the whole period
# by its estimate, which leaves out the scan flops' setup and the repair buffers of placement.
# A level that needs the margin gives it as a share of the period (SYNTH_PERIOD_MARGIN).
if {[info exists ::env(SYNTH_PERIOD_MARGIN)] && $::env(SYNTH_PERIOD_MARGIN) ne ""} {
    set_layout_estimate -figures [list aim [expr {1.0 - $::env(SYNTH_PERIOD_MARGIN)}]]
}

synthesize -stages $stages
report_results
write_netlist $netlist
