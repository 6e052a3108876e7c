# Worst setup and hold slack through the change's new nets, in func mode at one corner
source scripts/load_layout.tcl
foreach name {NEW_RESULT_NETS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set fd [open $::env(NEW_RESULT_NETS)]
set nets [lsearch -all -inline -not [split [read $fd] \n] {}]
close $fd

puts $figures "net\tsetup_ns\thold_ns"
foreach name $nets {
    set net [get_nets -quiet [string map {\[ \\[ \] \\]} $name]]
    if {$net eq ""} { error "net $name is not in the layout" }
    set row [list $name]
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -scenes func -group_path_count 1]
        if {![llength $paths]} { lappend row - ; continue }
        lappend row [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
    puts $figures [join $row \t]
}
close_figures
