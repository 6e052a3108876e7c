# Clock trees, then setup and hold repair in every mode at ss, tt and ff
source flow/views.tcl
read_db $build_dir/3_scan_chains.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

set block [ord::get_db_block]
source flow/netlist.tcl
set report $build_dir/reports/4_cts
file mkdir [file dirname $report]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, which clocks them well
# ahead of their registers. They are hung on the register tree once it stands. Where a clock
# gate drives clk0, the gate comes off the tree instead, and later takes the place of the
# leaf buffer that the pin would get.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk0]
    set gate {}
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate ne {}} {
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates [list $pin $gate [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    } else {
        lappend sram_clocks [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}

# clk_core tree
# The builder's tree for clk_core took nine levels, three of them a chain from the pin, and
# binary branching above the leaves. This one is built by script: a buffer at the pin drives the
# clock gates and the heads of the free registers, and each gate drives a head beside it. Under
# each head come regional, middle and leaf buffers over balanced clusters of the level below.
# Each head's branch is then delayed to the latest one.
proc clock_groups {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && max($dx, $dy) <= $span)} { return [list $items] }
    set count [expr {max(2, int(ceil([llength $items] / double($size))))}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set cut [expr {round([llength $sorted] * double($count / 2) / $count)}]
    return [concat [clock_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [clock_groups [lrange $sorted $cut end] $size $span]]
}

proc pin_item {pin} {
    set box [[$pin getInst] getBBox]
    return [list [$box xCenter] [$box yCenter] $pin]
}

# One buffer for each cluster of at most size pins and span microns, at its centroid unless a
# place is given; returns the buffers' input pins with their places
proc drive_clusters {items size span name {place {}}} {
    global block clock_tree_count clock_buffer_master clock_level_masters
    set master $clock_buffer_master
    if {[info exists clock_level_masters]} {
        foreach {pattern name_master} $clock_level_masters {
            if {[string match $pattern $name]} {
                set master [[ord::get_db] findMaster $name_master]
                break
            }
        }
    }
    set inputs {}
    set core [$block getCoreArea]
    foreach group [clock_groups $items $size [expr {$span * [$block getDefUnits]}]] {
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set x [expr {round($x / [llength $group])}]
        set y [expr {round($y / [llength $group])}]
        if {[llength $place]} { lassign $place x y }
        set buffer [odb::dbInst_create $block $master ${name}_$clock_tree_count]
        set net [odb::dbNet_create $block ${name}_net_$clock_tree_count]
        incr clock_tree_count
        $net setSigType CLOCK
        foreach item $group {
            set pin [lindex $item 2]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm X] connect $net
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list $x $y [$buffer findITerm A]]
    }
    return $inputs
}

# Leaf, middle, regional and head levels under one driver; returns the head's input pin
# Above the leaves each level has the same fanout, the root of the leaf count by the number of
# levels, so that no level is a single buffer and none drives a wide star.
proc clock_levels {pins name {levels {middle region}} {extra {}}} {
    global clock_leaf_size clock_leaf_span branch_gate_levels
    set leaf_pins {}
    set inserts [dict create]
    foreach pin $pins {
        if {[info exists branch_gate_levels] && [dict exists $branch_gate_levels $pin]} {
            dict lappend inserts [dict get $branch_gate_levels $pin] [pin_item $pin]
        } else {
            lappend leaf_pins $pin
        }
    }
    set items [drive_clusters [lmap pin $leaf_pins {pin_item $pin}] $clock_leaf_size $clock_leaf_span ${name}_leaf]
    set fanout [expr {max(2, int(ceil(pow([llength $items], 1.0 / ([llength $levels] + 1)) - 1e-9)))}]
    foreach level $levels {
        if {[dict exists $inserts $level]} { set items [concat $items [dict get $inserts $level]] }
        set items [drive_clusters $items $fanout 1e6 ${name}_$level]
    }
    if {[dict exists $inserts head]} { set items [concat $items [dict get $inserts head]] }
    return [lindex [drive_clusters [concat $items $extra] [expr {[llength $items] + [llength $extra]}] 1e6 ${name}_head] 0 2]
}

set clock_tree_count 0
set clock_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set core_net [[$block findBTerm clk_core] getNet]
set ungated {}
set gates {}
foreach pin [$core_net getITerms] {
    if {[string match *dlclkp* [[[$pin getInst] getMaster] getName]]} {
        lappend gates [$pin getInst]
    } else {
        lappend ungated $pin
    }
}
# Branch gates
# A gate over one register bank starts no trunk. Where its registers are more than a leaf
# drives, they get leaves and middle buffers of their own under it, and the gate stands in the
# place of a regional buffer of the free tree, else in the place of a leaf buffer, so that they
# keep the free registers' latency. With leaves alone under it, a gate of the first layout
# drove ten leaves across its bank, and its registers came 0.55 ns after the mean at ss.
if {![info exists clock_branch_gates]} { set clock_branch_gates {} }
set branch_gate_levels [dict create]
set trunk_gates {}
foreach gate $gates {
    if {[lsearch -exact $clock_branch_gates [$gate getName]] < 0} {
        lappend trunk_gates $gate
        continue
    }
    set gated {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isOutputSignal]} { lappend gated $pin }
    }
    set items [lmap pin $gated {pin_item $pin}]
    set name [regsub -all {[.]} [regsub {[.]u_cell$} [$gate getName] {}] _]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $gated] <= $clock_leaf_size && $span <= $clock_leaf_span * [$block getDefUnits]} {
        dict set branch_gate_levels [$gate findITerm CLK] middle
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    } else {
        set leaves [drive_clusters $items $clock_leaf_size $clock_leaf_span ${name}_leaf]
        set fanout [expr {max(2, int(ceil(sqrt([llength $leaves]) - 1e-9)))}]
        set middles [drive_clusters $leaves $fanout 1e6 ${name}_middle]
        foreach middle $middles { [lindex $middle 2] connect [[$gate findITerm GCLK] getNet] }
        dict set branch_gate_levels [$gate findITerm CLK] head
        set x [expr {round([tcl::mathop::+ {*}[lmap middle $middles {lindex $middle 0}]] / double([llength $middles]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap middle $middles {lindex $middle 1}]] / double([llength $middles]))}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ungated [$gate findITerm CLK]
    puts [format "branch gate %s: %d registers, in the place of a %s buffer" [$gate getName] [llength $gated] \
        [expr {[dict get $branch_gate_levels [$gate findITerm CLK]] eq "middle" ? "leaf" : "regional"}]]
}
if {[dict size $branch_gate_levels] != [llength $clock_branch_gates]} {
    error "[llength $clock_branch_gates] branch gates named, [dict size $branch_gate_levels] found on clk_core"
}

