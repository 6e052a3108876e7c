# Technology, cells and SRAM views, read by every stage
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# Tool hooks
# A stage hands options that only its tool knows through a hook of the same name in
# FLOW_HOOKS, which the make include sets. Without one the stage runs on plain commands.
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} { uplevel 1 [list source $path] }
}
