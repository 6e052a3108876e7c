# Port arcs of one timing view, read back by the static timer on a wrapper around the block
foreach name {ARC_LIB ARC_FIGURES} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_liberty $::env(ARC_LIB)
set cell [lindex [get_lib_cells */clpc] 0]
if {$cell eq ""} { error "no cell clpc in $::env(ARC_LIB)" }

# Wrapper with the block's own port names, so that the same constraints apply
set declarations {}
set connections {}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus_bit]} continue
    set name [get_property $port name]
    set range ""
    if {[$port is_bus]} {
        set bits [lmap bit [get_lib_pins [get_name $cell]/${name}\[*\]] { regsub {.*\[(\d+)\]$} [get_name $bit] {\1} }]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $::env(ARC_FIGURES).v
set out [open $wrapper w]
puts $out "module clpc_view ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
puts $out [join $declarations \n]
puts $out "  clpc u_clpc ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design clpc_view

source scripts/port_arcs.tcl
arc_constraints
set figures [open $::env(ARC_FIGURES).part w]
puts $figures [format "view\t%s" $::env(ARC_LIB)]
write_input_arcs $figures
write_output_arcs $figures
close $figures
file rename -force $::env(ARC_FIGURES).part $::env(ARC_FIGURES)