set hub_loads {}
foreach gate $trunk_gates {
    set gated {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isOutputSignal]} { lappend gated $pin }
    }
    # The gate moves beside its head, at the centroid of its registers.
    set head [clock_levels $gated [regsub -all {[.]} [regsub {[.]u_cell$} [$gate getName] {}] _]]
    $head connect [[$gate findITerm GCLK] getNet]
    set box [[$head getInst] getBBox]
    $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
    lappend hub_loads [$gate findITerm CLK]
}

# Free registers in a spine between SRAM rows get branches of their own, since clusters that
# reach across an SRAM would take the long way round it.
set spines [sram_spines $block]
set spine_pins [lrepeat [llength $spines] {}]
set main {}
if {![info exists spine_levels]} { set spine_levels {middle region} }
foreach pin $ungated {
    set box [[$pin getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set found 0
    for {set k 0} {$k < [llength $spines]} {incr k} {
        lassign [lindex $spines $k] xmin ymin xmax ymax
        if {$y > $ymin && $y < $ymax && $x >= $xmin && $x <= $xmax} {
            lset spine_pins $k [concat [lindex $spine_pins $k] [list $pin]]
            set found 1
            break
        }
    }
    if {!$found} { lappend main $pin }
}
set heads {}
if {$clock_main_branches == 1} {
    lappend heads [clock_levels $main clk_core]
} else {
    # Branches split along the longer side of the registers' spread, or the side that the
    # level names
    set xs [lmap pin $main {[[$pin getInst] getBBox] xCenter}]
    set ys [lmap pin $main {[[$pin getInst] getBBox] yCenter}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    if {[info exists clock_main_axis]} { set along [expr {$clock_main_axis eq "y"}] }
    set sorted [lsort -integer -index 0 [lmap pin $main x $xs y $ys {list [expr {$along ? $y : $x}] $pin}]]
    for {set part 0} {$part < $clock_main_branches} {incr part} {
        set first [expr {[llength $sorted] * $part / $clock_main_branches}]
        set last [expr {[llength $sorted] * ($part + 1) / $clock_main_branches - 1}]
        lappend heads [clock_levels [lmap item [lrange $sorted $first $last] {lindex $item 1}] clk_core]
    }
}
set spine_count 0
for {set k 0} {$k < [llength $spines]} {incr k} {
    set branches [lindex $spines $k 4]
    set sorted [lsort -integer -index 0 [lmap pin [lindex $spine_pins $k] {list [[[$pin getInst] getBBox] xCenter] $pin}]]
    incr spine_count [llength $sorted]
    for {set part 0} {$part < $branches} {incr part} {
        set first [expr {[llength $sorted] * $part / $branches}]
        set last [expr {[llength $sorted] * ($part + 1) / $branches - 1}]
        # The compact level's west spine holds no registers, and an empty branch gets no tree.
        if {$last < $first} continue
        # A level may give a spine levels of its own, after its branch count.
        set levels [expr {[llength [lindex $spines $k]] > 5 ? [lindex $spines $k 5] : $spine_levels}]
        lappend heads [clock_levels [lmap item [lrange $sorted $first $last] {lindex $item 1}] clk_spine $levels]
    }
}

# Trunks
# Each gate and free head has a trunk of its own from a buffer at the pin, with repeaters along
# it so that no stage drives more than the reach of wire. One buffer for all of them left over
# 0.9 ns of slew at ss on their star, against the 0.5 ns limit. The level plans their corners.
set pin_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set row [$clock_buffer_master getHeight]
set reach [expr {$clock_trunk_reach * [$block getDefUnits]}]
set count 0
foreach load [concat $hub_loads $heads] {
    set start_x [expr {[$core xMin] + [$clock_buffer_master getWidth] / 2}]
    set start_y [expr {[$pin_box yCenter] + (($count + 1) / 2) * ($count % 2 ? 1 : -1) * $row}]
    lassign [pin_item $load] end_x end_y
    if {[llength [info procs trunk_path]]} {
        # A level may plan a trunk with several corners.
        set points [concat [list [list $start_x $start_y]] [trunk_path $spines $start_x $start_y $end_x $end_y] [list [list $end_x $end_y]]]
        set legs {}
        set length 0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            lappend legs [list $length $leg $from $to]
            incr length $leg
        }
        set stages [expr {max(1, int(ceil(double($length) / $reach)))}]
        # A level may let a head, or a gate with the head beside it, come back along the trunk by
        # up to trunk_head_reach, where that saves the trunk a stage; the head drives the rest.
        set gate [$load getInst]
        if {[info exists trunk_head_reach] && $stages > 1
            && $length - ($stages - 1) * $reach <= $trunk_head_reach * [$block getDefUnits]} {
            incr stages -1
            set length [expr {$stages * $reach}]
            foreach leg $legs {
                lassign $leg offset leg_length from to
                if {$length <= $offset + $leg_length} break
            }
            set share [expr {$leg_length > 0 ? double($length - $offset) / $leg_length : 0.0}]
            set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
            set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
            if {[string match *dlclkp* [[$gate getMaster] getName]]} {
                $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
                foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {![$pin isOutputSignal]} { [$pin getInst] setLocation $x $y }
                }
            } else {
                $gate setLocation $x $y
            }
            puts [format "%s comes back to (%.0f, %.0f)" [$gate getName] \
                [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
        }
        for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
            set along [expr {double($length) * $stage / $stages}]
            foreach leg $legs {
                lassign $leg offset leg_length from to
                if {$along <= $offset + $leg_length} break
            }
            set share [expr {$leg_length > 0 ? ($along - $offset) / $leg_length : 0.0}]
            set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
            set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
            set load [lindex [drive_clusters [list [pin_item $load]] 1 1e6 clk_core_trunk [list $x $y]] 0 2]
        }
        $load connect $core_net
        incr count
        continue
    }
    set corner [trunk_corner $spines $start_x $start_y $end_x $end_y]
    set first [expr {abs([lindex $corner 0] - $start_x) + abs([lindex $corner 1] - $start_y)}]
    set length [expr {$first + abs($end_x - [lindex $corner 0]) + abs($end_y - [lindex $corner 1])}]
    set stages [expr {max(1, int(ceil(double($length) / $reach)))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set along [expr {double($length) * $stage / $stages}]
        if {$along <= $first} {
            set share [expr {$first > 0 ? $along / $first : 0.0}]
            set x [expr {round($start_x + $share * ([lindex $corner 0] - $start_x))}]
            set y [expr {round($start_y + $share * ([lindex $corner 1] - $start_y))}]
        } else {
            set share [expr {($along - $first) / ($length - $first)}]
            set x [expr {round([lindex $corner 0] + $share * ($end_x - [lindex $corner 0]))}]
            set y [expr {round([lindex $corner 1] + $share * ($end_y - [lindex $corner 1]))}]
        }
        set load [lindex [drive_clusters [list [pin_item $load]] 1 1e6 clk_core_trunk [list $x $y]] 0 2]
    }
    $load connect $core_net
    incr count
}
puts "clk_core tree: [llength $main] free pins, $spine_count in spines, [llength $trunk_gates] gates, $clock_tree_count buffers"

# A root buffer at the pin, where a level asks for it, since the pin's own driver is too weak
# for the first stages of many trunks.
if {[info exists clock_root_stage] && $clock_root_stage} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$core_net getName] \
        -location [list [expr {double([$core xMin]) / [$block getDefUnits]}] [expr {double([$pin_box yCenter]) / [$block getDefUnits]}]] \
        -buffer_name clk_core_root -net_name clk_core_root
}

# Spare flops on their nearest leaf
# Clusters follow the spread of the free registers, which are sparse where most flops sit
# behind clock gates, so a spare can land on a leaf well away from the nearest one.
set free_leaves [lmap inst [$block getInsts] { expr {[regexp {^clk_(core|spine)_leaf_\d+$} [$inst getName]] ? $inst : [continue]} }]
set spare_flops 0
set spare_moves 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    incr spare_flops
    set box [$inst getBBox]
    set best {}
    foreach leaf $free_leaves {
        set at [$leaf getBBox]
        set distance [expr {abs([$at xCenter] - [$box xCenter]) + abs([$at yCenter] - [$box yCenter])}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    set pin [$inst findITerm CLK]
    set net [[[lindex $best 1] findITerm X] getNet]
    if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr spare_moves
    }
}
if {$spare_flops} { puts "spare flops moved to their nearest leaf: $spare_moves of $spare_flops" }

# Other trees
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -clk_nets {clk_dfe clk_fb clk_host} \
    {*}$clock_tree_options

# SRAM clocks onto the register tree
# Each clk0 is driven from the leaf of its own clock whose buffer stands nearest the pin.
proc leaf_nets {port} {
    global block
    set leaves {}
    set level [list [[$block findBTerm $port] getNet]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set sinks 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
                    incr sinks
                }
            }
            if {$sinks} { lappend leaves $net }
        }
        set level $next
    }
    return $leaves
}

