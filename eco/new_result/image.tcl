# Pictures of release 1.3: the used spares and the touched nets highlighted, over the whole die
# and around the change
source flow/settings.tcl

# In the viewer an error leaves the window open, so every error ends the session here.
proc draw {} {
    global tech_lef cell_lef sram_lef
    set eco_build $::env(NEW_RESULT_BUILD)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $eco_build/6_final.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Used spares in group 0, touched nets in group 1
    set fd [open $::env(NEW_RESULT_SPARES)]
    set spares [lmap line [lrange [split [string trim [read $fd]] \n] 1 end] { lindex [split $line \t] 0 }]
    close $fd
    if {![llength $spares]} { error "no spares in $::env(NEW_RESULT_SPARES)" }
    set fd [open $::env(NEW_RESULT_NETS)]
    set nets [lsearch -all -inline -not [split [read $fd] \n] {}]
    close $fd
    set boxes {}
    foreach name $spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "spare $name is not in the layout" }
        select -type Inst -name $name -highlight 0
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name is not in the layout" }
        select -type Net -name [string map {\[ \\[ \] \\]} $name] -highlight 1
    }
    set margin [expr {60 * $dbu}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]

    # Other signal wires and fill are left out, so that the change stands out
    set options {}
    foreach {control value} {
        {Misc/Detailed view} true Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
        {Instances/Physical/Fill cell} false Instances/Physical/Welltap false
    } { lappend options -display_option [list $control $value] }
    set die [$block getDieArea]
    save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 900 {*}$options \
        $eco_build/new_result.png
    save_image -area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] -width 450 {*}$options \
        $eco_build/new_result_zoom.png
    puts "used spares [llength $spares], touched nets [llength $nets]"
}
if {[catch draw message]} {
    puts "ERROR: $message"
    exit 1
}
exit
