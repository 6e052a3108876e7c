# The ECO stage's margin judgement (flow/eco.tcl, procs clock_net_pins and margin_misses) on
# made-up slew and load reports, with the timer and the database stood in for: it must count a
# data pin within the margin and a clock pin over its limit, pass a clock pin within the margin,
# and stop on a report without rows, without a clock pin, or with a row that it cannot read.
# Run with tclsh from the project's root; the argument is a scratch folder.
if {[llength $argv] != 1} { puts "usage: tclsh tests/eco_margin_test.tcl FOLDER"; exit 2 }
set folder [lindex $argv 0]
file mkdir $folder

# The two procedures, as the stage defines them
set fd [open flow/eco.tcl]
set lines [split [read $fd] \n]
close $fd
foreach name {clock_net_pins margin_misses} {
    set start [lsearch -regexp $lines "^proc $name "]
    if {$start < 0} { puts "FAIL: no proc $name in flow/eco.tcl"; exit 1 }
    set end [lsearch -start $start -exact $lines "\}"]
    eval [join [lrange $lines $start $end] \n]
}

# Stand-ins: one clock net with a leaf pin whose instance name is escaped as in the database,
# one data net, and a report writer that writes the text of the case in hand
proc fake_block {method} { return {fake_clock_net fake_data_net} }
proc fake_clock_net {method} {
    switch $method { getSigType { return CLOCK } getITerms { return fake_leaf_pin } }
}
proc fake_data_net {method} {
    switch $method { getSigType { return SIGNAL } getITerms { return {} } }
}
proc fake_leaf_pin {method} {
    switch $method { getInst { return fake_leaf } getMTerm { return fake_leaf_term } }
}
proc fake_leaf {method} { return {u_tree.leaf\[3\]} }
proc fake_leaf_term {method} { return A }
proc scan_enable_free {free} {}
proc report_check_types {args} {
    set path [lindex $args [expr {[lsearch -exact $args >] + 1}]]
    set fd [open $path w]
    puts -nonewline $fd $::case_text
    close $fd
}
set block fake_block
set modes {func shift capture}
set eco_judge_margin 8
set report $folder/eco

set header "max slew\n\nPin                                      Limit      Slew     Slack\n[string repeat - 66]\n"
set cases [list \
    good [string cat $header \
        "u_tree.leaf\[3\]/A                          0.5000    0.5100   -0.0100 (VIOLATED)\n" \
        "load_slew7/A                            0.5000    0.4800    0.0200 (MET)\n" \
        "_123_/B1                                0.5000    0.4000    0.1000 (MET)\n" \
        "\nmax capacitance\n\nPin                                      Limit       Cap     Slack\n" \
        "_124_/X                                 0.1300    0.1250    0.0050 (MET)\n"] \
    clock_within [string cat $header \
        "u_tree.leaf\[3\]/A                          0.5000    0.4800    0.0200 (MET)\n" \
        "_123_/B1                                0.5000    0.4000    0.1000 (MET)\n"] \
    no_rows $header \
    no_clock_pin [string cat $header "_123_/B1                                0.5000    0.4000    0.1000 (MET)\n"] \
    split_row [string cat $header \
        "u_tree.leaf\[3\]/A                          0.5000    0.4000    0.1000 (MET)\n" \
        "u_a_very_long_instance_name_of_the_design.u_cell/CLK\n" \
        "                                        0.5000    0.4900    0.0100 (MET)\n"]]
set expected {good 3 clock_within 0 no_rows {no pin row} no_clock_pin {no pin of a clock net} \
    split_row {was not read}}

set failed 0
foreach {name text} $cases {
    set ::case_text $text
    set want [dict get $expected $name]
    if {[catch {margin_misses $name} got]} {
        set ok [expr {![string is integer $want] && [string first $want $got] >= 0}]
    } else {
        set ok [expr {[string is integer $want] && $got == $want}]
    }
    puts [format "%-13s %-5s %s" $name [expr {$ok ? "ok" : "FAIL"}] $got]
    if {!$ok} { incr failed }
}
if {$failed} { puts "eco margin test: FAIL in $failed of [expr {[llength $cases] / 2}] cases"; exit 1 }
puts "eco margin test: PASS"
