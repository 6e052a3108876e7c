# One setup path at one corner, point by point, with the loads of its nets
source scripts/load_layout.tcl
if {[llength $::env(CHECK_MODES)] != 1} { error "CHECK_MODES must name one mode, not '$::env(CHECK_MODES)'" }
set mode $::env(CHECK_MODES)
set scene [sta::find_scene $mode]
set_cmd_units -time ns -capacitance fF -resistance kohm

proc env_or_empty {name} { expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""} }

# A pin, or else an instance or a port, that matches exactly one object
proc find_one {name what} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_cells -quiet $name] }
    if {![llength $found]} { set found [get_ports -quiet $name] }
    if {[llength $found] != 1} { error "the $what '$name' matches [llength $found] pins, instances or ports, not one" }
    return $found
}

# Search options that hold the timer to one launch and to each point and edge after it
proc path_options {from points} {
    set options [list -from [find_one $from "launch register"]]
    foreach point [lrange $points 0 end-1] {
        lassign $point pin edge
        lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [find_one $pin "path point"]
    }
    lassign [lindex $points end] pin edge
    lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [find_one $pin "endpoint"]
    return $options
}

# Path choice
# Our worst setup path in the mode unless GAP_FROM and GAP_TO name one. With GAP_FOLLOW the
# session times exactly the points and edges of another session's path, so that two SPEF files
# can be compared stage by stage.
set from [env_or_empty GAP_FROM]
set to [env_or_empty GAP_TO]
set follow [env_or_empty GAP_FOLLOW]
set search [list -path_delay max -scenes $mode -group_path_count 1 -endpoint_path_count 1]
if {$follow ne ""} {
    if {![file readable $follow]} { error "cannot read the path to follow, $follow" }
    set fd [open $follow]
    set points {}
    foreach line [split [read $fd] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            from { set from [lindex $fields 1] }
            point { lappend points [lrange $fields 1 2] }
        }
    }
    close $fd
    if {$from eq "" || [llength $points] < 2} { error "$follow holds no path to follow" }
    lappend search {*}[path_options $from $points]
} elseif {$from ne "" || $to ne ""} {
    if {$from eq "" || $to eq ""} { error "GAP_FROM and GAP_TO go together" }
    lappend search -from [find_one $from "startpoint"] -to [find_one $to "endpoint"]
}

set ends [find_timing_paths {*}$search -sort_by_slack]
if {![llength $ends]} { error "no setup path in $mode mode for [expr {$follow ne {} ? "the points of $follow" : "the path asked"}]" }
set end [lindex $ends 0]
if {[$end is_unconstrained]} { error "the path to [get_full_name [$end pin]] is unconstrained" }

# Path and its points
set start_pin [$end startpoint]
if {[$start_pin is_top_level_port]} {
    set launch [get_full_name $start_pin]
} else {
    set launch [get_full_name [$start_pin instance]]
}
puts $figures [format "path\t%s\t%s\t%s\t%s" $mode [$end path_group_name] [get_full_name $start_pin] [get_full_name [$end pin]]]
puts $figures [format "from\t%s" $launch]
set chosen {}
foreach point [$end points] {
    lappend chosen [list [get_full_name [$point pin]] [$point edge]]
    puts $figures [format "point\t%s\t%s\t%.6f" [get_full_name [$point pin]] [$point edge] [expr {[$point arrival] * 1e9}]]
}
foreach {name value} [list slack [$end slack] data_arrival [$end data_arrival_time] required [$end data_required_time] \
                          crpr [$end check_crpr] margin [$end margin] target_clock_time [$end target_clk_time] \
                          target_clock_arrival [$end target_clk_arrival]] {
    puts $figures [format "end\t%s\t%.6f" $name [expr {$value * 1e9}]]
}

# Full report of exactly that path, with input pins and nets so that wire and cell delays stand apart
sta::redirect_string_begin
set failed [catch {
    report_checks -path_delay max -scenes $mode {*}[path_options $launch $chosen] -format full_clock_expanded \
        -fields {input_pin slew cap net fanout} -digits 4
} message]
set text [sta::redirect_string_end]
if {$failed} { error $message }
if {![regexp -line {^\s+\S+\s+slack \((MET|VIOLATED)\)} $text]} { error "report_checks wrote no path" }

# Loads of every net in the report
set nets [lsort -unique [regexp -all -inline -line {^\s+\S+ \(net\)$} $text]]
if {![llength $nets]} { error "the report names no net" }
foreach line $nets {
    set name [lindex $line 0]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { set net [sta::find_net $name] }
    if {$net eq "" || $net eq "NULL"} { error "net $name of the report is not in the layout" }
    puts $figures [format "net\t%s\t%.4f\t%.4f\t%d" $name \
        [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}] \
        [llength [get_pins -quiet -of_objects $net]]]
}

# Worst late and early slack of every endpoint, for the spread over the layout
foreach delay {max min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 100000000 \
                          -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack [get_full_name [$path_end startpoint]]]
        }
    }
    if {![dict size $worst]} { error "no $delay path in $mode mode" }
    dict for {pin found} $worst {
        puts $figures [format "endpoint\t%s\t%s\t%.6f\t%s" $delay $pin {*}$found]
    }
}

# Clock and variation settings as the timer holds them, and the views it reads
set sdc_copy $::env(CHECK_FIGURES).sdc
write_sdc -no_timestamp $sdc_copy
set fd [open $sdc_copy]
foreach line [split [read $fd] \n] {
    if {[regexp {^set_(timing_derate|clock_uncertainty|clock_latency|propagated_clock)\M} $line]} {
        puts $figures [format "sdc\t%s" $line]
    }
}
close $fd
file delete $sdc_copy
foreach library [get_libs *] {
    puts $figures [format "library\t%s\t%s" [get_name $library] [$library filename]]
}

puts $figures "report begin"
puts -nonewline $figures $text
puts $figures "report end"
close_figures