set sram_count 0
foreach entry $sram_clocks {
    lassign $entry pin port
    set leaves [leaf_nets $port]
    if {![llength $leaves]} { error "no leaf of $port for [[$pin getInst] getName]" }
    set box [$pin getBBox]
    set best {}
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set at [[$driver getInst] getBBox]
            set distance [expr {abs([$at xCenter] - [$box xCenter]) + abs([$at yCenter] - [$box yCenter])}]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $driver] }
        }
    }
    # A copy of that leaf buffer beside the pin, on the leaf's own input, gives the SRAM the
    # registers' latency without a long wire on the leaf, whose sinks would lose their slew.
    set leaf [[lindex $best 1] getInst]
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$sram_count]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block sram_clock_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {max([$core xMin], [$box xMin] - $width - 2 * [$block getDefUnits])}] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk0 beside a copy of %s, which stands %.0f um away" [[$pin getInst] getName] [$leaf getName] \
        [expr {[lindex $best 0] / double([$block getDefUnits])}]]
    incr sram_count
}
# SRAM clock gates onto the register tree
# Each gate stands beside its SRAM's clk0 and is driven from the leaf input nearest the pin,
# in the place of the copy of a leaf buffer that an ungated pin gets.
foreach entry $sram_gates {
    lassign $entry pin gate port
    set leaves [leaf_nets $port]
    if {![llength $leaves]} { error "no leaf of $port for [[$pin getInst] getName]" }
    set box [$pin getBBox]
    set best {}
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set at [[$driver getInst] getBBox]
            set distance [expr {abs([$at xCenter] - [$box xCenter]) + abs([$at yCenter] - [$box yCenter])}]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $driver] }
        }
    }
    set leaf [[lindex $best 1] getInst]
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    set core [$block getCoreArea]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {max([$core xMin], [$box xMin] - $width - 2 * [$block getDefUnits])}] [$box yMin]
    $gate setPlacementStatus PLACED
    puts [format "%s/clk0 behind its gate %s, on the input of %s, which stands %.0f um away" [[$pin getInst] getName] \
        [$gate getName] [$leaf getName] [expr {[lindex $best 0] / double([$block getDefUnits])}]]
}
global_connect

