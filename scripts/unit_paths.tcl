# Failing setup endpoints (or those under UNIT_PATHS_SLACK ns) of a placed database at ss, with the worst path into each unit
# Reads the func mode's SDC with ideal clocks and placement parasitics, as the placement report
# does. UNIT_PATHS_DB names a placed database; with UNIT_PATHS_PLACE=1 it names the power-grid
# database instead, which is placed here as the placement stage does it, design repair
# included, but with no setup repair, so that the paths are the synthesized logic's own.
# Writes UNIT_PATHS_OUT: one line per failing endpoint, then the full report of the worst path
# into each unit (the first part of the endpoint's instance name), for scripts/unit_paths.py.
source flow/views.tcl
foreach name {UNIT_PATHS_DB UNIT_PATHS_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(UNIT_PATHS_DB)
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers
if {[info exists ::env(UNIT_PATHS_PLACE)] && $::env(UNIT_PATHS_PLACE)} {
    set_dont_use $dont_use
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spines {}
    foreach box [sram_spines $block] {
        lassign $box xmin ymin xmax ymax
        lappend spines [create_blockage -max_density $spine_density -region [list \
            [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}]]]
    }
    global_placement -timing_driven -density $place_density -overflow $place_overflow -skip_io
    foreach spine $spines { odb::dbBlockage_destroy $spine }
    estimate_parasitics -placement
    repair_design
    detailed_placement
}
estimate_parasitics -placement

set slack_limit [expr {[info exists ::env(UNIT_PATHS_SLACK)] ? $::env(UNIT_PATHS_SLACK) : 0.0}]
set out [open $::env(UNIT_PATHS_OUT).part w]
puts $out [format "database\t%s\t%s" $::env(UNIT_PATHS_DB) $func_sdc]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
set worst [dict create]
foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    puts $out [format "endpoint\t%s\t%.4f" $pin [expr {$slack * 1e9}]]
    set unit [lindex [split $pin ./] 0]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
        dict set worst $unit [list $pin $slack]
    }
}
puts $out [format "endpoints\t%d" [llength $ends]]
close $out
dict for {unit entry} $worst {
    set marker [open $::env(UNIT_PATHS_OUT).part a]
    puts $marker [format "worst\t%s\t%s" $unit [lindex $entry 0]]
    close $marker
    report_checks -path_delay max -to [get_pins [lindex $entry 0]] -format full -fields {fanout} -digits 3 \
        >> $::env(UNIT_PATHS_OUT).part
}
file rename -force $::env(UNIT_PATHS_OUT).part $::env(UNIT_PATHS_OUT)
