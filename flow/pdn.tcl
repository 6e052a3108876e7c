# Power grid: met1 rails, met4 and met5 straps, SRAM supplies joined on met5
source flow/views.tcl
read_db $build_dir/2_2_scan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The SRAM supply pins run upright on met4. The met5 straps that cross each macro join them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Supply pins
# The chip joins the block where its met5 straps meet the outline, so the pins are the strap
# ends there. Straps that stop at an SRAM are fed through the met4 straps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set met5 [[[ord::get_db] getTech] findLayer met5]
set die_edges {}
foreach point [[$block getDieAreaPolygon] getPoints] { lappend die_edges [lindex $point 0] }
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $name] }
    $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    set pins 0
    set inner 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            set ends {}
            if {[$box xMin] in $die_edges} { lappend ends [$box xMin] [expr {[$box xMin] + $pin_length}] }
            if {[$box xMax] in $die_edges} { lappend ends [expr {[$box xMax] - $pin_length}] [$box xMax] }
            if {![llength $ends]} { incr inner }
            foreach {x0 x1} $ends {
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {!$pins} { error "$name has no met5 strap on the outline" }
    puts "$name: $pins pins at met5 strap ends, $inner strap pieces inside the outline"
}

write_db $build_dir/2_3_pdn.odb