# Propagated clocks in every mode and corner
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clk_core branches balanced
# A branch whose latest sink at ss is early by more than a step gets a delay buffer ahead of its
# head, until every branch ends within a step of the latest branch as built.
proc branch_latency {head} {
    set latest 0.0
    set nets [list [[$head findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
                set latest [expr {max($latest, $arrival)}]
            }
        }
    }
    return $latest
}

set heads {}
foreach inst [$block getInsts] {
    if {[regexp {_head_[0-9]+$} [$inst getName]]} { lappend heads $inst }
}
set branch_delays 0
for {set round 0} {$round < 10} {incr round} {
    set latencies [lmap head $heads {branch_latency $head}]
    set latest [tcl::mathfunc::max {*}$latencies]
    if {$round == 0} { set target $latest }
    set moved 0
    foreach head $heads latency $latencies {
        if {$target - $latency < $clock_branch_step} continue
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins [list [$head getName]/A] \
            -buffer_name clk_core_delay -net_name clk_core_delay
        incr branch_delays
        incr moved
    }
    puts [format "clk_core branches: latest %.3f ns, %s" $latest \
        [join [lmap head $heads latency $latencies {format "%s %.3f" [$head getName] $latency}] ", "]]
    if {!$moved} break
    estimate_parasitics -placement
}

