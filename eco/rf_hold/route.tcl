# ECO route stage: the nets that the patch touched, routed again on the patched database
source flow/views.tcl
set eco_build $::env(ECO_BUILD)
read_db $eco_build/5_1_patch.odb
read_sdc $func_sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set started [clock seconds]

set report [file normalize $eco_build/reports/5_2_route]
file mkdir [file dirname $report]
# The reroutes take the ECO stage's options: that stage places its own antenna diodes next.
set route_options {}
hook eco_route

# Router violations of release 1.0's detailed route
set fd [open $::env(ECO_START_SUMMARY)]
if {![regexp {router_violations (\d+)} [read $fd] -> start_violations]} {
    error "no router_violations line in $::env(ECO_START_SUMMARY)"
}
close $fd

# Touched nets
# The patch ran in a session of its own, so the global router has not seen its edits. Each
# touched net has one pin taken off and put back after the incremental start, which marks
# it for the router, and its old wires are destroyed.
set names {}
set fd [open $eco_build/5_1_patch.nets]
foreach name [split [read $fd] \n] {
    if {$name ne ""} { lappend names $name }
}
close $fd
if {![llength $names]} { error "no nets in $eco_build/5_1_patch.nets" }

global_route -start_incremental
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the patch is not in the database" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    set pins [$net getITerms]
    if {[llength $pins]} {
        set pin [lindex $pins 0]
        $pin disconnect
        $pin connect $net
    }
}
global_route -end_incremental

set_thread_count $route_threads
file delete $report.drc.rpt
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options

set violations 0
if {[file exists $report.drc.rpt]} {
    set fd [open $report.drc.rpt]
    set violations [regexp -all {violation type} [read $fd]]
    close $fd
}

# Nets left open
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}

set antennas [check_antennas -report_file $report.antenna.rpt]
set fd [open $report.summary.rpt w]
puts $fd "router_violations $violations"
puts $fd "antenna_violations $antennas"
puts $fd "nets_rerouted [llength $names]"
puts $fd "wires_destroyed $destroyed"
puts $fd "unrouted_nets [llength $open_nets]"
puts $fd [format "stage_seconds %d" [expr {[clock seconds] - $started}]]
close $fd

if {[llength $open_nets]} { error "[llength $open_nets] nets have no wire, such as [lindex $open_nets 0]" }
if {$violations > $start_violations} {
    error "the route leaves $violations router violations, $start_violations in release 1.0, see $report.drc.rpt"
}

# Start cells locked
# Release 1.0's ECO stage locks only PLACED cells around its legalizer, and takes the cells
# that its repair resized as movable. Locked here, the start cells keep their places through
# that stage and the fill, and only the cells that the patch or the repair added can move.
set added {}
set fd [open $eco_build/5_1_patch.cells]
foreach name [split [read $fd] \n] {
    if {$name ne ""} { dict set added $name 1 }
}
close $fd
set locked 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
set fd [open $report.summary.rpt a]
puts $fd "start_cells_locked $locked"
close $fd

write_db $eco_build/5_2_route.odb
