# Abstract of the block and its pin order
source flow/views.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_dir $build_dir/views
file mkdir $view_dir

write_abstract_lef -bloat_occupied_layers $view_dir/clpc.lef

# Pin order
# The die is an L, so a pin lies on one of six edges: the four of the box, and the floor
# and the side of the notch.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set notch_x [expr {round(($die_margin_x + $core_width - $notch_width + $die_margin_x) * $dbu)}]
set notch_y [expr {round(($die_margin_y + $core_height - $notch_height + $die_margin_y) * $dbu)}]
set rows {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
                set position $y
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
                set position $x
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
                set position $y
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
                set position $x
            } elseif {abs([$box yMax] - $notch_y) <= abs([$box xMax] - $notch_x)} {
                set side notch_floor
                set position $x
            } else {
                set side notch_side
                set position $y
            }
            lappend rows [list [$port getName] $side [expr {$position / double($dbu)}] $layer]
        }
    }
}
set rows [lsort -unique $rows]
set rows [lsort -command {apply {{a b} {
    set order {west south east notch_floor notch_side north}
    set by_side [expr {[lsearch $order [lindex $a 1]] - [lsearch $order [lindex $b 1]]}]
    if {$by_side} { return $by_side }
    return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0}]
}}} $rows]
set fd [open $view_dir/pin_order.txt w]
puts $fd [format "%-18s %-12s %12s  %s" pin side position_um layer]
foreach row $rows {
    lassign $row name side position layer
    puts $fd [format "%-18s %-12s %12.3f  %s" $name $side $position $layer]
}
close $fd
