# Candidate outline of release 1.2 with the windows swapped: the capture windows nearest the
# logic, in the west column of the south block and the west arm's column, and the reference
# ring in the middle and east columns. Kept to repeat the comparison in run record "Compact
# outline"; the derivative itself is built with clpc_compact.tcl.
source flow/levels/clpc_compact.tcl
set sram_slots {
    u_mem.u_cap_ram2.u_macro {south 0 lower}
    u_mem.u_cap_ram3.u_macro {south 0 upper}
    u_mem.u_ref_ram0.u_macro {south 1 lower}
    u_mem.u_ref_ram1.u_macro {south 1 upper}
    u_mem.u_ref_ram2.u_macro {south 2 lower}
    u_mem.u_ref_ram3.u_macro {south 2 upper}
    u_mem.u_cap_ram0.u_macro {west 0 lower}
    u_mem.u_cap_ram1.u_macro {west 0 upper}
}