# clk_core leaves balanced
# Where a level asks for it, a leaf whose latest register at ss is early by more than a step
# gets a delay buffer ahead of it, until every leaf ends within the step of the latest leaf.
# The bank gates stand in the place of regional buffers and end their branches late, which
# leaves the free leaves of the same branch early.
proc leaf_latency {leaf} {
    set latest 0.0
    foreach pin [[[$leaf findITerm X] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

set leaf_delays 0
if {$clock_leaf_step ne {}} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {_leaf_[0-9]+$} [$inst getName]] && [$inst findITerm X] ne "NULL"} { lappend leaves $inst }
    }
    for {set round 0} {$round < 6} {incr round} {
        set latencies [lmap leaf $leaves {leaf_latency $leaf}]
        set latest [tcl::mathfunc::max {*}$latencies]
        set moved 0
        foreach leaf $leaves latency $latencies {
            if {$latest - $latency < $clock_leaf_step} continue
            insert_buffer -buffer_cell $clock_branch_buffer -load_pins [list [$leaf getName]/A] \
                -buffer_name clk_core_leaf_delay -net_name clk_core_leaf_delay
            incr leaf_delays
            incr moved
        }
        puts [format "clk_core leaves: latest %.3f ns, earliest %.3f ns, %d delayed" $latest \
            [tcl::mathfunc::min {*}$latencies] $moved]
        if {!$moved} break
        estimate_parasitics -placement
    }
}

