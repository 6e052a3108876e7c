# ECO patch stage: the changed logic of the patched netlist on release 1.0's routed database
source flow/settings.tcl
source flow/netlist.tcl
set eco_build $::env(ECO_BUILD)
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_
set started [clock seconds]

# Start cells
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set start_chains $::env(ECO_START_CHAINS)

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    return $iterm
}

proc reference {kind name} {
    global block prefix touched
    switch -- $kind {
        new {
            set net [$block findNet $prefix$name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $prefix$name] }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "layout net $name not found" }
        }
        default { error "unknown reference kind $kind" }
    }
    dict set touched [$net getName] 1
    return $net
}

proc is_antenna {inst} { expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} }
proc is_register {inst} { regexp {__(s?e?df|dlx|dlr|dll|s?dlclkp)[a-z]*_} [[$inst getMaster] getName] }
proc is_buffer {inst} {
    expr {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]}
}

# Loads of a net, diodes aside
proc load_count {net} {
    set count [llength [lmap port [$net getBTerms] { expr {[$port getIoType] eq "OUTPUT" ? 1 : [continue]} }]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_antenna [$iterm getInst]]} { incr count }
    }
    return $count
}

# Gates and buffers whose outputs drive nothing
proc dead_cells {} {
    global block
    set dead {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_register $inst] || [is_antenna $inst]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            if {[$iterm getNet] ne "NULL"} { incr loads [load_count [$iterm getNet]] }
        }
        if {$outputs && !$loads} { lappend dead [$inst getName] }
    }
    return $dead
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Point of a net's source: its driving pin or its port
proc source_point {net} {
    set driver [driver_of $net]
    if {$driver ne {}} { return [center [$driver getInst]] }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}

# Copies of a net through plain buffers, the net itself first
proc buffered_copies {net} {
    set copies [list $net]
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach item $level {
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
                set out [[$iterm getInst] findITerm X]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
        lappend copies {*}$next
        set level $next
    }
    return $copies
}

# Copy whose source lies nearest to a point; a filter may ask for a kind of load
proc nearest_copy {net x y {filter {}}} {
    set best {}
    foreach copy [buffered_copies $net] {
        if {$filter ne {} && ![$filter $copy]} continue
        set point [source_point $copy]
        if {$point eq {}} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $copy] }
    }
    if {$best eq {}} { error "no copy of [$net getName] fits" }
    return [lindex $best 1]
}

proc drives_clock_pins {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc drives_scan_enables {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} { return 1 }
    }
    return 0
}

set start_dead [llength [dead_cells]]

# Patch records
set touched {}
set registers {}
set cells {}
set connections {}
set reconnections {}
set fd [open $::env(ECO_PATCH)]
foreach line [split [read $fd] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    switch -- $kind {
        register { lassign $line - name master; dict set registers $name $master }
        cell { lassign $line - name master; dict set cells $name $master }
        connect { lappend connections [lrange $line 1 end] }
        reconnect { lappend reconnections [lrange $line 1 end] }
        remove_register { error "the patch removes register [lindex $line 1], which this stage does not do" }
        default { error "unparsed patch line: $line" }
    }
}
close $fd
if {![dict size $cells] && ![dict size $registers] && ![llength $reconnections]} { error "the patch is empty" }

# New registers as their scan twins, new gates under the prefix
set new_insts {}
set added {}
dict for {name master} $registers {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> kind]} { error "register $name of $master has no scan twin" }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} { error "no scan flop for $master" }
    if {[$block findInst $name] ne "NULL"} { error "register $name is in the layout already" }
    set inst [odb::dbInst_create $block $twin $name]
    dict set new_insts $name $inst
    dict incr added [$twin getName]
}
dict for {name master} $cells {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    if {[$block findInst $prefix$name] ne "NULL"} { error "instance $prefix$name is in the layout already" }
    set inst [odb::dbInst_create $block $cell $prefix$name]
    dict set new_insts $name $inst
    dict incr added $master
}

# Connections of the new cells
# A register's clock waits for its place; it goes to the nearest leaf of its tree.
set clock_roots {}
foreach item $connections {
    lassign $item name pin kind net_name
    if {![dict exists $new_insts $name]} { error "connection to $name, which the patch does not add" }
    set inst [dict get $new_insts $name]
    set net [reference $kind $net_name]
    if {[dict exists $registers $name] && $pin eq "CLK"} {
        dict set clock_roots $name $net
        continue
    }
    [find_pin $inst $pin] connect $net
}
dict for {name master} $registers {
    if {![dict exists $clock_roots $name]} { error "register $name has no clock in the patch" }
}

