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
# ahead of their registers. They are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk0]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# Trees
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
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
global_connect

# Propagated clocks in every mode and corner
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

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
# register of the other. Their latency is taken at ss.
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
        dict lappend times $domain [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
    set result {}
    foreach domain {clk_core clk_dfe} {
        set values [dict get $times $domain]
        lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
    }
    return $result
}

set dfe_port [$block findBTerm clk_dfe]
set chain_length 0
while {1} {
    lassign [crossing_latency] core_mean core_min core_max core_count dfe_mean dfe_min dfe_max dfe_count
    puts [format "crossing flops: clk_core %d at %.3f ns (%.3f to %.3f), clk_dfe %d at %.3f ns (%.3f to %.3f)" \
        $core_count $core_mean $core_min $core_max $dfe_count $dfe_mean $dfe_min $dfe_max]
    if {$core_mean - $dfe_mean < $crossing_match_step} break
    incr chain_length
    if {$chain_length > 20} { error "clk_dfe delay chain does not converge" }
    insert_buffer -buffer_cell $clock_delay_buffer -net [[$dfe_port getNet] getName] \
        -buffer_name clk_dfe_delay -net_name clk_dfe_delay
    estimate_parasitics -placement
}
if {abs($core_mean - $dfe_mean) > $crossing_insertion_match} {
    error [format "clk_core and clk_dfe are %.3f ns apart at the crossing flops" [expr {$core_mean - $dfe_mean}]]
}
detailed_placement

# Insertion delay and skew at ss
report_clock_latency -scenes func_ss -digits 3 > $report.clock.rpt
report_clock_skew -scenes func_ss -digits 3 >> $report.clock.rpt
report_clock_skew -hold -scenes func_ff -digits 3 >> $report.clock.rpt
set fd [open $report.clock.rpt a]
puts $fd [format "clk_dfe delay chain %d buffers" $chain_length]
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
