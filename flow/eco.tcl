# ECO on the routed database: antennas, then hold, slew and load on extracted wires
source flow/views.tcl
source flow/fill.tcl
set_thread_count $eco_threads
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

set report [file normalize $build_dir/reports/5_3_eco]
file mkdir [file dirname $report]
set started [clock seconds]
set route_options {}
hook eco_route

# Diodes as diffusion only
# The kit's cell LEF gives the diode's pin a gate area beside its diffusion area, so the
# checks of the earlier stages counted every diode as a gate that shares the charge and
# passed nets that sign-off, which reads the diode as diffusion alone, fails. The pin
# models of the antenna cells are cleared here, and the stage judges as sign-off does.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE_ANTENNACELL"} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm hasDefaultAntennaModel]} { $mterm createDefaultAntennaModel }
        }
    }
}

# Router violations of the detailed route
# A reroute may leave no more than these (ports against the notch).
set fd [open $build_dir/reports/5_2_route.summary.rpt]
if {![regexp {router_violations (\d+)} [read $fd] -> routed_violations]} {
    error "no router_violations line in $build_dir/reports/5_2_route.summary.rpt"
}
close $fd

# Legalization of new and resized cells
# Every other placed cell is locked while the legalizer runs, and set back after it.
proc legalize {names} {
    global block
    set movable {}
    foreach name $names { dict set movable $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    check_placement -verbose
}

# Reroute of the touched nets
# Called after global_route -start_incremental and the edits.
set rerouted {}
proc reroute {names} {
    global block report route_options routed_violations rerouted
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted $name 1
    }
    global_route -end_incremental
    file delete $report.drc.rpt
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1 {*}$route_options
    set violations 0
    if {[file exists $report.drc.rpt]} {
        set fd [open $report.drc.rpt]
        set violations [regexp -all {violation type} [read $fd]]
        close $fd
    }
    if {$violations > $routed_violations} {
        error "the reroute leaves $violations router violations, $routed_violations before, see $report.drc.rpt"
    }
}

# Antenna check
# Returns each violating gate pin with its net, layer, ratio and limit.
proc antenna_pins {path} {
    set count [check_antennas -report_file $path]
    set pins {}
    if {$count == 0} { return $pins }
    set fd [open $path]
    set lines [split [read $fd] \n]
    close $fd
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
            dict set pins $pin [list $net $layer $ratio $limit]
        }
    }
    if {![dict size $pins]} { error "check_antennas counts $count nets, and no violating pin was read from $path" }
    return $pins
}

# Antenna repair
# Each violating gate pin gets diodes on the free sites nearest to it, and only the nets
# that got them are routed again. A pin that still fails in a later round gets as many
# diodes as the limit gained per diode in its last round says it needs, at most
# eco_pin_diodes at a time.
set diode [[ord::get_db] findMaster $diode_master]
set diode_count 0
set diode_rows {}
set diode_history {}
set antenna_rounds 0
proc repair_antennas_by_diodes {} {
    global block dbu diode diode_count diode_rows diode_history report antenna_rounds
    global eco_antenna_rounds eco_pin_diodes
    set pins [antenna_pins $report.antenna.rpt]
    set round 0
    while {[dict size $pins]} {
        if {[incr round] > $eco_antenna_rounds} {
            error "[dict size $pins] gate pins still break an antenna rule after $eco_antenna_rounds rounds, see $report.antenna.rpt"
        }
        incr antenna_rounds
        global_route -start_incremental
        set added {}
        set nets {}
        dict for {pin found} $pins {
            lassign $found net layer ratio limit
            set count 1
            if {[dict exists $diode_history $pin]} {
                lassign [dict get $diode_history $pin] last_limit last_count
                set gain [expr {($limit - $last_limit) / $last_count}]
                set count [expr {$gain > 0 ? int(ceil(($ratio - $limit) / $gain)) : 2 * $last_count}]
                set count [expr {min(max($count, 1), $eco_pin_diodes)}]
            }
            dict set diode_history $pin [list $limit $count]
            set slash [string last / $pin]
            set gate [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
            lassign [$gate getAvgXY] valid x y
            for {set k 0} {$k < $count} {incr k} {
                while {[$block findInst eco_diode_[incr diode_count]] ne "NULL"} {}
                set cell [odb::dbInst_create $block $diode eco_diode_$diode_count]
                $cell setOrient R0
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm DIODE] connect [$gate getNet]
                lappend added [list $cell $pin $x $y {*}$found]
            }
            dict set nets [[$gate getNet] getName] 1
        }
        legalize [lmap row $added { [lindex $row 0] getName }]
        foreach row $added {
            lassign $row cell pin x y net layer ratio limit
            lassign [[$cell findITerm DIODE] getAvgXY] valid diode_x diode_y
            lappend diode_rows [format "%-16s %-40s %-14s %-5s %8.2f %8.2f %6.1f" [$cell getName] $pin $net $layer \
                $ratio $limit [expr {hypot($diode_x - $x, $diode_y - $y) / $dbu}]]
        }
        reroute [dict keys $nets]
        set pins [antenna_pins $report.antenna.rpt]
    }
}

