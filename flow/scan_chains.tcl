# Scan chains: stitched by location after the first placement, then legalized
source flow/views.tcl
read_db $build_dir/3_place.odb
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/netlist.tcl

# Index of a point on a Hilbert curve over a grid of side 2^order
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Registers by domain
set die [$block getDieArea]
set curve_order 10
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $curve_order) + 1}]
set units [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $cell]} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_source $clock_pin] domain inversions
    set falling [expr {($falling + $inversions) % 2}]
    set name [$inst getName]
    # A synchronizer's stages stay together, first stage ahead, so that no chain ends on a
    # first stage and each first stage feeds only its own second stage.
    if {[regexp {^(.*sync[^.]*)\.stage\[(\d+)\]} $name -> key stage] ||
        [regexp {^(u_reset_[a-z]+)\.released\[(\d+)\]} $name -> key stage]} {
        set key "$domain $falling sync $key"
    } else {
        set key "$domain $falling flop $name"
        set stage 0
    }
    dict lappend units $key [list $stage $inst]
}

# Units of each domain in curve order, falling-edge flops first
set ordered [dict create]
set counts [dict create]
set scan_domains [lsort -unique [concat {*}[dict values $scan_plan] $scan_main_domain]]
foreach domain $scan_domains {
    dict set ordered $domain {}
    foreach falling {1 0} {
        set keyed {}
        dict for {key members} $units {
            lassign $key unit_domain unit_falling
            if {$unit_domain ne $domain || $unit_falling != $falling} continue
            set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
            lassign [[lindex $members 0] getLocation] x y
            set index [hilbert_index $curve_order [expr {int(($x - [$die xMin]) / $cell_size)}] [expr {int(($y - [$die yMin]) / $cell_size)}]]
            lappend keyed [list $index $members]
            dict incr counts $domain [llength $members]
        }
        foreach unit [lsort -integer -index 0 $keyed] { dict lappend ordered $domain [lindex $unit 1] }
    }
}
dict for {key members} $units {
    if {[lindex $key 0] ni $scan_domains} { error "registers on unknown clock [lindex $key 0]" }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "scan registers $total: $counts"

# Chains of even length
# Each chain follows its plan of domains. clk_core fills the chains in curve order, split
# evenly where a plan names it twice.
proc unit_elements {domain unit} { lmap inst $unit { list $domain $inst } }
set main_units [dict get $ordered $scan_main_domain]
set chains {}
set done 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set plan [expr {[dict exists $scan_plan $k] ? [dict get $scan_plan $k] : [list $scan_main_domain]}]
    set others 0
    foreach domain $plan {
        if {$domain ne $scan_main_domain} { incr others [dict get $counts $domain] }
    }
    set goal [expr {round(double($total) * ($k + 1) / $scan_chain_count)}]
    set fill [expr {$goal - $done - $others}]
    set parts [llength [lsearch -all $plan $scan_main_domain]]
    set chain {}
    set part 0
    foreach domain $plan {
        if {$domain ne $scan_main_domain} {
            foreach unit [dict get $ordered $domain] { lappend chain {*}[unit_elements $domain $unit] }
            continue
        }
        incr part
        set part_goal [expr {$done + $others + round(double($fill) * $part / $parts)}]
        while {[llength $main_units] && $done + [llength $chain] < $part_goal} {
            set main_units [lassign $main_units unit]
            lappend chain {*}[unit_elements $scan_main_domain $unit]
        }
    }
    incr done [llength $chain]
    lappend chains $chain
}
if {[llength $main_units]} { error "registers left over after the last chain" }

# Stitching
set latch_master [$db findMaster $lockup_master]
set port_buffer [$db findMaster $scan_port_buffer]

proc output_net {inst} {
    global block
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $block [$inst getName]_q] }
    return [$pin getNet]
}

