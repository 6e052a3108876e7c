# Detailed route
source flow/views.tcl
read_db $build_dir/5_1_global_route.odb
read_guides $build_dir/5_1_global_route.guide
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes no report through a symbolic link, and the build folder is one.
set report [file normalize $build_dir/reports/5_2_route]
set_thread_count $route_threads
set route_options {}
hook detail_route
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options

set violations 0
if {[file exists $report.drc.rpt]} {
    set fd [open $report.drc.rpt]
    set violations [regexp -all {violation type} [read $fd]]
    close $fd
}
set antennas [check_antennas -report_file $report.antenna.rpt]
set fd [open $report.summary.rpt w]
puts $fd "router_violations $violations"
puts $fd "antenna_violations $antennas"
close $fd

write_db $build_dir/5_2_route.odb
