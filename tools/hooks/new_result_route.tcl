# Options of the router for eco/new_result/route.tcl
# Its antenna cure may add diodes and repeaters, which a metal-only change cannot take;
# this keeps it to metal bridges.
lappend route_options -bridge_antennas
