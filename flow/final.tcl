# Filler cells, metal fill and the final database
source flow/views.tcl
source flow/fill.tcl
read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]

filler_placement $filler_masters
global_connect
check_placement -verbose

# Metal fill
if {$metal_fill} { draw_metal_fill }

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
