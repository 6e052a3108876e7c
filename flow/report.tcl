# Reports after placement: timing at ss with ideal clocks, constraints, macros, supplies
source flow/views.tcl
read_db $build_dir/3_place.odb
puts "sdc read begin"
read_sdc $func_sdc
puts "sdc read end"
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set report $build_dir/reports/3_place
file mkdir [file dirname $report]
set failures {}

# Timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report.hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
puts [format "setup worst slack %.3f ns, total %.3f ns" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]

# Constraints
sta::with_output_to_variable checks { check_setup -verbose }
set fd [open $report.constraints.rpt w]
puts $fd $checks
close $fd
report_checks -unconstrained -path_delay max -group_path_count 1 > $report.unconstrained.rpt
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoint} $checks -> verb count]} {
    lappend failures "$count unconstrained endpoints"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round(0.005 * [$block getDefUnits])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} { check_power_grid -net $net }

set fd [open $report.summary.rpt w]
puts $fd [format "setup_wns_ns %.3f" [sta::time_sta_ui $setup_wns]]
puts $fd [format "setup_tns_ns %.3f" [sta::time_sta_ui $setup_tns]]
puts $fd "failures [llength $failures]"
foreach failure $failures { puts $fd "  $failure" }
close $fd

if {[llength $failures]} {
    foreach failure $failures { puts "Error: $failure" }
    exit 1
}
