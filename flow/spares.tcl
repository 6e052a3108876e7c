# Spare cells for metal-only fixes, sourced by flow/place.tcl after global placement
# The placed logic is cut into square tiles of the level's pitch, and every tile whose movable
# cells fill enough of it gets one group beside the cell nearest their centroid. Gate inputs
# are tied low and their outputs left open. Spare flops are scan flops on clk_core, so the
# clock tree hangs them on their nearest leaf and the stitching takes them into the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round($spare_group_pitch * $dbu)}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

foreach {master count} [concat $spare_gates $spare_flops] {
    if {[$db findMaster $master] eq "NULL"} { error "no spare master $master" }
}
set core_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# Movable cells by tile
# Cells in an SRAM spine stay out, since its wires are taken by the SRAM data.
set spine_boxes [sram_spines $block]
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set in_spine 0
    foreach spine $spine_boxes {
        lassign $spine xmin ymin xmax ymax
        if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} { set in_spine 1 }
    }
    if {$in_spine} continue
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    dict lappend tiles [format "%03d %03d" $row $column] [list $x $y [expr {double([$box dx]) * [$box dy]}]]
}

# Group places, south to north
set anchors {}
foreach key [lsort [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell x y cell_area
        set area [expr {$area + $cell_area}]
        set sum_x [expr {$sum_x + $x * $cell_area}]
        set sum_y [expr {$sum_y + $y * $cell_area}]
    }
    if {$area < $spare_tile_fill * double($pitch) * $pitch} continue
    set center_x [expr {$sum_x / $area}]
    set center_y [expr {$sum_y / $area}]
    set best {}
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    lappend anchors [lrange $best 1 2]
}
if {![llength $anchors]} { error "no tile is filled enough for a spare group" }

# One group at each place
# Cells are packed into rows of a given width, centered on the place, and the flow's detailed
# placement makes them legal.
proc spare_instance {master name} {
    global db block spare_members
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend spare_members $inst
    return $inst
}

set row_width [expr {round($spare_row_width * $dbu)}]
set group 0
set flop_count 0
set gate_count 0
set spare_area 0.0
foreach anchor $anchors {
    set prefix [format "spare_%02d" $group]
    set spare_members {}
    set tie [spare_instance $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low

    foreach {master count} $spare_flops {
        for {set k 0} {$k < $count} {incr k} {
            set flop [spare_instance $master ${prefix}_flop_$k]
            set q [odb::dbNet_create $block ${prefix}_flop_${k}_q]
            [$flop findITerm Q] connect $q
            [$flop findITerm D] connect $low
            [$flop findITerm CLK] connect $core_net
            [$flop findITerm SCE] connect $scan_enable
            # Holds its own value in shift mode until the stitching gives it a neighbour
            [$flop findITerm SCD] connect $q
            incr flop_count
        }
    }
    foreach {master count} $spare_gates {
        set kind [lindex [split [string map {sky130_fd_sc_hd__ {}} $master] _] 0]
        for {set k 0} {$k < $count} {incr k} {
            set gate [spare_instance $master ${prefix}_${kind}_$k]
            foreach pin [$gate getITerms] {
                if {[$pin isInputSignal]} { $pin connect $low }
            }
            incr gate_count
        }
    }
    $low setDoNotTouch 1

    # Rows of cells around the place, on whole sites and rows
    set rows {}
    set line {}
    set width 0
    foreach inst $spare_members {
        set cell_width [[$inst getMaster] getWidth]
        if {$width > 0 && $width + $cell_width > $row_width} {
            lappend rows [list $width $line]
            set line {}
            set width 0
        }
        lappend line $inst
        incr width [expr {$cell_width + $site_step}]
    }
    lappend rows [list $width $line]
    lassign $anchor x y
    set y [expr {$y - [llength $rows] * $row_step / 2}]
    foreach row $rows {
        lassign $row width line
        set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_step) * $row_step}]
        set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $row_step)}]
        set cell_x [expr {$x - $width / 2}]
        foreach inst $line {
            set site_x [expr {[$core xMin] + round(double($cell_x - [$core xMin]) / $site_step) * $site_step}]
            set site_x [expr {min(max($site_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            $inst setLocation $site_x $row_y
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {![string match *sdf* [$master getName]]} { $inst setDoNotTouch 1 }
            incr cell_x [expr {[$master getWidth] + $site_step}]
        }
        incr y $row_step
    }
    incr group
}
global_connect
puts [format "spare cells: %d groups, %d gates, %d flops, %d ties, %.1f um2" \
    $group $gate_count $flop_count $group $spare_area]
