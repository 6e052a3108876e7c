# Every instance of one layout with its master and area, for scripts/cell_causes.py
source flow/settings.tcl
foreach name {CAUSE_LAYOUT CAUSE_LIST} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set layout $::env(CAUSE_LAYOUT)
if {![file readable $layout]} { error "cannot read $layout" }

# A DEF needs the views, a database holds its own
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Instances go to a part file, which is renamed only once the list is whole.
set list [open $::env(CAUSE_LIST).part w]
puts $list "layout\t$layout"
foreach name {sram_master tie_master tap_master diode_master} {
    puts $list "master\t$name\t[set $name]"
}
foreach master $filler_masters {
    puts $list "master\tfiller_masters\t$master"
}

set areas [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $areas $master_name]} {
        dict set areas $master_name [format %.4f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
    }
    puts $list "cell\t[$inst getName]\t$master_name\t[dict get $areas $master_name]"
    incr count
}
puts $list "end\t$count"
close $list
file rename -force $::env(CAUSE_LIST).part $::env(CAUSE_LIST)
