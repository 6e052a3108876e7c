# Views read back by OpenROAD at one corner and in one mode, as sign-off times them
source flow/settings.tcl
foreach name {VIEW_DIR VIEW_CORNER VIEW_MODE READBACK_FIGURES READBACK_TOLERANCE_PS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tolerance [expr {$::env(READBACK_TOLERANCE_PS) / 1000.0}]
if {![dict exists $corner_libs $corner]} { error "corner $corner is not in flow/settings.tcl" }
if {![dict exists $mode_sdcs $mode]} { error "mode $mode is not in flow/settings.tcl" }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_verilog $view_dir/clpc.v
link_design clpc

# Every message between the marks fails the read-back.
puts "read back begin"
read_spef $view_dir/clpc_$corner.spef
read_sdc $view_dir/clpc_$mode.sdc
puts "read back end"

set figures [open $::env(READBACK_FIGURES).part w]
set failures 0
proc fail {message} {
    global figures failures
    puts $figures "fail\t$message"
    incr failures
}

# Parasitics: a driver may lack them only where its output reaches no load
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "report_parasitic_annotation gave no count"
}
set loaded 0
foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "cannot find unannotated driver $name"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        fail "driver $name has loads but no parasitics"
        incr loaded
    }
}
puts $figures [format "annotation\t%s\t%s\t%d\t%d" $corner $mode $unannotated $loaded]

# Reference registers against the mean clock arrival that sign-off computes
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set in [open $view_dir/clpc_$mode.sdc]
set references [lsort -unique [regexp -all -inline {\-clock \w+ -reference_pin \[get_pins \{[^\}]*\}\]} [read $in]]]
close $in
foreach reference $references {
    regexp {\-clock (\w+) -reference_pin \[get_pins \{([^\}]*)\}\]} $reference -> clock name
    set mean [mean_clock_arrival $clock]
    with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $name]]
    if {![regexp "\\($clock \\^\\) r (\[0-9.e+-\]+):(\[0-9.e+-\]+)" $arrival -> early late]} {
        error "no rising arrival of $clock at $name"
    }
    set offset [expr {($early + $late) / 2 - $mean}]
    puts $figures [format "reference\t%s\t%s\t%s\t%s\t%.4f\t%+.1f" $corner $mode $clock $name $mean [expr {$offset * 1000}]]
    if {abs($offset) > $tolerance} {
        fail "$mode $clock at $corner: $name is [format %+.1f [expr {$offset * 1000}]] ps from the mean arrival"
    }
}

puts $figures "result\t[expr {$failures ? "fail" : "pass"}]"
close $figures
file rename -force $::env(READBACK_FIGURES).part $::env(READBACK_FIGURES)
