# Scan flops: every flop becomes its scan twin before placement
source flow/views.tcl
read_db $build_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Until the chains are stitched, each scan flop holds its own value in shift mode: the
# enable goes to scan_en and the scan input to the flop's own output.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} { error "no scan flop for $name" }
    # The scan twin has two more pins, so the instance is made anew under its name.
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    set output [$inst findITerm Q]
    if {$output eq "NULL"} { set output [$inst findITerm Q_N] }
    if {[$output getNet] eq "NULL"} {
        set loop [odb::dbNet_create $block [$inst getName]_hold]
        $output connect $loop
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops"

# Every register must now be a scan flop
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df|edf|dfx|dfr|dfs|dfb)} $name]} { error "[$inst getName] ($name) has no scan twin" }
}

write_db $build_dir/2_2_scan.odb
