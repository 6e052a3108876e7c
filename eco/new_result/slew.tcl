# Slew and capacitance margins on named nets of the routed change, at one corner, on given parasitics
source flow/settings.tcl
foreach name {SLEW_ODB SLEW_SPEF SLEW_NETS CHECK_CORNER} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} { error "corner $corner is not in flow/settings.tcl" }
foreach path [list $::env(SLEW_ODB) $::env(SLEW_SPEF)] {
    if {![file readable $path]} { error "cannot read $path" }
}

# The SRAM's own view, as the sign-off reads it
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(SLEW_ODB)

set ::clock_tree_built 1
set cell_library [file rootname [file tail [dict get $corner_libs $corner]]]
set sram_library [[lindex [get_libs *sram*] 0] name]
foreach mode {func shift capture} { read_sdc -mode $mode [dict get $mode_sdcs $mode] }
foreach mode {func shift capture} { define_scene $mode -mode $mode -liberty [list $cell_library $sram_library] }

# The extraction names hierarchy with its own divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLEW_SPEF)] 1]
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /

foreach name $::env(SLEW_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "net $name is not in the layout" }
    puts "net $name"
    report_net -digits 4 $name
    foreach pin [get_pins -of_objects $net] { report_slews -digits 4 $pin }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] { report_slews -digits 4 $input }
    }
    report_check_types -max_slew -max_capacitance -net $net -verbose
}
