# Pictures of the ECO layout, with the patch's cells in green and the ECO stage's repair
# cells in yellow: the whole die, and the area around the patch
source flow/settings.tcl

# In the viewer an error leaves the window open, so every error ends the session here.
proc draw {} {
    global tech_lef cell_lef sram_lef build_dir
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $build_dir/6_final.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Highlights
    # They need the viewer, so this script runs with -gui on an offscreen display.
    select -type Inst -name eco_* -highlight 0
    set fd [open $build_dir/reports/5_3_eco.rpt]
    set report [read $fd]
    close $fd
    if {![regexp {Cells added by timing repair \((\d+)\)\n(.*?)\nCells resized} $report -> count rows]} {
        error "no list of repair cells in $build_dir/reports/5_3_eco.rpt"
    }
    if {[llength $rows] != 2 * $count} { error "the repair list of $count cells has [llength $rows] words" }
    foreach {name master} $rows { select -type Inst -name $name -highlight 1 }

    # Area of the patch
    set patch {}
    foreach inst [$block getInsts] {
        if {![string match eco_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend patch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $patch]} { error "no cell of the patch in $build_dir/6_final.def" }
    set margin [expr {20 * $dbu}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $patch { lindex $box 0 }]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $patch { lindex $box 1 }]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $patch { lindex $box 2 }]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $patch { lindex $box 3 }]] + $margin}]

    # Display as in flow/image.tcl, without the signal wires
    set options {}
    foreach {control value} {
        {Misc/Detailed view} true Nets/Power false Nets/Ground false
        {Instances/Physical/Fill cell} false Instances/Physical/Welltap false
        Layers/li1 false Layers/met1 false Layers/met2 false Layers/met3 false Layers/met4 false
    } { lappend options -display_option [list $control $value] }
    set die [$block getDieArea]
    save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1200 {*}$options \
        $build_dir/eco.png
    save_image -area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] -width 1200 {*}$options \
        $build_dir/eco_zoom.png
    puts "patch cells [llength $patch], repair cells $count"
}
if {[catch draw message]} {
    puts "ERROR: $message"
    exit 1
}
exit
