# Release 1.6, the 1 KB SRAM: release 1.4's function and clock plan, with each memory built from
# two 256 x 32 macros, in an L of its own at 45%
source flow/levels/clpc_low_power.tcl

# SRAM views and constraints of the level
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $build_dir/lib/$sram_master.lef
set sram_lib $build_dir/lib/${sram_master}_TT_1p8V_25C.lib
set func_sdc sram1k/constraints/func.sdc
set mode_sdcs [dict create func $func_sdc shift sram1k/constraints/shift.sdc capture sram1k/constraints/capture.sdc]
set sram_count 16

# Outline
# 16 macros take 3.05 mm2 and the cells with their taps about 0.59 mm2, which at 45% needs an L
# of about 8.1 mm2: a 1.3:1 core box of 3.75 x 2.88 mm with the north-east quarter cut out.
set core_width [expr {8152 * $site_width}]
set core_height [expr {1059 * $row_height}]
set notch_width [expr {4076 * $site_width}]
set notch_height [expr {530 * $row_height}]
set target_utilization 45.0
set utilization_window {40.0 50.0}

# SRAM plan
# The capture windows form a block of four columns and two rows from the south-east corner, and
# the reference window a block of two columns and four rows in the west, off the west edge by a
# strip for the DFE ports' logic. Each memory's two macros face each other across a spine, the
# lower one mirrored, so every data face looks into a spine and every port-1 face into a channel.
set sram_column_gap 30.0
set sram_spine 150.0
set sram_tie_channel 20.0
set port1_channel 40.0
set dfe_strip 100.0
set sram_slots {}
for {set k 0} {$k < 4} {incr k} {
    dict set sram_slots u_mem.u_cap_ram$k.u_macro0 [list capture $k 0]
    dict set sram_slots u_mem.u_cap_ram$k.u_macro1 [list capture $k 1]
    dict set sram_slots u_mem.u_ref_ram$k.u_macro0 [list reference [expr {$k % 2}] [expr {2 * ($k / 2)}]]
    dict set sram_slots u_mem.u_ref_ram$k.u_macro1 [list reference [expr {$k % 2}] [expr {2 * ($k / 2) + 1}]]
}

# Pins
set south_pin_limit 330.0

# clk_core and clk_dfe stand at the foot of the west arm, level with the lower reference spine,
# which carries clk_core's trunks straight east to the logic.
proc place_clock_pins {} {
    uplevel #0 {
        set clock_pin_y [expr {$notch_y + $my + 2.0}]
        foreach pin {clk_dfe clk_core} {
            place_pin -pin_name $pin -layer $pin_west_layer -pin_size $horizontal_size \
                -location [list [expr {[lindex $horizontal_size 0] / 2}] $clock_pin_y]
            set clock_pin_y [expr {$clock_pin_y + 1.36}]
        }
    }
}

# Clock tree
# The capture spine ends 3.7 mm from the clk_core pin, so its registers and SRAM gates take a
# branch for each column (sram_spines below), and the free registers four branches.
set clock_main_branches 4
# The free registers spread about as far in x as in y in this L, so the longer side flips with
# small changes of placement. Cut along y, one branch took the whole west arm and reached
# 3.68 ns at ss on the tree estimate; the branches are cut along x.
set clock_main_axis x

# The clk_core pin is 1.1 mm from the logic and 4.3 mm from the far end of the capture spine, and
# at 900 um a trunk stage took 0.44 ns at ss, most of it in the buffer, so the stages run longer.
#
# Sign-off extracts the wires beside the final metal fill, which adds up to 11% to a slew in
# this L, where long wires climb the column gaps beside the reference memories, and it reads
# about 6% above the ECO stage's extraction. So the ECO stage judges this level's slew and load
# beside the fill and keeps 8% of each limit in hand, with rounds to spare.
proc level_overrides {} {
    global clock_trunk_reach clock_leaf_step eco_fill_judgement eco_judge_margin eco_timing_rounds
    set clock_trunk_reach 1300
    set clock_leaf_step 0.30
    set eco_fill_judgement 1
    set eco_judge_margin 8
    set eco_timing_rounds 4
}
# A head, or a bank gate with its head, whose trunk would need another stage for its last
# 700 um or less stands back along the trunk, and drives the rest of the way itself.
set trunk_head_reach 700
# 15 trunks start at the pin, whose driver gave them 0.54 ns of slew
set clock_root_stage 1

