# Picture of the placed layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/3_place.def

# Cells and macros only, since the supply straps would cover them
save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/placed.png
