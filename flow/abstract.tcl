# Abstract of the block and its pin order
source flow/settings.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_dir $build_dir/views
file mkdir $view_dir

write_abstract_lef -bloat_occupied_layers $view_dir/clpc.lef

# Edges of the outline
# The die is an L, so an edge is one of the four of the box or one of the two of the notch.
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1} {
        set side [expr {$x0 == [$die xMin] ? "west" : $x0 == [$die xMax] ? "east" : "notch_side"}]
        lappend edges [list $side x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
        set side [expr {$y0 == [$die yMin] ? "south" : $y0 == [$die yMax] ? "north" : "notch_floor"}]
        lappend edges [list $side y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
}

# Pin order
# A shape is on an edge when one of its sides lies on it. Signal pins must be; the supply
# straps that reach no edge are listed as inside.
set dbu [$block getDefUnits]
set rows {}
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set low [dict create x [$box xMin] y [$box yMin]]
            set high [dict create x [$box xMax] y [$box yMax]]
            set side ""
            foreach edge $edges {
                lassign $edge name axis at from to
                set across [expr {$axis eq "x" ? "y" : "x"}]
                if {([dict get $low $axis] == $at || [dict get $high $axis] == $at)
                    && [dict get $low $across] >= $from && [dict get $high $across] <= $to} {
                    set side $name
                    set position [expr {([dict get $low $across] + [dict get $high $across]) / 2}]
                    break
                }
            }
            if {$side eq ""} {
                if {!$supply} { error "pin [$port getName] has a shape on no edge of the outline" }
                set side inside
                set wide [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]}]
                set position [expr {$wide ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            }
            lappend rows [list [$port getName] $side [expr {$position / double($dbu)}] [[$box getTechLayer] getName]]
        }
    }
}
set rows [lsort -unique $rows]
set rows [lsort -command {apply {{a b} {
    set order {west south east notch_floor notch_side north inside}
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
