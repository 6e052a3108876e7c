# Flow settings of clpc, by stage

# Paths
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clpc"}]
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set sram_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# Run-time copy of the SRAM view without the 0.04 ns pin limit, made by the Makefile
set sram_lib $build_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set func_sdc constraints/func.sdc
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set thread_count 8

# Routing layers
set signal_layers met1-met4
set supply_layers {met1 met4 met5}

# Outline
# The first synthesis gives 0.44 mm2 of cells and 2.28 mm2 of SRAM, and taps add about
# 0.07 mm2. At 45% that needs an L of 6.2 mm2. Cutting a quarter out of a 1.3:1 box gives
# a box of 6.2 * 4/3 = 8.24 mm2, so 3.27 x 2.52 mm, and a notch of half of each side.
# Sizes are whole sites (0.46 um) and rows (2.72 um).
set site unithd
set site_width 0.46
set row_height 2.72
# Core origin on whole sites and rows from the die corner
set die_margin_x [expr {22 * 0.46}]
set die_margin_y [expr {4 * 2.72}]
set core_width [expr {7110 * $site_width}]
set core_height [expr {926 * $row_height}]
set notch_width [expr {3560 * $site_width}]
set notch_height [expr {463 * $row_height}]
set target_utilization 45.0
set utilization_window {40.0 50.0}

# ADC keep-out along both notch edges: no rows, cells, fill or met1
set notch_band 20.0

# SRAM array
set sram_column_gap 60.0
set sram_spine 150.0
set sram_tie_channel 20.0
# The router reached every SRAM pin with each top edge about 1.5 um above a 6.9 um grid line.
set sram_top_grid 6.9
set sram_top_offset 1.5
set sram_row_halo {2.76 2.72}
set sram_driver_reach 25.0

# Pins
set pin_west_layer met3
set pin_south_layer met2
set south_pin_limit 330.0

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 1.6
set strap5_pitch 54.4
set macro_halo 2.0

# Placement
set place_density 0.55
set place_overflow 0.12
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}