# Reconnection of the changed endpoints
set old_nets {}
set reconnected {}
foreach item $reconnections {
    lassign $item name pin kind net_name
    set iterm [find_pin [find_inst $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect [reference $kind $net_name]
    lappend reconnected "$name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [[$iterm getNet] getName]"
}

# Dead logic of the old cones
# Walks back from the nets that the endpoints left, and removes every gate whose outputs
# all lost their loads. Registers, macros and cells with loads stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq {}} continue
    set inst [$driver getInst]
    if {[dict exists $new_insts [$inst getName]] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
    set alive 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { set alive 1 }
    }
    if {$alive} continue
    foreach iterm [$inst getITerms] {
        set item [$iterm getNet]
        if {$item eq "NULL" || [$item isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach pin [$item getITerms] {
                if {[is_antenna [$pin getInst]]} {
                    lappend removed "[[$pin getInst] getName] [[[$pin getInst] getMaster] getName]"
                    odb::dbInst_destroy [$pin getInst]
                }
            }
        } else {
            lappend queue [$item getName]
            dict set touched [$item getName] 1
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach item $outputs {
        if {![llength [$item getITerms]] && ![llength [$item getBTerms]]} {
            dict unset touched [$item getName]
            odb::dbNet_destroy $item
        }
    }
}

set dead [dead_cells]
if {[llength $dead] > $start_dead} {
    error "[expr {[llength $dead] - $start_dead}] more cells drive nothing after the sweep, such as [lindex $dead end]"
}

# Nets of the new cells that nothing reads
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![string match $prefix* $name]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [string match $prefix* $name] && [driver_of $net] eq {} && ![llength [$net getBTerms]]} {
        error "new net $name has no driver"
    }
}

# Places at the centroid of each cell's pins
# The pins of placed cells are fixed points; new neighbours move together over a few rounds.
# Wide nets count with their source only, and clock and scan pins not at all.
set core [$block getCoreArea]
set fixed {}
set neighbours {}
dict for {name inst} $new_insts {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
            set point [source_point $net]
            if {$point ne {} && [driver_of $net] ne $iterm} { lappend points $point }
            continue
        }
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst || [is_antenna $other]} continue
            if {[dict exists $start_cells [$other getName]]} {
                lappend points [center $other]
            } else {
                lappend others [$other getName]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    dict set fixed $name $points
    dict set neighbours $name [lmap other $others {
        set key [expr {[string match $prefix* $other] ? [string range $other [string length $prefix] end] : $other}]
        expr {[dict exists $new_insts $key] ? $key : [continue]}
    }]
}
set places {}
dict for {name points} $fixed {
    if {[llength $points]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    } else {
        set x [$core xCenter]
        set y [$core yCenter]
    }
    dict set places $name [list $x $y]
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name points} $fixed {
        foreach other [dict get $neighbours $name] { lappend points [dict get $places $other] }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        dict set places $name [list $x $y]
    }
}
dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    set x [expr {int(min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
    set y [expr {int(min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Layout nets read through their nearest buffered copy
foreach item $connections {
    lassign $item name pin kind net_name
    if {$kind ne "net" || $pin eq "CLK" && [dict exists $registers $name]} continue
    set inst [dict get $new_insts $name]
    set iterm [find_pin $inst $pin]
    if {[$iterm isOutputSignal]} continue
    lassign [center $inst] x y
    set copy [nearest_copy [$iterm getNet] $x $y]
    if {$copy ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $copy
        dict set touched [$copy getName] 1
    }
}

# Clocks and scan enables of the new registers
# Each register hangs on the leaf of its clock's tree whose buffer is nearest, and its scan
# enable on the nearest net of the scan_en tree, as the twins of release 1.0 do.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }
set clock_rows {}
dict for {name root} $clock_roots {
    set inst [dict get $new_insts $name]
    lassign [center $inst] x y
    set leaf [nearest_copy $root $x $y drives_clock_pins]
    [find_pin $inst CLK] connect $leaf
    dict set touched [$leaf getName] 1
    set enable [nearest_copy $scan_enable $x $y drives_scan_enables]
    [find_pin $inst SCE] connect $enable
    dict set touched [$enable getName] 1
    lassign [clock_source [find_pin $inst CLK]] domain inversions
    if {$inversions % 2} { error "$name takes an inverted clock" }
    lappend clock_rows [list $name [$root getName] [$leaf getName] $domain]
}

# Scan chains of release 1.0
# Each chain is traced from its scan_in buffer through plain and delay buffers to its
# scan_out buffer, and every flop on it gets its clock domain.
proc chain_inputs {net} {
    set found {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach item $level {
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
                    ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
                    lappend found $iterm
                } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)} $master]} {
                    set out [$inst findITerm X]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set level $next
    }
    return $found
}

set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set buffer [find_inst scan_in_buffer_$k]
    set net [[find_pin $buffer X] getNet]
    set chain {}
    while {1} {
        set inputs [chain_inputs $net]
        if {[llength $inputs] != 1} { error "chain $k: [llength $inputs] scan inputs after [$net getName]" }
        set iterm [lindex $inputs 0]
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            if {[$inst getName] ne "scan_out_buffer_$k"} { error "chain $k ends at [$inst getName]" }
            break
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend chain [list lockup $inst {} 0]
        } else {
            set clock_pin [$inst findITerm CLK]
            set falling 0
            if {$clock_pin eq "NULL"} { set clock_pin [find_pin $inst CLK_N]; set falling 1 }
            lassign [clock_source $clock_pin] domain inversions
            lappend chain [list flop $inst $domain [expr {($falling + $inversions) % 2}]]
        }
        set net [[find_pin $inst Q] getNet]
        if {[llength $chain] > 20000} { error "chain $k does not end" }
    }
    lappend chains $chain
}

# Stitching
# A new flop goes between the two neighbours of its own domain and edge that lie nearest to
# it, never ahead of a chain's head or behind its tail. The shortest added wire alone would
# split long hops between regions, and such a net broke an antenna rule at the new flop.
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set stitch_rows {}
foreach row [lsort -index 0 $clock_rows] {
    lassign $row name root leaf domain
    set inst [dict get $new_insts $name]
    set best {}
    for {set k 0} {$k < [llength $chains]} {incr k} {
        set chain [lindex $chains $k]
        for {set i 0} {$i < [llength $chain] - 1} {incr i} {
            lassign [lindex $chain $i] kind_a a domain_a falling_a
            lassign [lindex $chain $i+1] kind_b b domain_b falling_b
            if {$kind_a ne "flop" || $kind_b ne "flop" || $domain_a ne $domain || $domain_b ne $domain || $falling_a || $falling_b} continue
            set cost [expr {[distance $a $inst] + [distance $inst $b]}]
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $k $i] }
        }
    }
    if {$best eq {}} { error "no chain of domain $domain takes $name" }
    lassign $best cost k i
    set chain [lindex $chains $k]
    set a [lindex $chain $i 1]
    set b [lindex $chain $i+1 1]
    set shift_in [find_pin $b SCD]
    set net [$shift_in getNet]
    $shift_in disconnect
    [find_pin $inst SCD] connect $net
    set output [find_pin $inst Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block $prefix[$inst getName]_q] }
    $shift_in connect [$output getNet]
    dict set touched [$net getName] 1
    dict set touched [[$output getNet] getName] 1
    lset chains $k [linsert $chain $i+1 [list flop $inst $domain 0]]
    lappend stitch_rows [format "%-44s chain %d after %s (%.1f um to both neighbours)" $name $k [$a getName] [expr {$cost / double($dbu)}]]
}

