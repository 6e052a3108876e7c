# Parasitics and timing view of one corner, in a session of its own
# With several corners loaded, the fast view would get the slow clock-to-output.
# Threads follow the command line, so THREADS of the make call holds here.
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_db $build_dir/6_final.odb
set libraries [lmap library [get_libs *] { get_name $library }]
if {[llength $libraries] != 2} { error "a view of one corner needs its cells and the SRAM alone, not $libraries" }

# Extraction with the kit's rules for the corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
extract_parasitics -ext_model_file $rules
write_spef $view_dir/clpc_$corner.spef
read_spef $view_dir/clpc_$corner.spef

# Constraints without the port drivers
# A driving cell from the slow library would be counted into every arc of the view.
set model_sdc $view_dir/model_$corner.sdc
set in [open $func_sdc]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $out $line }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $model_sdc

set report $build_dir/reports/6_final_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report.electrical.rpt
set fd [open $report.summary.rpt w]
puts $fd [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $fd [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $fd [format "hold_wns_ns %.3f" [worst_slack -min]]
close $fd

write_timing_model -library_name clpc_$corner $view_dir/clpc_$corner.lib
file delete $model_sdc
