# Worst setup and hold paths from the input ports that CHECK_PORTS matches, at one corner
source scripts/load_layout.tcl
if {![info exists ::env(CHECK_PORTS)]} { error "CHECK_PORTS is not set" }
set ports [get_ports $::env(CHECK_PORTS)]
if {![llength $ports]} { error "no port matches $::env(CHECK_PORTS)" }
close $figures
set report $::env(CHECK_FIGURES).part
foreach kind {max min} {
    report_checks -path_delay $kind -from $ports -format full_clock_expanded -digits 3 >> $report
}
file rename -force $report $::env(CHECK_FIGURES)