# Legalization of the new cells alone
# Every start cell is locked while the legalizer runs and gets its own status back after.
set_placement_padding -masters $padded_masters -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
}
global_connect
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] status location
    if {[$inst getLocation] ne $location || [$inst getPlacementStatus] ne $status} { incr moved }
}
if {$moved} { error "$moved start cells moved or changed status" }
set displacement {}
dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    lassign [center $inst] cx cy
    lappend displacement [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
}

# Chain report in the format of release 1.0's
set lines {}
set lengths {}
set total 0
set latch_count 0
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set flops [lmap element $chain { expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]} }]
    set latches [expr {[llength $chain] - [llength $flops]}]
    set domains {}
    foreach element $chain {
        set domain [lindex $element 2]
        if {$domain ne {} && $domain ni $domains} { lappend domains $domain }
    }
    lappend lengths [llength $flops]
    incr total [llength $flops]
    incr latch_count $latches
    lappend lines [list $k [llength $flops] $latches [join $domains ,] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
set mean [expr {double($total) / [llength $lengths]}]
set spread [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean * 100}]

# scan_en tree
# Counted as the stitching stage counts it, with the delay cells that later repair put on
# it, so that every scan enable pin is reached.
set level [list $scan_enable]
set depth 0
set tree_buffers 0
set enable_pins 0
set enables_reached 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            if {[regexp {__(buf|clkbuf|inv|clkinv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_} [[[$pin getInst] getMaster] getName]]} {
                incr tree_buffers
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend next [$out getNet] }
                }
            } else {
                incr enable_pins
                if {[[$pin getMTerm] getName] eq "SCE"} { incr enables_reached }
            }
        }
    }
    set level [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
    incr depth
}
set enable_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} { incr enable_count }
}
if {$enables_reached != $enable_count} { error "the scan_en tree reaches $enables_reached of $enable_count scan enable pins" }

