# Patch stage: the spares of the plan reconnected on release 1.2's routed database, and the
# wires of every touched net taken off
source flow/views.tcl
set eco_build $::env(NEW_RESULT_BUILD)
read_db $::env(NEW_RESULT_START)
set block [ord::get_db_block]

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "layout net $name not found" }
    return $net
}

# Edits
set fd [open $::env(NEW_RESULT_PLAN)]
set edits 0
foreach line [split [read $fd] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        create {
            if {[$block findNet [lindex $words 1]] ne "NULL"} { error "net [lindex $words 1] already exists" }
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign [lrange $words 1 end] inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "instance $inst_name not found" }
            set pin [$inst findITerm $pin_name]
            if {$pin eq "NULL"} { error "pin $inst_name/$pin_name not found" }
            set net [find_net $net_name]
            # Spares are dont_touch, which also bars reconnecting them
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set old [$pin getNet]
            if {$old ne "NULL"} {
                set old_kept [$old isDoNotTouch]
                $old setDoNotTouch 0
                $pin disconnect
                $old setDoNotTouch $old_kept
            }
            $pin connect $net
            $inst setDoNotTouch $kept
        }
        default { error "cannot read plan line '$line'" }
    }
    incr edits
}
close $fd
puts "patch edits $edits"

# Touched nets lose their wires
set fd [open $::env(NEW_RESULT_NETS)]
set names [lsearch -all -inline -not [split [read $fd] \n] {}]
close $fd
set destroyed 0
foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "patch touched nets [llength $names] wires destroyed $destroyed"

write_db $eco_build/5_1_patch.odb
write_def $eco_build/5_1_patch.def
write_verilog $eco_build/5_1_patch.v
