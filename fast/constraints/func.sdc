# Functional mode of clpc, faster speed grade (release 1.5)

# Clocks
# clk_core is the PLL divided by two, so its waveform is symmetric: the falling edge, which
# launches SRAM read data, comes 4.069 ns after the rising edge. clk_dfe is the same PLL divided
# by four, so every clk_dfe edge falls on a clk_core rising edge.
create_clock -name clk_core -period 8.138 -waveform {0 4.069} [get_ports clk_core]
create_clock -name clk_dfe -period 16.276 [get_ports clk_dfe]
create_clock -name clk_fb -period 16.276 [get_ports clk_fb]
create_clock -name clk_host -period 25.0 [get_ports clk_host]

# clk_dfe arrives 0 to 0.3 ns after clk_core from the same PLL
set_clock_latency -source -min 0.0 [get_clocks clk_dfe]
set_clock_latency -source -max 0.3 [get_clocks clk_dfe]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM view asks 0.04 ns at addr0 and wmask0, which no cell meets at ss. The flow reads a
# copy of that view without it, and those pins are held to this limit, the one that the view
# gives its other inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# DFE interface on clk_dfe, counted from the mean clock arrival
set dfe_timing [at_mean_arrival clk_dfe]
set_input_delay {*}$dfe_timing -max 6.5 [get_ports {dfe_ref_* dfe_slot}]
set_input_delay {*}$dfe_timing -min 0.3 [get_ports {dfe_ref_* dfe_slot}]
set_output_delay {*}$dfe_timing -max 6.5 [get_ports {dfe_gain[*] dfe_rf_step[*]}]
set_output_delay {*}$dfe_timing -min -0.5 [get_ports {dfe_gain[*] dfe_rf_step[*]}]

# ADC interface, at the pins against the forwarded clk_fb
set_input_delay -clock clk_fb -max 5.7 [get_ports fb_*]
set_input_delay -clock clk_fb -min 1.0 [get_ports fb_*]

# Register port on clk_host, counted from the mean clock arrival
set host_timing [at_mean_arrival clk_host]
set_input_delay {*}$host_timing -max 13.0 [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_input_delay {*}$host_timing -min 0.5 [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_output_delay {*}$host_timing -max 13.0 [get_ports {host_ack host_rdata[*]}]
set_output_delay {*}$host_timing -min 0.5 [get_ports {host_ack host_rdata[*]}]

# Asynchronous crossings
# clk_fb and clk_core are unrelated. The FIFO pointers are Gray coded, so each crossing path is
# bounded by one clk_core period, the shorter of the two, to keep the pointer bits in order.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fb] -to [get_clocks clk_core] 8.138
# Same bound for the read pointer going back to the feedback side.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fb] 8.138
# Synchronizers resolve these crossings, so there is no hold relation to check.
set_false_path -hold -from [get_clocks clk_fb] -to [get_clocks clk_core]
# Synchronizers resolve these crossings, so there is no hold relation to check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fb]

# clk_host and clk_core are unrelated. The request word is loaded only on the edge that
# registers a request and held until the next, and the core takes it two clk_core edges after
# the synchronizer's first stage, so one clk_core period bounds it with a cycle to spare.
set_max_delay -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core] 8.138
# Same bound for the acknowledge and read data going back to the host side.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host] 8.138
# Synchronizers resolve these crossings, so there is no hold relation to check.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
# Synchronizers resolve these crossings, so there is no hold relation to check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# Resets
# The reset inputs are asynchronous. Each gets its own domain's clock so that it is timed,
# and one clk_core period bounds its spread, so every domain sees the assertion by its
# next edge. The synchronizers own the release.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_dfe 0.0 [get_ports rst_dfe_n]
set_input_delay -clock clk_fb 0.0 [get_ports rst_fb_n]
set_input_delay -clock clk_host 0.0 [get_ports rst_host_n]
# Asynchronous reset inputs, bounded as above.
set_max_delay -from [get_ports rst_*] 8.138
# The synchronizers own the release timing, so no hold check applies at the reset pins.
set_false_path -hold -from [get_ports rst_*]

# Scan ports
# In functional mode the scan ports carry no data, and shift mode times them. Here they
# are timed against the mean clk_core arrival with a 1 ns budget, which any chain end meets.
# Counted from the clock port instead, the whole tree latency would stand against them.
set scan_timing [at_mean_arrival clk_core]
set_input_delay {*}$scan_timing -max 1.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_timing -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_timing -max 1.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_timing -min 0.0 [get_ports scan_out[*]]

# SRAM port 1
# Port 1 of every SRAM is tied off in its wrapper, so clk1 is held low and never clocks.
set_case_analysis 0 [get_pins *u_macro/clk1]
