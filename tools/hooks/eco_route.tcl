# Options of the router for flow/eco.tcl
# Its own antenna cure would add bridges and cells that the stage does not see; the stage
# places its own diodes.
lappend route_options -skip_antennas
