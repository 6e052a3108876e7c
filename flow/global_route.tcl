# Global route, timing repair on its wires, antenna repair
source flow/views.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

set report $build_dir/reports/5_1_global_route
file mkdir [file dirname $report]

# Layer capacity
# The placer does not see these, so they are set here and not before placement.
dict for {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

# Route
# The router lists every gcell edge over its adjusted capacity in the congestion report.
# Any such edge stops the stage, so no detailed route starts on an overflow.
file delete $report.congestion.rpt
global_route -guide_file $build_dir/5_1_global_route.guide -congestion_report_file $report.congestion.rpt -verbose
proc overflow_count {path} {
    if {![file exists $path]} { return 0 }
    set fd [open $path]
    set count [regexp -all {violation type} [read $fd]]
    close $fd
    return $count
}
if {[overflow_count $report.congestion.rpt]} {
    error "global route overflows on [overflow_count $report.congestion.rpt] gcell edges, see $report.congestion.rpt"
}

# Repair on routed wires
# The SDCs hold scan_en by case analysis, under which the repair leaves its tree alone, and
# sign-off still times its slews. The case is lifted for the electrical repair, and the
# modes are read afresh for timing repair.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
# The timing repair leaves new long nets behind it (1.44 ns of slew at ss on one).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $report.antenna.rpt]

estimate_parasitics -global_routing
set fd [open $report.slack.rpt w]
puts $fd "antenna_violations $antennas"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $fd [format "%-14s setup %8.3f  hold %8.3f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $fd

write_guides $build_dir/5_1_global_route.guide
write_db $build_dir/5_1_global_route.odb
