# Floorplan: L-shaped outline, SRAM array, pins, SRAM drivers, taps
source flow/views.tcl

read_verilog $build_dir/1_synth.v
link_design clpc
read_sdc $func_sdc

# Outline
set x0 $die_margin_x
set y0 $die_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set notch_x [expr {$x1 - $notch_width}]
set notch_y [expr {$y1 - $notch_height}]
set core_l [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
set mx $die_margin_x
set my $die_margin_y
set die_l [list 0 0 [expr {$x1 + $mx}] 0 [expr {$x1 + $mx}] [expr {$notch_y + $my}] \
    [expr {$notch_x + $mx}] [expr {$notch_y + $my}] [expr {$notch_x + $mx}] [expr {$y1 + $my}] 0 [expr {$y1 + $my}]]
initialize_floorplan -die_area $die_l -core_area $core_l -site $site
make_tracks
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SRAMs, placed by the level's plan
place_srams

# Rows and taps
cut_rows -halo_width_x [lindex $sram_row_halo 0] -halo_width_y [lindex $sram_row_halo 1] -row_min_width 14

# ADC band: rows reaching into it are cut short at its edge.
set band_x [um [expr {$notch_x - $notch_band}]]
set band_y [um [expr {$notch_y - $notch_band}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_y || [$box xMax] <= $band_x} continue
    set sites [expr {($band_x - [$box xMin]) / [$row getSpacing]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set site_db [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_db [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [um $site_width]
    }
}

tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $sram_row_halo 0] -halo_width_y [lindex $sram_row_halo 1]

# ADC band: placement blockage and a met1 obstruction
create_blockage -region [list [expr {$notch_x - $notch_band}] [expr {$notch_y - $notch_band}] $x1 $notch_y]
create_blockage -region [list [expr {$notch_x - $notch_band}] $notch_y $notch_x $y1]
set met1 [[[ord::get_db] getTech] findLayer met1]
odb::dbObstruction_create $block $met1 $band_x $band_y [um $x1] [um $notch_y]
odb::dbObstruction_create $block $met1 $band_x [um $notch_y] [um $notch_x] [um $y1]

# Channels between SRAMs keep general logic out
sram_blockages

# SRAM drivers
# Each address and mask pin has its own strong inverter in the wrapper. It is placed on the
# row next to the pin and fixed, since the pin's slew limit is met only within a few microns.
set halo_x [lindex $sram_row_halo 0]
set halo_y [lindex $sram_row_halo 1]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# First free spot from x in the row at y, in database units, searching right or left
proc free_x {y x width {direction 1}} {
    global taken
    set moved 1
    while {$moved} {
        set moved 0
        if {![dict exists $taken $y]} break
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set x [expr {$direction > 0 ? [lindex $span 1] : [lindex $span 0] - $width}]
                set moved 1
            }
        }
    }
    return $x
}

# Rows next to a macro edge, nearest first: those that end left of x (west), or lie
# wholly below or above y (south, north), and cover the span
proc rows_beside {side edge x width y} {
    global block
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$side eq "west"} {
            if {[$box xMax] > $edge || [$box yMin] > $y || [$box yMax] <= $y || [$box xMin] > $x} continue
            lappend found [list 0 $row]
        } else {
            if {[$box xMin] > $x || [$box xMax] < $x + $width} continue
            if {$side eq "south" && [$box yMax] <= $edge} { lappend found [list [expr {$edge - [$box yMax]}] $row] }
            if {$side eq "north" && [$box yMin] >= $edge} { lappend found [list [expr {[$box yMin] - $edge}] $row] }
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

foreach inst [$block getInsts] {
    if {![string match {*.u_addr_drv*} [$inst getName]] && ![string match {*.u_mask_drv*} [$inst getName]]} continue
    set pin {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { set pin $iterm }
    }
    if {$pin eq {}} { error "[$inst getName] drives no SRAM pin" }
    set macro [[$pin getInst] getBBox]
    set shape [$pin getBBox]
    set width [[$inst getMaster] getWidth]
    set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set bit [regexp -inline {\d+} [lindex [split [$inst getName] {[}] end]]
    if {[$shape xMin] == [$macro xMin]} {
        set x [expr {[$macro xMin] - [um $halo_x] - $width}]
        set rows [rows_beside west [$macro xMin] $x $width $pin_y]
        set rank 0
        set direction -1
    } else {
        set x [expr {$pin_x - $width / 2}]
        set side [expr {[$shape yMin] == [$macro yMin] ? "south" : "north"}]
        set edge [expr {$side eq "south" ? [$macro yMin] : [$macro yMax]}]
        set rows [rows_beside $side $edge $x $width $pin_y]
        # neighbouring pins are closer than a driver is wide, so alternate two rows
        set rank [expr {$bit % 2}]
        set direction 1
    }
    if {[llength $rows] <= $rank} { error "no row for [$inst getName]" }
    set row [lindex $rows $rank]
    set box [$row getBBox]
    set site_dbu [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    set x [free_x [$box yMin] $x $width $direction]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
    set reach [expr {hypot($x + $width / 2 - $pin_x, [$box yMin] + [$box dy] / 2 - $pin_y) / $dbu}]
    if {$reach > $sram_driver_reach} { puts "Warning: [$inst getName] is [format %.1f $reach] um from its pin" }
}

# Pins
# ADC pins on the two notch edges, next to the inside corner, clock in the middle
set adc_pins [concat [lsort -dictionary [lmap p [get_ports fb_*] {get_name $p}]]]
set half [expr {[llength $adc_pins] / 2}]
set on_bottom [lrange $adc_pins 0 [expr {$half - 1}]]
set on_side [lrange $adc_pins $half end]
# A pin is centred on its location, so each is set back by half its length to lie inside
# the die with one end on the edge.
set step 4.6
set edge_x [expr {$notch_x + $mx}]
set edge_y [expr {$notch_y + $my}]
set vertical_size {0.14 0.48}
set horizontal_size {0.8 0.3}
set bottom_y [expr {$edge_y - [lindex $vertical_size 1] / 2}]
set side_x [expr {$edge_x - [lindex $horizontal_size 0] / 2}]
place_pin -pin_name clk_fb -layer $pin_south_layer -pin_size $vertical_size -location [list [expr {$edge_x + 10.35}] $bottom_y]
set k 0
foreach pin $on_bottom {
    place_pin -pin_name $pin -layer $pin_south_layer -pin_size $vertical_size \
        -location [list [expr {$edge_x + 10.35 + ($k + 1) * $step}] $bottom_y]
    incr k
}
set k 0
foreach pin $on_side {
    place_pin -pin_name $pin -layer $pin_west_layer -pin_size $horizontal_size \
        -location [list $side_x [expr {$edge_y + 10.2 + $k * $step}]]
    incr k
}

# Clock pins, where the level places them
if {[llength [info procs place_clock_pins]]} { place_clock_pins }

# DFE pins and their clocks on the west edge of the logic arm, the register port, scan,
# resets and clk_host on the south edge of the west column
set west_pins [concat clk_core clk_dfe [lmap p [get_ports dfe_*] {get_name $p}]]
set south_pins [concat clk_host [lmap p [get_ports {host_* scan_* rst_*}] {get_name $p}]]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$notch_y + $my}]-[expr {$y1 - 20}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$x0 + 10}]-[expr {$x0 + $south_pin_limit}]
place_pins -hor_layers $pin_west_layer -ver_layers $pin_south_layer -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# Port 1 of every SRAM is tied off. One tie cell for each pin keeps those nets in the
# channels next to the macro edges.
repair_tie_fanout -separation 2.0 $tie_master/LO
repair_tie_fanout -separation 2.0 $tie_master/HI

write_db $build_dir/2_1_floorplan.odb
