# Worst hold slack of each path class, and the hold repair's cells by the class of their path
source scripts/load_layout.tcl

# Path classes
# Scan takes every path into a scan input or through a lockup latch, in any mode. The
# SRAM class takes paths to or from a macro pin, and core-DFE the flop-to-flop paths between
# the two related clocks. Other shift-mode paths, port paths and the rest are counted as other.
proc pin_parts {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} { return {port {}} }
    list [$pin port_name] [[$inst cell] name]
}

proc path_class {mode path} {
    global sram_master lockup_master
    set clocks {}
    foreach clock [list [$path startpoint_clock] [$path endpoint_clock]] {
        lappend clocks [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
    }
    lassign [pin_parts [$path startpoint]] start_pin start_cell
    lassign [pin_parts [$path pin]] end_pin end_cell
    regsub {_\d+$} $lockup_master {} latch
    if {$end_pin in {SCD SCE} || [string match $latch* $end_cell] || [string match $latch* $start_cell]} { return scan }
    if {$mode ne "func" || $start_pin eq "port" || $end_pin eq "port"} { return other }
    if {$start_cell eq $sram_master || $end_cell eq $sram_master} { return sram }
    if {[lsort $clocks] eq {clk_core clk_dfe}} { return core_dfe }
    if {[lindex $clocks 0] eq [lindex $clocks 1] && [lindex $clocks 0] ne ""} { return intra }
    return other
}

# Worst slack by class over the worst few paths into every endpoint
foreach mode $::env(CHECK_MODES) {
    foreach path [find_timing_paths -path_delay min -scenes $mode -group_path_count 1000000 \
                      -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set class [path_class $mode $path]
        set slack [expr {[$path slack] * 1e9}]
        if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack $mode [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
}
foreach class [lsort [array names worst]] {
    puts $figures [format "worst\t%s\t%.4f\t%s\t%s\t%s" $class {*}$worst($class)]
}

# Hold repair cells
# The repair names its cells hold<N>. Each goes to the class of the worst hold path through it,
# in func mode where it has one.
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    set found [list other - -]
    foreach mode $::env(CHECK_MODES) {
        set paths [find_timing_paths -path_delay min -scenes $mode -through $output]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            foreach other $paths {
                if {[$other slack] < [$path slack]} { set path $other }
            }
            set found [list [path_class $mode $path] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
            break
        }
    }
    puts $figures [format "fix\t%s\t%s\t%s\t%.3f\t%s\t%s" [lindex $found 0] [$inst getName] [$master getName] $area \
        {*}[lrange $found 1 2]]
}
puts $figures [format "area\t%.1f" $cell_area]

close_figures
