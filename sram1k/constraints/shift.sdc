# Scan shift mode of clpc

# Clocks
# The tester drives one clock into all four clock ports, so every crossing and every
# chain boundary is timed as a path between the four trees.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_dfe clk_fb clk_host}]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Test mode bypasses the reset synchronizers and enables the clock gates through scan_en.
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan_en selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit, as in functional mode
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# Tester ports
# The tester gives every input, scan_in included, 10 ns after the clock (a quarter of the
# period) and holds it for 1 ns, and samples every output, scan_out included, 10 ns before
# the next edge with 1 ns of hold.
set tester [at_mean_arrival clk_scan]
set tester_inputs [get_ports {rst_* scan_in[*] dfe_ref_* dfe_slot fb_* host_req host_we host_addr[*] host_wdata[*]}]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 1.0 $tester_inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min -1.0 [all_outputs]