file mkdir $eco_build/reports
set fd [open $eco_build/reports/scan_chains.rpt w]
puts $fd [format "%-6s %7s %8s  %-32s %s" chain length lockups domains "head / tail"]
foreach line $lines {
    lassign $line k length latches domains head tail
    puts $fd [format "%-6s %7d %8d  %-32s %s" $k $length $latches $domains $head]
    puts $fd [format "%-6s %7s %8s  %-32s %s" "" "" "" "" $tail]
}
puts $fd [format "registers %d, mean length %.1f, largest deviation %.2f%%, lockup latches %d" $total $mean $spread $latch_count]
puts $fd "scan_en tree: $tree_buffers buffers, $depth levels, $enable_pins loads"
close $fd
if {$spread > 5.0} { error [format "chains deviate %.2f%% from their mean length" $spread] }

# Chains against release 1.0's report
set fd [open $start_chains]
set start_lengths {}
foreach line [split [read $fd] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> k length latches]} { dict set start_lengths $k $length }
}
close $fd
set chain_rows {}
for {set k 0} {$k < [llength $lengths]} {incr k} {
    if {![dict exists $start_lengths $k]} { error "chain $k is not in $start_chains" }
    set before [dict get $start_lengths $k]
    set after [lindex $lengths $k]
    if {$after < $before} { error "chain $k is shorter than in release 1.0 ($after, $before)" }
    if {$after != $before} { lappend chain_rows [format "  chain %d: %d -> %d" $k $before $after] }
}

# Nets for the route stage, then the report
set routed {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend routed $name }
}
set fd [open $eco_build/5_1_patch.nets w]
foreach name $routed { puts $fd $name }
close $fd
set fd [open $eco_build/5_1_patch.cells w]
dict for {name inst} $new_insts { puts $fd [$inst getName] }
close $fd

set fd [open $eco_build/reports/5_1_patch.rpt w]
puts $fd [format "stage_seconds %d" [expr {[clock seconds] - $started}]]
puts $fd "cells_added [tcl::mathop::+ {*}[dict values $added]]"
puts $fd "registers_added [dict size $registers]"
puts $fd "cells_removed [llength $removed]"
puts $fd "endpoint_pins_reconnected [llength $reconnected]"
puts $fd "nets_touched [llength $routed]"
puts $fd "start_cells_moved $moved"
puts $fd [format "legalization_displacement_um mean %.1f max %.1f" \
    [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}] [tcl::mathfunc::max {*}$displacement]]
puts $fd ""
puts $fd "Cells added by master"
foreach master [lsort [dict keys $added]] { puts $fd [format "  %-36s %4d" $master [dict get $added $master]] }
puts $fd ""
puts $fd "Cells removed ([llength $removed])"
foreach row [lsort $removed] { puts $fd "  $row" }
puts $fd ""
puts $fd "Endpoint pins reconnected (old net -> new net)"
foreach row $reconnected { puts $fd "  $row" }
puts $fd ""
puts $fd "New registers: clock root, leaf and domain"
foreach row [lsort -index 0 $clock_rows] { puts $fd "  [join $row {  }]" }
puts $fd ""
puts $fd "Scan stitching"
foreach row $stitch_rows { puts $fd "  $row" }
puts $fd "Chains changed"
foreach row $chain_rows { puts $fd $row }
close $fd

write_db $eco_build/5_1_patch.odb
