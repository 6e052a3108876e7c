# SRAM paths and pin slews of a layout after its clock tree, at ss in func mode, on
# placement estimates, for comparing SRAM arrangements
source flow/settings.tcl
foreach name {CHECK_ODB CHECK_FIGURES} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set figures [open $::env(CHECK_FIGURES).part w]
proc slack_of {args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack {*}$args]
    if {![llength $paths]} { error "no path for $args" }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set outputs [get_pins -hierarchical u_mem.*.u_macro*/dout0*]
set inputs [get_pins -hierarchical {u_mem.*.u_macro*/addr0* u_mem.*.u_macro*/din0* u_mem.*.u_macro*/wmask0* u_mem.*.u_macro*/csb0 u_mem.*.u_macro*/web0}]
if {![llength $outputs] || ![llength $inputs]} { error "no SRAM pins found" }
foreach {label path} [list all [slack_of] from_sram [slack_of -through $outputs] to_sram [slack_of -to $inputs]] {
    puts $figures [format "setup\t%s\t%.3f\t%s\t%s" $label {*}$path]
}

# Slew at the SRAM inputs, worst of rise and fall
set worst 0.0
set worst_pin {}
foreach pin $inputs {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
}
puts $figures [format "slew\tsram_inputs\t%.3f\t%s" $worst $worst_pin]
close $figures
file rename -force $::env(CHECK_FIGURES).part $::env(CHECK_FIGURES)