proc place_near {inst x y} {
    global block
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Replaces the net of an input pin
proc reconnect {pin net} {
    $pin disconnect
    $pin connect $net
}

set report_lines {}
set latch_count 0
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]

    # Scan input through a port buffer
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} { error "no port scan_in\[$k\]" }
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$k]
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$k]
    [$buffer findITerm X] connect $net
    set box [$port getBBox]
    place_near $buffer [$box xMin] [$box yMin]

    set previous {}
    set domains {}
    set latches 0
    foreach element $chain {
        lassign $element domain inst
        if {$previous ne {} && [lindex $previous 0] ne $domain} {
            # Lockup latch on the launching clock, open while it is low
            set source [lindex $previous 1]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$latches]
            [$latch findITerm D] connect $net
            set clock_pin [$source findITerm CLK]
            if {$clock_pin eq "NULL"} { error "lockup after falling-edge flop [$source getName]" }
            [$latch findITerm GATE_N] connect [$clock_pin getNet]
            set net [odb::dbNet_create $block scan_lockup_${k}_${latches}_q]
            [$latch findITerm Q] connect $net
            lassign [$source getLocation] x y
            place_near $latch $x $y
            incr latches
        }
        reconnect [$inst findITerm SCD] $net
        set net [output_net $inst]
        if {$domain ni $domains} { lappend domains $domain }
        set previous $element
    }

    # Scan output: the RTL ties it low, and a port buffer now drives it from the tail
    set port [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$k\]" }
    set port_net [$port getNet]
    foreach pin [$port_net getITerms] {
        set tie [$pin getInst]
        $pin disconnect
        if {[string match *conb* [[$tie getMaster] getName]]} {
            set used [lmap other [$tie getITerms] { expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? 1 : [continue]} }]
            if {![llength $used]} { odb::dbInst_destroy $tie }
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$k]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set box [$port getBBox]
    place_near $buffer [$box xMin] [$box yMin]

    incr latch_count $latches
    set head [[lindex $chain 0 1] getName]
    set tail [[lindex $chain end 1] getName]
    lappend report_lines [list $k [llength $chain] $latches [join $domains ,] $head $tail]
}
global_connect

# Every scan flop shifts from its neighbour now, none from itself
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { error "[$inst getName] still shifts from itself" }
}

# Port buffers
# Sign-off asks for a buffer at every port that switches. Clock ports get their trees, and
# scan_mode and scan_en are static. Setup repair would remove the new buffers again, so
# they are kept by dont_touch.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk_|scan_mode$|scan_en$)} [$port getName]]} continue
    set bare 0
    foreach pin [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_} [[[$pin getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        set_dont_touch [insert_buffer -buffer_cell $scan_port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    }
}

# Repair and legalize
# The SDCs hold scan_en by case analysis, under which the repair leaves its net as it is.
# The case is lifted for this repair so that the enable gets a tree within the slew limit.
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
check_placement -verbose

# scan_en tree
set enable [$block findNet scan_en]
set level [list $enable]
set depth 0
set tree_buffers 0
set enable_pins 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set cell [[[$pin getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf|inv|clkinv)_} $cell]} {
                incr tree_buffers
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend next [$out getNet] }
                }
            } elseif {[$pin getInst] ne "NULL"} {
                incr enable_pins
            }
        }
    }
    set level [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    incr depth
}

# Chain report
set lengths [lmap line $report_lines {lindex $line 1}]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean * 100}]
file mkdir $build_dir/reports
set fd [open $build_dir/reports/scan_chains.rpt w]
puts $fd [format "%-6s %7s %8s  %-32s %s" chain length lockups domains "head / tail"]
foreach line $report_lines {
    lassign $line k length latches domains head tail
    puts $fd [format "%-6s %7d %8d  %-32s %s" $k $length $latches $domains $head]
    puts $fd [format "%-6s %7s %8s  %-32s %s" "" "" "" "" $tail]
}
puts $fd [format "registers %d, mean length %.1f, largest deviation %.2f%%, lockup latches %d" $total $mean $spread $latch_count]
puts $fd "scan_en tree: $tree_buffers buffers, $depth levels, $enable_pins loads"
close $fd
if {$spread > 5.0} { error [format "chains deviate %.2f%% from their mean length" $spread] }

write_db $build_dir/3_scan_chains.odb
write_def $build_dir/3_scan_chains.def
