# Filler cells, metal fill and the final database
source flow/views.tcl
read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]

filler_placement $filler_masters
global_connect
check_placement -verbose

# Metal fill
# The fill keeps out of the ADC band, so the L is filled as two boxes that stop at its edge.
if {$metal_fill} {
    set x0 $die_margin_x
    set y0 $die_margin_y
    set x1 [expr {$x0 + $core_width}]
    set y1 [expr {$y0 + $core_height}]
    set notch_x [expr {$x1 - $notch_width - $notch_band}]
    set notch_y [expr {$y1 - $notch_height - $notch_band}]
    density_fill -rules $fill_rules -area [list $x0 $y0 $x1 $notch_y]
    density_fill -rules $fill_rules -area [list $x0 $notch_y $notch_x $y1]
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
