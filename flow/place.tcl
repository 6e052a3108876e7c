# Placement: timing-driven global placement, design repair, detailed placement
source flow/views.tcl
read_db $build_dir/2_3_pdn.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# A tie cell abutting some cells breaks the npc.2 rule.
set_placement_padding -masters $tie_master -left 1 -right 1

# SRAM spine
# Timing-driven placement pulls sequencer and register logic into the spine, where the SRAM
# data wires already run, and global routing then overflows there. Density in the spine is
# capped while the cells spread, and the cap is lifted again for legalization.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spines {}
foreach box [sram_spines $block] {
    lassign $box xmin ymin xmax ymax
    lappend spines [create_blockage -max_density $spine_density -region [list \
        [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}]]]
}

# Crowded corners, where the level names them, get the spines' cap
if {[llength [info procs placement_caps]]} {
    foreach box [placement_caps $block] {
        lassign $box xmin ymin xmax ymax
        lappend spines [create_blockage -max_density $spine_density -region [list \
            [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}]]]
    }
}

global_placement -timing_driven -density $place_density -overflow $place_overflow -skip_io
foreach spine $spines { odb::dbBlockage_destroy $spine }

# Spare cells, where the level plans them
if {[info exists spare_gates]} { source flow/spares.tcl }

estimate_parasitics -placement
repair_design

# Setup repair at ss
# Only the cells of failing paths change. Left to itself the repair resized 22,000 cells and
# added 6,800 buffers for 16 failing endpoints, for slack that no limit asks for.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -few_cells
global_connect

detailed_placement
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