# Timing on extracted wires
# Each corner is extracted with the kit's rules for it and read into the scenes of every mode.
# Where a level sets eco_fill_judgement, the wires are extracted beside the metal fill that the
# final stage draws, as sign-off reads them, and the fill is taken out again at once, so that
# edits and reroutes never meet it.
source flow/scenes.tcl
set modes [dict keys $mode_sdcs]
set spef $build_dir/5_3_eco.spef
proc extract_corners {} {
    global corner_rc modes spef block eco_fill_judgement metal_fill
    set fill [expr {$eco_fill_judgement && $metal_fill}]
    if {$fill} { draw_metal_fill }
    dict for {corner rc} $corner_rc {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef
        foreach mode $modes { read_spef -corner ${mode}_$corner $spef }
    }
    file delete $spef
    if {$fill} {
        foreach shape [$block getFills] { odb::dbFill_destroy $shape }
        if {[llength [$block getFills]]} { error "metal fill is left in the ECO stage's database" }
    }
}

# The modes hold scan_en by case analysis, under which its tree has no slew, and sign-off
# still times it. The case is lifted while slew and load are judged, and set back after.
proc scan_enable_free {free} {
    global modes held_case
    foreach mode $modes {
        set_mode $mode
        set port [get_ports scan_en]
        if {$free} {
            dict set held_case $mode [sta::pin_case_logic_value [sta::get_port_pin $port]]
            unset_case_analysis $port
        } else {
            set_case_analysis [dict get $held_case $mode] $port
        }
    }
    set_mode [lindex $modes 0]
}

# Slack of every scene, hold paths at ff, slew and load violators at ss
proc timing_figures {name} {
    global report modes eco_judge_margin
    set figures {}
    foreach scene [sta::scenes] {
        set scene [$scene name]
        dict set figures setup $scene [worst_slack -max -scene $scene]
        dict set figures hold $scene [worst_slack -min -scene $scene]
    }
    report_checks -path_delay min -scenes [lmap mode $modes { string cat $mode _ff }] \
        -group_path_count 5 -digits 3 > $report.$name.hold.rpt
    set path $report.$name.electrical.rpt
    scan_enable_free 1
    report_check_types -max_slew -max_capacitance -violators -scenes [lmap mode $modes { string cat $mode _ss }] \
        -digits 3 > $path
    report_check_types -max_slew -max_capacitance -scenes [lmap mode $modes { string cat $mode _ss }] \
        -digits 3 >> $path
    scan_enable_free 0
    set fd [open $path]
    dict set figures electrical [regexp -all -line {\(VIOLATED\)\s*$} [read $fd]]
    close $fd
    if {$eco_judge_margin > 0} { dict set figures electrical [margin_misses $name] }
    return $figures
}

# Slew and load within eco_judge_margin percent of their limits at ss
# Every pin is listed with its limit, value and slack, and those with less slack than the
# margin are counted and written to a file of their own. Pins on the clock trees' nets are
# held to the limit itself: the stage's repair leaves the trees as they are.
proc clock_net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            dict set pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
        }
    }
    if {![dict size $pins]} { error "no pin on a clock net" }
    return $pins
}

proc margin_misses {name} {
    global report modes eco_judge_margin
    set clock_pins [clock_net_pins]
    set path $report.$name.margin.rpt
    scan_enable_free 1
    report_check_types -max_slew -max_capacitance -max_count 1000000 \
        -scenes [lmap mode $modes { string cat $mode _ss }] -digits 4 > $path.all
    scan_enable_free 0
    set fd [open $path.all]
    set lines [split [read $fd] \n]
    close $fd
    file delete $path.all
    set rows 0
    set clock_rows 0
    set misses {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value slack verdict]} {
            incr rows
            if {[dict exists $clock_pins $pin]} {
                incr clock_rows
                if {$verdict eq "VIOLATED"} { lappend misses $line }
            } elseif {$slack < $limit * $eco_judge_margin / 100.0} {
                lappend misses $line
            }
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
            error "a row of the slew and load report of $name was not read: $line"
        }
    }
    if {!$rows} { error "no pin row was read from the slew and load report of $name" }
    if {!$clock_rows} { error "no pin of a clock net was found in the slew and load report of $name" }
    set fd [open $path w]
    puts $fd "Pins with less than $eco_judge_margin% of their slew or load limit in hand at ss, or on a clock net\
        over the limit ([llength $misses] of $rows rows, $clock_rows on clock nets)"
    foreach line $misses { puts $fd $line }
    close $fd
    return [llength $misses]
}

