# Release 1.0 and its ECO level: outline, SRAM array and clock-tree plan

# Outline
# The first synthesis gives 0.44 mm2 of cells and 2.28 mm2 of SRAM, and taps add about
# 0.07 mm2. At 45% that needs an L of 6.2 mm2. Cutting a quarter out of a 1.3:1 box gives
# a box of 6.2 * 4/3 = 8.24 mm2, so 3.27 x 2.52 mm, and a notch of half of each side.
set core_width [expr {7110 * $site_width}]
set core_height [expr {926 * $row_height}]
set notch_width [expr {3560 * $site_width}]
set notch_height [expr {463 * $row_height}]
set target_utilization 45.0
set utilization_window {40.0 50.0}

# SRAM array
set sram_column_gap 60.0
set sram_spine 150.0
set sram_tie_channel 20.0

# Pins
set south_pin_limit 330.0

# Clock tree
# Branches of clk_core's free registers outside the spines, each with a trunk of its own
set clock_main_branches 1

# SRAM placement
# Two rows of four, found by master and sorted by name: the capture RAMs take the two east
# columns, next to the ADC corner where their data comes in, and the reference RAMs the west.
# The plan's steps run in the stage's own scope.
proc place_srams {} {
    uplevel #0 {
        set srams {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
        }
        set srams [lsort -dictionary $srams]
        if {[llength $srams] != 8} { error "expected 8 SRAMs, found [llength $srams]" }
        set order [concat [lrange $srams 4 7] [lrange $srams 0 3]]

        set sram_master_db [[ord::get_db] findMaster $sram_master]
        set sram_w [ord::dbu_to_microns [$sram_master_db getWidth]]
        set sram_h [ord::dbu_to_microns [$sram_master_db getHeight]]

        # Put the top edge just above a line of the 6.9 um grid, no lower than y
        proc sram_y {y} {
            global sram_h sram_top_grid sram_top_offset
            set top [expr {$y + $sram_h}]
            set line [expr {ceil(($top - $sram_top_offset) / $sram_top_grid) * $sram_top_grid}]
            return [expr {$line + $sram_top_offset - $sram_h}]
        }
        set lower_y [sram_y [expr {$y0 + $sram_tie_channel}]]
        set upper_y [sram_y [expr {$lower_y + $sram_h + $sram_spine}]]
        set east_x [expr {$x1 - $sram_tie_channel - $sram_w}]
        set east_x [expr {$x0 + floor(($east_x - $x0) / $site_width) * $site_width}]
        set pitch [expr {$sram_w + $sram_column_gap}]
        set pitch [expr {round($pitch / $site_width) * $site_width}]

        for {set i 0} {$i < 8} {incr i} {
            set column [expr {$i / 2}]
            set x [expr {$east_x - (3 - $column) * $pitch}]
            if {$i % 2 == 0} {
                # lower row, mirrored, data pins up
                place_macro -macro_name [lindex $order $i] -location [list $x $lower_y] -orientation MX -exact
            } else {
                # upper row, data pins down
                place_macro -macro_name [lindex $order $i] -location [list $x $upper_y] -orientation R0 -exact
            }
            [$block findInst [lindex $order $i]] setPlacementStatus FIRM
        }
    }
}

# Column gaps keep general logic out
proc sram_blockages {} {
    uplevel #0 {
        for {set column 1} {$column < 4} {incr column} {
            set gap_x [expr {$east_x - (3 - $column) * $pitch - $sram_column_gap}]
            create_blockage -soft -region [list $gap_x $lower_y [expr {$gap_x + $sram_column_gap}] [expr {$upper_y + $sram_h}]]
        }
    }
}

# The spine between the two rows, across the core, in database units, with the number of
# clock branches that its free registers get
proc sram_spines {block} {
    set tops {}
    set bottoms {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend tops [[$inst getBBox] yMax]
        lappend bottoms [[$inst getBBox] yMin]
    }
    set core [$block getCoreArea]
    return [list [list [$core xMin] [tcl::mathfunc::min {*}$tops] [$core xMax] [tcl::mathfunc::max {*}$bottoms] 2]]
}

# A clk_core trunk into the spine or below it runs down the west column first and then along
# the spine, clear of the SRAMs; any other runs along the pin's row first.
proc trunk_corner {spines start_x start_y end_x end_y} {
    if {$end_y < [lindex $spines 0 3]} { return [list $start_x $end_y] }
    return [list $end_x $start_y]
}
