# SRAM read stage at one corner: the worst paths from the SRAMs' clk0 (read data after the
# falling edge) to their read registers, in func mode on the sign-off's parasitics
source scripts/load_layout.tcl
set ends [find_timing_paths -path_delay max -scenes func -from [get_pins -hierarchical *u_macro*/clk0] \
              -group_path_count 1000 -endpoint_path_count 1]
if {![llength $ends]} { error "no path from an SRAM clk0" }
set rows [lsort -real -index 0 [lmap end $ends {list [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]}]]
foreach row [lrange $rows 0 9] { puts $figures [format "read\t%.3f\t%s" {*}$row] }
puts $figures [format "paths\t%d" [llength $rows]]
close_figures
report_checks -path_delay max -scenes func -from [get_pins -hierarchical *u_macro*/clk0] \
    -format full_clock_expanded -digits 3 > $::env(CHECK_FIGURES).path