# Clock ports far from their root
# A small tree has its root among its sinks, which can leave the wire from the pin too long
# for the slew limit at ss (clk_host runs 620 um from the south edge). Such a port gets a
# buffer next to its pin.
set core [$block getCoreArea]
foreach port [$block getBTerms] {
    if {![string match clk_* [$port getName]]} continue
    set pin [$port getBBox]
    set net [$port getNet]
    set reach 0
    foreach load [$net getITerms] {
        set box [[$load getInst] getBBox]
        set reach [expr {max($reach, abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter]))}]
    }
    if {$reach <= $clock_port_reach * [$block getDefUnits]} continue
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double([$block getDefUnits])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double([$block getDefUnits])}]
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name clock_port_buffer -net_name clock_port_net
}

# Core and DFE trees matched at the crossing flops
# The crossing flops are the registers of either clock whose data pin is reached from a
# register of the other. Their latency is taken at ss from the clock pin, so that clk_dfe's
# source latency, the DFE's own offset, is left out.
proc port_arrival {port} {
    global block
    set arrivals {}
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        lappend arrivals [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

proc crossing_latency {} {
    global block
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set domains $inst [lindex [clock_source [$inst findITerm CLK]] 0]
        }
    }
    set crossing [dict create]
    dict for {inst domain} $domains {
        if {$domain ne "clk_dfe"} continue
        foreach load [net_loads [[$inst findITerm Q] getNet]] {
            set other [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $domains $other] && [dict get $domains $other] eq "clk_core"} {
                dict set crossing $other clk_core
                dict set crossing $inst clk_dfe
            }
        }
        set source [net_source [[$inst findITerm D] getNet]]
        if {$source ne {} && [dict exists $domains [$source getInst]] && [dict get $domains [$source getInst]] eq "clk_core"} {
            dict set crossing [$source getInst] clk_core
            dict set crossing $inst clk_dfe
        }
    }
    set times [dict create clk_core {} clk_dfe {}]
    dict for {inst domain} $crossing {
        dict lappend times $domain [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - [port_arrival $domain]}]
    }
    set result {}
    foreach domain {clk_core clk_dfe} {
        set values [dict get $times $domain]
        lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
    }
    return $result
}

# One more delay buffer at a clock's root, beside the cell it then drives, legalized so that
# the next estimate sees its real wires
proc chain_buffer {port name} {
    global block clock_delay_buffer
    set loads [lmap pin [[$port getNet] getITerms] {$pin getInst}]
    set box [[lindex $loads 0] getBBox]
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$port getNet] getName] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name $name -net_name $name
    detailed_placement
    estimate_parasitics -placement
}

