# Picture of a layout, drawn by OpenROAD from its DEF
source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

# Display
# The renderer skips any instance smaller than one pixel unless the detailed view is on. A
# standard cell is 2.72 um high, so at 3 um a pixel and coarser every cell vanished.
# Supply straps, fill and tap cells, li1 and met1 are left out, since they cover the logic
# cells. Pins stay, but a pin's marker is drawn only while its layer is shown.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 3.0}]
set options [list -resolution $resolution \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Instances/Physical/Welltap false} \
    -display_option {Layers/li1 false} -display_option {Layers/met1 false}]

# A part of the die, in um, and the cells alone without the signal wires
if {[info exists ::env(IMAGE_AREA)]} { lappend options -area $::env(IMAGE_AREA) }
if {[info exists ::env(IMAGE_CELLS_ONLY)]} {
    foreach layer {met2 met3 met4 met5} { lappend options -display_option [list Layers/$layer false] }
}
set output [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$build_dir/$stage.png"}]
save_image {*}$options $output
