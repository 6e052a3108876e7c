# Release 1.2, the compact outline: outline, SRAM plan and clock-tree plan

# Outline
# Release 1.1's netlist with its taps and SRAMs takes about 2.79 mm2, which at 60% needs an
# L of 4.65 mm2: a 1.3:1 core box of 2.84 x 2.18 mm with the north-east quarter cut out.
set core_width [expr {6170 * $site_width}]
set core_height [expr {803 * $row_height}]
set notch_width [expr {3085 * $site_width}]
set notch_height [expr {401 * $row_height}]
set target_utilization 60.0
set utilization_window {55.0 65.0}

# SRAM plan
# Six SRAMs stand in two rows of three in the east of the south arm, data edges facing a spine,
# and two in one column in the west arm, data edges facing a spine of their own. The capture
# windows take the middle and east columns of the south block, nearest the ADC corner, and the
# reference ring the west column of that block and the west arm's column, nearest the DFE pins.
set sram_column_gap 30.0
set sram_spine 150.0
set west_sram_spine 150.0
set sram_tie_channel 20.0
set sram_slots {
    u_mem.u_ref_ram2.u_macro {south 0 lower}
    u_mem.u_ref_ram3.u_macro {south 0 upper}
    u_mem.u_cap_ram0.u_macro {south 1 lower}
    u_mem.u_cap_ram1.u_macro {south 1 upper}
    u_mem.u_cap_ram2.u_macro {south 2 lower}
    u_mem.u_cap_ram3.u_macro {south 2 upper}
    u_mem.u_ref_ram0.u_macro {west 0 lower}
    u_mem.u_ref_ram1.u_macro {west 0 upper}
}

# Pins
set south_pin_limit 330.0

# Clock tree
# Branches of clk_core's free registers outside the spines, each with a trunk of its own. Here
# the logic runs 2.2 mm north to south, and with one branch a regional buffer of the first
# layout drove six middle buffers over 800 um, with 0.51 ns of slew at their inputs at ss
# against the 0.5 ns limit.
set clock_main_branches 2

# SRAM placement
# Lower SRAMs are mirrored, so that every data edge faces its spine and port 1's tied pins face
# a channel. Each top edge stands just above a line of the 6.9 um grid.
proc place_srams {} {
    uplevel #0 {
        set sram_master_db [[ord::get_db] findMaster $sram_master]
        set sram_w [ord::dbu_to_microns [$sram_master_db getWidth]]
        set sram_h [ord::dbu_to_microns [$sram_master_db getHeight]]
        proc grid_top {top direction} {
            global sram_top_grid sram_top_offset
            set steps [expr {($top - $sram_top_offset) / $sram_top_grid}]
            set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
            return [expr {$steps * $sram_top_grid + $sram_top_offset}]
        }
        proc on_site {x} {
            global x0 site_width
            return [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
        }

        # South block, from the south and east tie channels
        set lower_y [expr {[grid_top [expr {$y0 + $sram_tie_channel + $sram_h}] 1] - $sram_h}]
        set upper_y [expr {[grid_top [expr {$lower_y + 2 * $sram_h + $sram_spine}] 1] - $sram_h}]
        set east_x [on_site [expr {$x1 - $sram_tie_channel - $sram_w}]]
        set pitch [expr {ceil(($sram_w + $sram_column_gap) / $site_width - 1e-6) * $site_width}]
        if {$upper_y + $sram_h > $notch_y - $notch_band - $sram_tie_channel} { error "south SRAM block reaches the ADC band" }

        # West column, from the top channel and the band
        set west_x [on_site [expr {$notch_x - $notch_band - $sram_tie_channel - $sram_w}]]
        set west_upper_y [expr {[grid_top [expr {$y1 - $sram_tie_channel}] -1] - $sram_h}]
        set west_lower_y [expr {[grid_top [expr {$west_upper_y - $west_sram_spine}] -1] - $sram_h}]
        if {$west_lower_y < $upper_y + $sram_h + 2 * $sram_tie_channel} { error "west SRAM column reaches the south block" }

        set placed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} continue
            set name [$inst getName]
            if {![dict exists $sram_slots $name]} { error "$name has no slot in the SRAM plan" }
            lassign [dict get $sram_slots $name] group column row
            if {$group eq "south"} {
                set x [expr {$east_x - (2 - $column) * $pitch}]
                set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
            } else {
                set x $west_x
                set y [expr {$row eq "lower" ? $west_lower_y : $west_upper_y}]
            }
            place_macro -macro_name $name -location [list $x $y] -orientation [expr {$row eq "lower" ? "MX" : "R0"}] -exact
            $inst setPlacementStatus FIRM
            incr placed
        }
        if {$placed != [dict size $sram_slots]} { error "placed $placed SRAMs, the plan has [dict size $sram_slots]" }
        puts [format "south block at x %.2f to %.2f, rows at y %.2f and %.2f, spine %.2f um" \
            [expr {$east_x - 2 * $pitch}] [expr {$east_x + $sram_w}] $lower_y $upper_y [expr {$upper_y - $lower_y - $sram_h}]]
        puts [format "west column at x %.2f, y %.2f and %.2f, spine %.2f um, %.2f um above the south block" \
            $west_x $west_lower_y $west_upper_y [expr {$west_upper_y - $west_lower_y - $sram_h}] \
            [expr {$west_lower_y - $upper_y - $sram_h}]]
    }
}

# Column gaps of the south block keep general logic out
proc sram_blockages {} {
    uplevel #0 {
        for {set column 1} {$column < 3} {incr column} {
            set gap_x [expr {$east_x - (2 - $column) * $pitch - ($pitch - $sram_w)}]
            create_blockage -soft -region [list $gap_x $lower_y [expr {$gap_x + $pitch - $sram_w}] [expr {$upper_y + $sram_h}]]
        }
    }
}

# Spines between facing data edges, in database units: the south block's across its three
# columns, with two clock branches, and the west column's, with one
proc sram_spines {block} {
    set spines {}
    foreach group {south west} branches {2 1} {
        set boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set west_column [expr {[$box yMin] > [[$block getCoreArea] yMin] + ([[$block getCoreArea] dy]) / 2}]
            if {($group eq "west") != $west_column} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set xmin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set xmax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set ymin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
        set ymax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
        lappend spines [list $xmin $ymin $xmax $ymax $branches]
    }
    return $spines
}

# Every clk_core trunk runs along the west edge of the logic first, then east to its load,
# since both spines open to the west.
proc trunk_corner {spines start_x start_y end_x end_y} {
    return [list $start_x $end_y]
}

# Spare cells
# A group of common gates and two scan flops in every tile of the placed logic that its cells
# fill to at least the given share. About 34 groups of 131 um2 give 1% of the cell area.
set spare_gates {
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__and2_2 1
    sky130_fd_sc_hd__or2_2 1
    sky130_fd_sc_hd__a21oi_1 1
    sky130_fd_sc_hd__o21ai_1 1
}
set spare_flops {sky130_fd_sc_hd__sdfxtp_1 2}
set spare_group_pitch 160.0
set spare_tile_fill 0.2
set spare_row_width 24.0