proc timing_misses {figures} {
    set misses [dict get $figures electrical]
    foreach kind {setup hold} {
        dict for {scene slack} [dict get $figures $kind] { incr misses [expr {$slack < 0}] }
    }
    return $misses
}

proc net_snapshot {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

extract_corners
set before [timing_figures before]
set antennas_before [antenna_pins $report.antenna.rpt]

# Antennas
repair_antennas_by_diodes

# Hold, slew and load
# Where a scene misses, repair runs on the extracted wires. New and resized cells are
# legalized, the nets whose pins changed or moved are routed again, and the antennas are
# checked once more.
set timing_rounds 0
set new_cells {}
set changed_cells {}
extract_corners
set after [timing_figures after]
while {[timing_misses $after]} {
    if {[incr timing_rounds] > $eco_timing_rounds} {
        error "[timing_misses $after] timing checks still fail after $eco_timing_rounds rounds, see $report.after.*"
    }
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets [net_snapshot]
    global_route -start_incremental
    if {[dict get $after electrical]} {
        scan_enable_free 1
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        scan_enable_free 0
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend movable $name
            lappend new_cells "$name [[$inst getMaster] getName]"
        } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend movable $name
            lappend changed_cells "$name [lindex [dict get $cells $name] 0] -> [[$inst getMaster] getName]"
        }
    }
    legalize $movable
    set touched {}
    foreach name $movable {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
    }
    reroute [dict keys $touched]
    repair_antennas_by_diodes
    extract_corners
    set after [timing_figures after]
}
set antennas_after [antenna_pins $report.antenna.rpt]

# Report
set fd [open $report.rpt w]
puts $fd [format "stage_seconds %d" [expr {[clock seconds] - $started}]]
puts $fd "antenna_rounds $antenna_rounds"
puts $fd "timing_rounds $timing_rounds"
foreach {name pins} [list in $antennas_before out $antennas_after] {
    set nets {}
    dict for {pin found} $pins { dict set nets [lindex $found 0] 1 }
    puts $fd "antenna_nets_$name [dict size $nets]"
    puts $fd "antenna_pins_$name [dict size $pins]"
}
puts $fd "fill_judgement $eco_fill_judgement"
puts $fd "judge_margin_percent $eco_judge_margin"
puts $fd "slew_load_violations_ss_in [dict get $before electrical]"
puts $fd "slew_load_violations_ss_out [dict get $after electrical]"
puts $fd "diodes_added [llength $diode_rows]"
puts $fd "timing_cells_added [llength $new_cells]"
puts $fd "timing_cells_changed [llength $changed_cells]"
puts $fd "nets_rerouted [dict size $rerouted]"
puts $fd ""
puts $fd [format "%-12s %9s %9s %9s %9s" scene "setup in" "out" "hold in" "out"]
foreach scene [dict keys [dict get $before setup]] {
    puts $fd [format "%-12s %9.3f %9.3f %9.3f %9.3f" $scene \
        [dict get $before setup $scene] [dict get $after setup $scene] \
        [dict get $before hold $scene] [dict get $after hold $scene]]
}
puts $fd ""
puts $fd "Diodes ([llength $diode_rows]), with the violation that each was added for and its distance from the pin"
puts $fd [format "%-16s %-40s %-14s %-5s %8s %8s %6s" cell "gate pin" net layer ratio limit um]
foreach row $diode_rows { puts $fd $row }
puts $fd ""
puts $fd "Cells added by timing repair ([llength $new_cells])"
foreach row $new_cells { puts $fd "  $row" }
puts $fd "Cells resized or moved by timing repair ([llength $changed_cells])"
foreach row $changed_cells { puts $fd "  $row" }
puts $fd ""
puts $fd "Nets rerouted"
foreach name [lsort [dict keys $rerouted]] { puts $fd "  $name" }
close $fd

write_db $build_dir/5_3_eco.odb
