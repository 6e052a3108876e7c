# Worst hold slack of each mode and path class, and the hold repair's cells by the class of their path
source scripts/load_layout.tcl
source flow/netlist.tcl

# Clock domain of an instance
# Taken from the port at the root of its clock tree, because the test modes drive all four
# trees from one clock and the clock names no longer tell the domains apart.
set domains [dict create]
proc domain {inst} {
    global domains
    set name [get_full_name $inst]
    if {![dict exists $domains $name]} {
        set db_inst [sta::sta_to_db_inst $inst]
        set source {}
        foreach pin {CLK CLK_N GATE_N GATE clk0} {
            set iterm [$db_inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set source [lindex [clock_source $iterm] 0]
                break
            }
        }
        dict set domains $name $source
    }
    return [dict get $domains $name]
}

proc pin_parts {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} { return {port {} {}} }
    list [$pin port_name] [[$inst cell] name] [domain $inst]
}

# Path classes
# Scan takes every path into a scan input or through a lockup latch. The SRAM class takes
# paths to or from a macro pin, and core-DFE the register paths between the core and DFE
# trees. Port paths and the other crossings, which only the test modes time, are counted
# as other.
set path_classes {intra core_dfe sram scan other}
proc path_class {path} {
    global sram_master lockup_master
    lassign [pin_parts [$path startpoint]] start_pin start_cell start_domain
    lassign [pin_parts [$path pin]] end_pin end_cell end_domain
    regsub {_\d+$} $lockup_master {} latch
    if {$end_pin in {SCD SCE} || [string match $latch* $end_cell] || [string match $latch* $start_cell]} { return scan }
    if {$start_pin eq "port" || $end_pin eq "port"} { return other }
    if {$start_cell eq $sram_master || $end_cell eq $sram_master} { return sram }
    if {[lsort [list $start_domain $end_domain]] eq {clk_core clk_dfe}} { return core_dfe }
    if {$start_domain eq $end_domain && $start_domain ne ""} { return intra }
    return other
}

# Worst slack by mode and class over the worst few paths into every endpoint
foreach mode $::env(CHECK_MODES) {
    puts $figures "mode\t$mode"
    array unset worst
    foreach path [find_timing_paths -path_delay min -scenes $mode -group_path_count 1000000 \
                      -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set class [path_class $path]
        set slack [expr {[$path slack] * 1e9}]
        if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
    foreach class $path_classes {
        if {[info exists worst($class)]} {
            puts $figures [format "worst\t%s\t%s\t%.4f\t%s\t%s" $mode $class {*}$worst($class)]
        } else {
            puts $figures "none\t$mode\t$class"
        }
    }
}

# Hold repair cells
# The hold repair names its cells hold<N>, at the clock tree stage and again after global
# route, and no other command of the flow gives that name. In each mode a cell goes to the
# class of the worst hold path through it.
set hold_fix_pattern {^hold\d+$}
puts $figures "fixrule\t$hold_fix_pattern"
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $hold_fix_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    foreach mode $::env(CHECK_MODES) {
        set found [list none - -]
        set paths [find_timing_paths -path_delay min -scenes $mode -through $output]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            foreach other $paths {
                if {[$other slack] < [$path slack]} { set path $other }
            }
            set found [list [path_class $path] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
        puts $figures [format "fix\t%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $mode [lindex $found 0] [$inst getName] \
            [$master getName] $area {*}[lrange $found 1 2]]
    }
}
puts $figures [format "area\t%.1f" $cell_area]

close_figures
