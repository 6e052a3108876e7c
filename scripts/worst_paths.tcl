# Worst setup or hold paths of each mode at one corner, reported in full with both clock paths
source scripts/load_layout.tcl
if {![info exists ::env(CHECK_DELAY)] || $::env(CHECK_DELAY) ni {max min}} { error "CHECK_DELAY must be max or min" }
set delay $::env(CHECK_DELAY)
set count [expr {[info exists ::env(CHECK_COUNT)] ? $::env(CHECK_COUNT) : 1}]
if {![string is integer -strict $count] || $count < 1} { error "CHECK_COUNT must be a whole number above 0" }

# Worst endpoints of each mode over all path groups
set chosen {}
foreach mode $::env(CHECK_MODES) {
    set ends [find_timing_paths -path_delay $delay -scenes $mode -group_path_count $count -endpoint_path_count 1 \
                  -sort_by_slack]
    if {![llength $ends]} { error "no $delay path in $mode mode" }
    set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        incr rank
        lappend chosen [list $mode $rank [$end slack] [$end pin]]
    }
}

# Reports
# report_checks goes to the worst path into the endpoint, which is the one found above; the
# reader compares the slacks, so a different path would stop it.
close $figures
set report $::env(CHECK_FIGURES).part
foreach path $chosen {
    lassign $path mode rank slack endpoint
    set marker [open $report a]
    puts $marker [format "path\t%s\t%s\t%d\t%.4f" $mode $delay $rank [expr {$slack * 1e9}]]
    close $marker
    report_checks -path_delay $delay -scenes $mode -to $endpoint -format full_clock_expanded \
        -fields {input_pin} -digits 3 >> $report
}
file rename -force $report $::env(CHECK_FIGURES)