set dfe_port [$block findBTerm clk_dfe]
set chain_length 0
while {1} {
    lassign [crossing_latency] core_mean core_min core_max core_count dfe_mean dfe_min dfe_max dfe_count
    puts [format "crossing flops: clk_core %d at %.3f ns (%.3f to %.3f), clk_dfe %d at %.3f ns (%.3f to %.3f)" \
        $core_count $core_mean $core_min $core_max $dfe_count $dfe_mean $dfe_min $dfe_max]
    if {$core_mean - $dfe_mean + $crossing_match_offset < $crossing_match_step} break
    incr chain_length
    if {$chain_length > 20} { error "clk_dfe delay chain does not converge" }
    chain_buffer $dfe_port clk_dfe_delay
}
if {abs($core_mean - $dfe_mean) > $crossing_insertion_match} {
    error [format "clk_core and clk_dfe are %.3f ns apart at the crossing flops" [expr {$core_mean - $dfe_mean}]]
}
# Test-mode delays on the short trees
# In shift and capture one test clock drives all four trees, and the registers on port paths
# must lie within the sign-off's window of their mean. clk_fb and clk_host get buffers at their
# roots until their mean latency at ss reaches the target below clk_core's mean.
# Mean latency of a clock's rising-edge flops at ss
proc tree_mean {clock} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend values [get_property $pin arrival_max_rise] }
    }
    if {![llength $values]} { error "no rising-edge flops on $clock" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set core_tree_mean [tree_mean clk_core]
set test_chains [dict create]
dict for {clock lead} $test_mode_leads {
    set port [$block findBTerm $clock]
    set length 0
    while {[tree_mean $clock] < $core_tree_mean - $lead - $test_mode_step} {
        incr length
        if {$length > 20} { error "$clock delay chain does not converge" }
        chain_buffer $port ${clock}_delay
    }
    dict set test_chains $clock $length
    puts [format "%s delay chain %d buffers, mean %.3f ns against clk_core %.3f ns" $clock $length [tree_mean $clock] $core_tree_mean]
}
detailed_placement

# Insertion delay and skew at ss
report_clock_latency -scenes func_ss -digits 3 > $report.clock.rpt
report_clock_skew -scenes func_ss -digits 3 >> $report.clock.rpt
report_clock_skew -hold -scenes func_ff -digits 3 >> $report.clock.rpt
set fd [open $report.clock.rpt a]
puts $fd [format "clk_dfe delay chain %d buffers" $chain_length]
dict for {clock length} $test_chains { puts $fd [format "%s delay chain %d buffers" $clock $length] }
puts $fd [format "crossing flops: clk_core %d at %.3f ns (%.3f to %.3f), clk_dfe %d at %.3f ns (%.3f to %.3f)" \
    $core_count $core_mean $core_min $core_max $dfe_count $dfe_mean $dfe_min $dfe_max]
close $fd

# Setup
repair_timing -setup -skip_last_gasp

# Hold
# New instances of the hold repair are its delay cells, counted against the area limit.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin

set cell_area 0.0
set fix_area 0.0
set fix_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set fix_area [expr {$fix_area + $area}]
        incr fix_count
    }
}
set fix_pct [expr {100.0 * $fix_area / $cell_area}]
set fd [open $report.hold_fix.rpt w]
puts $fd [format "hold_fix_cells %d" $fix_count]
puts $fd [format "hold_fix_area_um2 %.1f" $fix_area]
puts $fd [format "cell_area_um2 %.1f" $cell_area]
puts $fd [format "hold_fix_pct %.2f" $fix_pct]
close $fd
puts [format "hold repair: %d cells, %.1f um2, %.2f%% of cell area" $fix_count $fix_area $fix_pct]
if {$fix_pct > $hold_fix_limit_pct} { error [format "hold cells take %.2f%% of cell area" $fix_pct] }

detailed_placement
check_placement -verbose

# Slack by scene
set fd [open $report.slack.rpt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $fd [format "%-14s setup %8.3f  hold %8.3f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $fd

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v
