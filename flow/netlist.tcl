# Netlist walks shared by the stages

# Clock source of a register
# Walks back from a clock pin through buffers, inverters and clock gates to the clock port,
# and counts the inversions on the way, so a flop behind an inverter is a falling-edge flop.
proc clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an open clock pin" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inversions] }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq {}} { error "no driver on clock net [$net getName]" }
        set cell [[[$driver getInst] getMaster] getName]
        switch -regexp -- $cell {
            {__(clk)?inv} { incr inversions; set input A }
            {__(clk)?(buf|dlybuf)} { set input A }
            {__sdlclkp} { set input CLK }
            default { error "clock of [[$iterm getInst] getName] passes $cell" }
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
}

# Input pins that a net reaches, through buffers
proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend loads {*}[net_loads [$out getNet]] }
            }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Output pin that drives a net, through buffers, or nothing for a port
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq {}} { return {} }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