# SRAM placement
# Even rows are mirrored, so that their data faces look up into the spine above them. Each top
# edge stands just above a line of the 6.9 um grid.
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
        set pitch [expr {ceil(($sram_w + $sram_column_gap) / $site_width - 1e-6) * $site_width}]

        # Capture block, from the south and east tie channels
        set capture_y0 [expr {[grid_top [expr {$y0 + $sram_tie_channel + $sram_h}] 1] - $sram_h}]
        set capture_y1 [expr {[grid_top [expr {$capture_y0 + 2 * $sram_h + $sram_spine}] 1] - $sram_h}]
        set capture_east [on_site [expr {$x1 - $sram_tie_channel - $sram_w}]]
        set capture_west [expr {$capture_east - 3 * $pitch}]
        if {$capture_y1 + $sram_h > $notch_y - $notch_band - $sram_tie_channel} { error "capture block reaches the ADC band" }
        if {$capture_west + 4 * $pitch - $sram_column_gap > $x1} { error "capture block passes the east edge" }

        # Reference block, from the top tie channel down
        set reference_west [on_site [expr {$x0 + $dfe_strip}]]
        set reference_y3 [expr {[grid_top [expr {$y1 - $sram_tie_channel}] -1] - $sram_h}]
        set reference_y2 [expr {[grid_top [expr {$reference_y3 - $sram_spine}] -1] - $sram_h}]
        set reference_y1 [expr {[grid_top [expr {$reference_y2 - $port1_channel}] -1] - $sram_h}]
        set reference_y0 [expr {[grid_top [expr {$reference_y1 - $sram_spine}] -1] - $sram_h}]
        set reference_rows [list $reference_y0 $reference_y1 $reference_y2 $reference_y3]
        if {$reference_west + $pitch + $sram_w > $capture_west - $sram_spine} { error "reference block leaves no logic beside the capture block" }

        set placed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} continue
            set name [$inst getName]
            if {![dict exists $sram_slots $name]} { error "$name has no slot in the SRAM plan" }
            lassign [dict get $sram_slots $name] group column row
            if {$group eq "capture"} {
                set x [expr {$capture_west + $column * $pitch}]
                set y [expr {$row == 0 ? $capture_y0 : $capture_y1}]
            } else {
                set x [expr {$reference_west + $column * $pitch}]
                set y [lindex $reference_rows $row]
            }
            place_macro -macro_name $name -location [list $x $y] -orientation [expr {$row % 2 ? "R0" : "MX"}] -exact
            $inst setPlacementStatus FIRM
            incr placed
        }
        if {$placed != [dict size $sram_slots]} { error "placed $placed SRAMs, the plan has [dict size $sram_slots]" }
        puts [format "capture block x %.2f to %.2f, rows at y %.2f and %.2f, spine %.2f um" \
            $capture_west [expr {$capture_east + $sram_w}] $capture_y0 $capture_y1 [expr {$capture_y1 - $capture_y0 - $sram_h}]]
        puts [format "reference block x %.2f to %.2f, rows at y %.2f %.2f %.2f %.2f, spines %.2f and %.2f um, port-1 channel %.2f um" \
            $reference_west [expr {$reference_west + $pitch + $sram_w}] {*}$reference_rows \
            [expr {$reference_y1 - $reference_y0 - $sram_h}] [expr {$reference_y3 - $reference_y2 - $sram_h}] \
            [expr {$reference_y2 - $reference_y1 - $sram_h}]]
    }
}

# Column gaps keep general logic out
proc sram_blockages {} {
    uplevel #0 {
        for {set column 1} {$column < 4} {incr column} {
            set gap_x [expr {$capture_west + $column * $pitch - ($pitch - $sram_w)}]
            create_blockage -soft -region [list $gap_x $capture_y0 [expr {$gap_x + $pitch - $sram_w}] [expr {$capture_y1 + $sram_h}]]
        }
        set gap_x [expr {$reference_west + $sram_w}]
        create_blockage -soft -region [list $gap_x $reference_y0 [expr {$reference_west + $pitch}] [expr {$reference_y3 + $sram_h}]]
    }
}

# Spines between facing data faces, in database units, with the clock branches of their free
# registers and the levels under each head: the capture block's across four columns with leaves
# straight under each head, and the reference block's two with middle buffers, since one head
# driving a spine's leaves and four SRAM gates gave the gates 0.51 ns of slew at ss.
proc sram_spines {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set group [expr {[$box xMin] < [[$block getCoreArea] xMin] + [[$block getCoreArea] dx] / 3 ? "reference" : "capture"}]
        dict lappend rows [list $group [$box yMin]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spines {}
    foreach group {capture reference} branches {4 1} levels {{} middle} {
        set keys [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict keys $rows] $group]]
        foreach {lower upper} $keys {
            set boxes [concat [dict get $rows $lower] [dict get $rows $upper]]
            set xmin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
            set xmax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
            set ymin [tcl::mathfunc::max {*}[lmap box [dict get $rows $lower] {lindex $box 3}]]
            set ymax [tcl::mathfunc::min {*}[lmap box [dict get $rows $upper] {lindex $box 1}]]
            lappend spines [list $xmin $ymin $xmax $ymax $branches $levels]
        }
    }
    return $spines
}

# A clk_core trunk to a load below the reference block, or west of its east edge, runs down or up
# the DFE strip first and then east. Any other crosses the block in whichever spine or channel
# leaves the shortest way, then turns north or south beside the block, then east.
proc trunk_path {spines start_x start_y end_x end_y} {
    set height [[[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8] getHeight]
    lassign [lindex $spines 1] - lower_ymin xmax lower_ymax
    lassign [lindex $spines 2] - upper_ymin - upper_ymax
    if {$end_y < $lower_ymin - $height || $end_x <= $xmax} { return [list [list $start_x $end_y]] }
    set best {}
    foreach y [list [expr {($lower_ymin + $lower_ymax) / 2}] [expr {($lower_ymax + $upper_ymin) / 2}]                    [expr {($upper_ymin + $upper_ymax) / 2}]] {
        set detour [expr {abs($start_y - $y) + abs($y - $end_y)}]
        if {$best eq {} || $detour < [lindex $best 0]} { set best [list $detour $y] }
    }
    set y [lindex $best 1]
    set east [expr {$xmax + round(30 * [[ord::get_db_block] getDefUnits])}]
    return [list [list $start_x $y] [list $east $y] [list $east $end_y]]
}
