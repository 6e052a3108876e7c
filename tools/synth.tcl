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

synthesize -stages $stages
report_results
write_netlist $netlist
