# The spliced layout as the change's database before fill, with its antenna check
source flow/views.tcl
set eco_build $::env(NEW_RESULT_BUILD)
read_def $eco_build/5_2_route.def
set block [ord::get_db_block]

# Supply rules of the power grid stage
# A DEF does not carry them, and without them the final stage leaves the filler cells' supply
# pins open.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground

set report $eco_build/reports/5_3_eco
file mkdir [file dirname $report]
check_antennas -report_file $report.antenna.rpt
set fd [open $report.antenna.rpt]
set antenna [read $fd]
close $fd
puts "load antenna report [string length $antenna] bytes"

write_db $eco_build/5_3_eco.odb
write_def $eco_build/5_3_eco.def
