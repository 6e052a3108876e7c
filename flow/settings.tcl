# Flow settings of clpc, by stage

# Paths
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clpc"}]
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
# Run-time copy of the SRAM abstract with an antenna gate area on each input, made by the Makefile
set sram_lef $build_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# Run-time copy of the SRAM view without the 0.04 ns pin limit, made by the Makefile
set sram_lib $build_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set func_sdc constraints/func.sdc
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Corners and modes after the clock tree
# The SRAM has a typical view only, so every corner times it with that one.
set corner_libs [dict create \
    ss $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rc [dict create ss max tt nom ff min]
set mode_sdcs [dict create func $func_sdc shift constraints/shift.sdc capture constraints/capture.sdc]

set thread_count 8

# Routing layers
set signal_layers met1-met4

# Outline
# Sizes are whole sites (0.46 um) and rows (2.72 um), and the core origin lies on whole sites
# and rows from the die corner.
set site unithd
set site_width 0.46
set row_height 2.72
set die_margin_x [expr {22 * 0.46}]
set die_margin_y [expr {4 * 2.72}]

# ADC keep-out along both notch edges: no rows, cells, fill or met1
set notch_band 20.0

# SRAMs
# The router reached every SRAM pin with each top edge about 1.5 um above a 6.9 um grid line.
set sram_top_grid 6.9
set sram_top_offset 1.5
set sram_row_halo {2.76 2.72}
set sram_driver_reach 25.0

# Pins
set pin_west_layer met3
set pin_south_layer met2

# Level
# The outline, the SRAM plan and the clock tree's plan are the level's own.
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "clpc"}]
source flow/levels/$level.tcl

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
# These break npc.2 where they abut some cells (conb_1 beside o21ai and and3, and2_0 beside
# o21ai), so every legalization after placement keeps a site free on both sides.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 1.6
set strap5_pitch 54.4
set macro_halo 2.0
# Supply pins: this much of each met5 strap end, inward from the outline
set supply_pin_length 3.2

# Placement
set place_density 0.55
set place_overflow 0.12
set spine_density 50
set place_setup_margin 0.1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# Scan chains
set scan_chain_count 8
# Domains of each chain in order; the others carry clk_core alone. Every change of domain
# goes to or from clk_core, so the lockup path is bounded in functional mode by the related
# clocks or by a set_max_delay, which counts from the launch: clk_fb leads (its falling-edge
# flops at the head, the latch open 8.1 ns after launch), clk_dfe sits inside a chain, and
# clk_host closes one, since its latch opens 12.5 ns after launch.
set scan_main_domain clk_core
set scan_plan [dict create 0 {clk_fb clk_core} 6 {clk_core clk_dfe clk_core} 7 {clk_core clk_host}]
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_port_buffer sky130_fd_sc_hd__buf_4

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 40
set clock_cluster_diameter 80
set clock_buffer_distance 1000
# clk_dfe has a far smaller tree than clk_core, so its root gets a chain of these until the
# two arrive together at the crossing flops.
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set crossing_match_step 0.05
set insertion_limits [dict create clk_core 3.5 clk_dfe 3.5 clk_fb 3.0]
set crossing_insertion_match 0.4
# Mean latency at ss by which clk_fb and clk_host may lead clk_core, so that port registers of
# all four trees meet the test modes' window; clk_fb's tree stays under its 3.0 ns limit.
set test_mode_leads [dict create clk_fb 0.6 clk_host 0.0]
set test_mode_step 0.1
set clock_port_reach 300.0
# clk_core leaves: registers a leaf buffer drives and the largest span of its cluster in um
set clock_leaf_size 20
set clock_leaf_span 200
# Longest wire, in um of Manhattan length, that a clk_core trunk stage drives
set clock_trunk_reach 900
# Early clk_core branches are delayed by these until within a step of the latest.
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_2
set clock_branch_step 0.13
# Early clk_core leaves are delayed by the same buffers until within this step of the latest
# leaf, where a level sets it.
set clock_leaf_step {}
# How much later than clk_core the DFE tree aims at the crossing flops on the placement
# estimate, where a level sets it, for the gap between that estimate and extraction.
set crossing_match_offset 0.0

# Timing repair
# Hold is repaired with a margin at every corner and mode, because the estimate after the
# tree reads the fast corner somewhat kinder than extraction does.
set hold_margin 0.08
set hold_fix_limit_pct 8.0

# Global route
# Lower layers give up more capacity, which keeps met1 and met2 free for pin access. met2 gives
# up less: at the east edge of the west SRAM column, where the spine's nets turn up through the
# first column gap, one vertical gcell edge stood a track over what 0.15 leaves.
set route_adjustments [dict create met1 0.15 met2 0.10 met3 0.05 met4 0.0]
set clock_layers met3-met4
# The repair on global routes keeps this much of each slew and load limit in hand (percent).
# The ECO stage checks both again on extracted wires, so a wider margin here only buys buffers:
# 30% added 5,100 of them, against 1,000 at 10%.
set slew_margin 10
set cap_margin 10
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Detailed route and fill
set route_threads 8
set filler_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
set metal_fill 1

# ECO
# Rounds of check and repair on the routed database before the stage gives up. Repair on
# extracted wires reads close to sign-off, so the margins are small.
set eco_threads 4
set eco_antenna_rounds 4
set eco_pin_diodes 8
set eco_timing_rounds 2
set eco_hold_margin 0.02
set eco_slew_margin 10
set eco_cap_margin 10
# The stage judges slew and load against their limits on wires extracted without the metal
# fill, unless a level asks for the fill (1) and for a share of each limit in hand (percent).
set eco_fill_judgement 0
set eco_judge_margin 0

# Level overrides
# A level may set any of the stages' settings above again in a proc of this name.
if {[llength [info procs level_overrides]]} { level_overrides }
