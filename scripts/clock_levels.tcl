# Latency of a clock tree by level: each buffer, gate and sink level with its cells and arrivals
source scripts/load_layout.tcl
unset_timing_derate
if {![info exists ::env(CHECK_CLOCK)]} { error "CHECK_CLOCK is not set" }
set port [$block findBTerm $::env(CHECK_CLOCK)]
if {$port eq "NULL"} { error "no port $::env(CHECK_CLOCK)" }

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} { error "no arrival at $pin" }
    return $value
}

# Breadth first from the port; a level is every driver whose input net is at the level above
set level 0
set nets [list [$port getNet]]
while {[llength $nets]} {
    set drivers [dict create]
    set sinks [dict create]
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]/[[$pin getMTerm] getName]
            set out {}
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "POWER" && [[$term getNet] getSigType] ne "GROUND"} {
                    set out $term
                }
            }
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|sdlclkp|dlclkp)} $master] && $out ne {}} {
                set kind [regsub {sky130_fd_sc_hd__} $master {}]
                dict lappend drivers $kind [list [arrival $name] [arrival [$inst getName]/[[$out getMTerm] getName]] [llength [[$out getNet] getITerms]]]
                lappend next [$out getNet]
            } else {
                set kind [expr {[$inst getMaster] eq "" ? "?" : [regsub {sky130_fd_sc_hd__} $master {}]}]
                if {[string match *sram* $master]} { set kind sram }
                dict lappend sinks [regsub {_[0-9]+$} $kind {}] [arrival $name]
            }
        }
    }
    dict for {kind values} $drivers {
        set ins [lmap v $values {lindex $v 0}]
        set outs [lmap v $values {lindex $v 1}]
        set loads [lmap v $values {lindex $v 2}]
        puts $figures [format "level\t%d\tdriver\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $level $kind [llength $values] \
            [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] \
            [tcl::mathfunc::max {*}$loads]]
    }
    dict for {kind values} $sinks {
        puts $figures [format "level\t%d\tsink\t%s\t%d\t%.3f\t%.3f" $level $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set nets $next
    incr level
    if {$level > 40} { error "clock tree deeper than 40 levels" }
}
close_figures
