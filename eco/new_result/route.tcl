# Route of some touched nets alone, in a scratch database
# Every other net is made special, with its wires as special wires, so that the router keeps
# them as they are and routes around them; touched nets left for a later pass have no wires
# yet and are left out. Only the routed nets' wiring is taken from here.
source flow/views.tcl
set eco_build $::env(NEW_RESULT_BUILD)
set input $::env(NEW_RESULT_INPUT)
if {[file extension $input] eq ".def"} { read_def $input } else { read_db $input }
set block [ord::get_db_block]
set started [clock seconds]

proc read_names {path} {
    global block
    set names [dict create]
    if {$path eq ""} { return $names }
    set fd [open $path]
    foreach name [lsearch -all -inline -not [split [read $fd] \n] {}] {
        if {[$block findNet $name] eq "NULL"} { error "net $name of the patch is not in the database" }
        dict set names $name 1
    }
    close $fd
    return $names
}
set touched [read_names $::env(NEW_RESULT_NETS)]
if {![dict size $touched]} { error "no nets to route in $::env(NEW_RESULT_NETS)" }
set later [read_names $::env(NEW_RESULT_LATER)]

# Held nets
set held 0
set boxes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $later [$net getName]]} {
            error "net [$net getName] has no wires"
        }
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route held nets $held shapes $boxes ([expr {[clock seconds] - $started}] s)"

# Route
# Antennas must be cured by the route alone: a diode or repeater would be a new cell. The
# router's own options for that come from a hook.
set cells [llength [$block getInsts]]
set route_options {}
hook new_result_route
if {$::env(NEW_RESULT_NDR) ne ""} {
    foreach name [dict keys $touched] { assign_ndr -ndr $::env(NEW_RESULT_NDR) -net $name }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
set_thread_count $route_threads
set report $eco_build/reports/5_2_route
file mkdir [file dirname $report]
file delete $report.drc.rpt
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options
if {[llength [$block getInsts]] != $cells} {
    error "the route added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# Violations of the touched nets
# The router also reports slivers where a held net's special wire meets its own port, which
# the real database does not have; those name no touched net.
set violations 0
set others 0
if {[file exists $report.drc.rpt]} {
    set fd [open $report.drc.rpt]
    foreach entry [lrange [split [string map [list "violation type" \x01] [read $fd]] \x01] 1 end] {
        set ours 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
            if {[dict exists $touched $name]} { set ours 1 }
        }
        if {$ours} { incr violations } else { incr others }
    }
    close $fd
}
puts "route router_violations $violations on touched nets, $others elsewhere ([expr {[clock seconds] - $started}] s)"

# The held nets' special wires are dropped before writing, since DEF cannot give some of
# their shapes as special wires, and only the touched nets are read from this file.
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    }
}
write_def $::env(NEW_RESULT_SCRATCH)
