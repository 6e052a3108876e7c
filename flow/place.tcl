# Placement: timing-driven global placement, design repair, detailed placement
source flow/views.tcl
read_db $build_dir/2_3_pdn.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# A tie cell abutting some cells breaks the npc.2 rule.
set_placement_padding -masters $tie_master -left 1 -right 1

global_placement -timing_driven -density $place_density -overflow $place_overflow -skip_io

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
