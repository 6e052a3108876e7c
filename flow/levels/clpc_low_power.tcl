# Release 1.4, power recovery: release 1.2's outline, SRAM plan, pins and spares, with clock
# gates on the SRAMs and on three register banks
source flow/levels/clpc_compact.tcl

# Clock tree
# Gates over three register banks stand in the free tree in the place of a regional or leaf
# buffer; the SRAM gates are found at the SRAM pins. The leaves keep release 1.2's 16x buffers
# over 20 registers within 200 um: 8x buffers over 14 registers within 120 um, which meet the
# slew limit, drew the same power with 248 more buffers and 0.16 ns more skew.
set clock_branch_gates {u_regfile.u_config_gate.u_cell u_sequencer.u_copy_gate.u_cell u_gain.u_datapath_gate.u_cell}

# West column corner
# The farrow's inputs and the routes along the west column's face meet at the south-west corner
# of its lower SRAM. Global routing found 110% of the tracks there that detailed routing can
# fill, and one track over on two gcell edges once the register port mend moved the farrow's
# adders into the corner. Placement density is capped in a box of six gcells on a side around
# that corner, as in the spines. Releases 1.5 and 1.6 route clean without it.
if {$level eq "clpc_low_power"} {
    proc placement_caps {block} {
        set core [$block getCoreArea]
        set corner {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box yMin] < [$core yMin] + [$core dy] / 2} continue
            if {$corner eq "" || [$box yMin] < [lindex $corner 1]} { set corner [list [$box xMin] [$box yMin]] }
        }
        set half [expr {round(3 * 6.9 * [$block getDefUnits])}]
        lassign $corner x y
        return [list [list [expr {$x - 2 * $half}] [expr {$y - $half}] $x [expr {$y + $half}]]]
    }
}

