# Routed layout at one corner, with the constraints of the modes asked and the extracted parasitics
source flow/settings.tcl
foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_MODES CHECK_FIGURES} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} { error "corner $corner is not in flow/settings.tcl" }
foreach path [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $sram_lef $sram_lib] {
    if {![file readable $path]} { error "cannot read $path" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_def $::env(CHECK_DEF)

# Modes as the flow defines them after the clock tree
set ::clock_tree_built 1
set cell_library [file rootname [file tail [dict get $corner_libs $corner]]]
set sram_library [[lindex [get_libs *sram*] 0] name]
foreach mode $::env(CHECK_MODES) { read_sdc -mode $mode [dict get $mode_sdcs $mode] }
foreach mode $::env(CHECK_MODES) { define_scene $mode -mode $mode -liberty [list $cell_library $sram_library] }
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set figures [open $::env(CHECK_FIGURES).part w]
puts $figures [format "corner\t%s\t%s\t%s" $corner $::env(CHECK_DEF) $::env(CHECK_SPEF)]

# Figures are written to a part file, which is renamed only once the script is through.
proc close_figures {} {
    global figures
    close $figures
    file rename -force $::env(CHECK_FIGURES).part $::env(CHECK_FIGURES)
}
