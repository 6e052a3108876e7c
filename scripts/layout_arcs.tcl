# Port arcs and clock insertion of the routed layout at one corner
source scripts/load_layout.tcl
source scripts/port_arcs.tcl
arc_constraints

# Setup and hold with the derates of the func constraints
# The timing view holds them in its setup and hold arcs, but gives clock-to-output and the
# clock tree without them, so those are measured after the derates are taken off.
set in [open $func_sdc]
foreach line [split [read $in] \n] {
    if {[string match set_timing_derate* [string trim $line]]} { eval $line }
}
close $in
write_input_arcs $figures

unset_timing_derate
write_output_arcs $figures

# Insertion delay of each clock port
# Latency of the active edge at every flop; the SRAM clock pins are given apart.
foreach clock {clk_core clk_dfe clk_fb clk_host} {
    lassign [lmap time [[lindex [get_clocks $clock] 0] waveform] {expr {$time * 1e9}}] rise fall
    set values {}
    foreach {edge time} [list rise $rise fall $fall] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[[[$pin instance] cell] name] eq $sram_master} continue
            set transition [expr {[$pin port_name] eq "CLK_N" ? "fall" : "rise"}]
            lappend values [expr {[get_property $pin arrival_max_$transition] - $time}]
        }
    }
    if {![llength $values]} { error "no registers on $clock" }
    set values [lsort -real $values]
    puts $figures [format "insertion\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock [llength $values] \
        [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
set values {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend values [get_property [get_pins [$inst getName]/clk0] arrival_max_rise]
    }
}
set values [lsort -real $values]
puts $figures [format "insertion\tclk_core_sram\t%d\t%.4f\t%.4f\t%.4f" [llength $values] \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]

close_figures
