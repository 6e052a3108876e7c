# Insertion delay and skew of each clock tree, and the core and DFE trees at their crossing flops
source scripts/load_layout.tcl

# The tree alone: no OCV derate and no source offset on clk_dfe
unset_timing_derate
set_clock_latency -source 0 [get_clocks clk_dfe]

# Latency of the active edge at every flop
# A falling-edge flop takes the clock's fall, and a CLK_N pin sees the tree's falling transition.
set latency [dict create]
foreach clock {clk_core clk_dfe clk_fb clk_host} {
    lassign [lmap time [[lindex [get_clocks $clock] 0] waveform] {expr {$time * 1e9}}] rise fall
    set values {}
    foreach {edge time} [list rise $rise fall $fall] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set inst [$pin instance]
            if {[[$inst cell] name] eq $sram_master} continue
            set transition [expr {[$pin port_name] eq "CLK_N" ? "fall" : "rise"}]
            set value [expr {[get_property $pin arrival_max_$transition] - $time}]
            dict set latency [get_full_name $inst] $value
            lappend values [list $value [get_full_name $pin]]
        }
    }
    if {![llength $values]} { error "no registers on $clock" }
    set values [lsort -real -index 0 $values]
    set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    puts $figures [format "tree\t%s\t%d\t%.4f\t%.4f\t%.4f\t%s\t%s" $clock [llength $values] \
        [lindex $values 0 0] $mean [lindex $values end 0] [lindex $values 0 1] [lindex $values end 1]]
}

# SRAM clock pins, on the clk_core tree
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [get_pins [$inst getName]/clk0]
    puts $figures [format "sram\tclk_core\t%.4f\t%s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# Crossing flops: both ends of every timed path between clk_core and clk_dfe
# Paths into SCD belong to the scan chains and are left out.
foreach {from to} {clk_core clk_dfe clk_dfe clk_core} {
    foreach path [find_timing_paths -path_delay max -scenes func -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [$path pin]
        if {[$end port_name] ne "D"} continue
        set launch [get_full_name [[$path startpoint] instance]]
        set capture [get_full_name [$end instance]]
        if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
        puts $figures [format "crossing\t%s\t%s\t%.4f\t%.4f\t%s\t%s" $from $to \
            [dict get $latency $launch] [dict get $latency $capture] $launch $capture]
    }
}

close_figures
