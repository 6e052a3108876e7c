Integration notes
=================

These notes are for the chip team that places CLPC. The ports, registers and
reset behaviour are in the interface document, and the function and budgets
in the specification.

Views
-----

``make views`` builds every hand-off view into ``build/clpc/views``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - clpc.gds
     - layout, with the kit's cells and the eight SRAMs merged in
   * - clpc.lef
     - abstract with the L-shaped outline, pins and obstructions
   * - clpc_ss.lib, clpc_tt.lib, clpc_ff.lib
     - timing views at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
       -40 C), each written in a session with that corner alone
   * - clpc.v
     - routed netlist
   * - clpc_ss.spef, clpc_tt.spef, clpc_ff.spef
     - parasitics, with max, nominal and min RC
   * - clpc_func.sdc, clpc_shift.sdc, clpc_capture.sdc
     - constraints of each mode
   * - pin_order.txt
     - every pin with its edge, position and layer

The SRAM model is typical only, so every timing figure at an SRAM pin in
these views, and in the sign-off reports, is an estimate.

Clocks
------

clk_core and clk_dfe must come from one PLL (divided by 3 and by 4), with
clk_dfe arriving 0 to 0.3 ns after clk_core at the block's pins. The block
has been timed with the falling edge of clk_core as late as 8.138 ns (two of
the three PLL periods high); a later falling edge breaks the SRAM reads.
clk_fb comes from the ADC with its data and is timed at the pins. clk_host is
asynchronous. In test modes one 25 MHz clock drives all four clock ports.

Port budgets of the DFE and the register port count from the mean clock
arrival at the block's own registers, which the views include. The insertion
delays and skews measured on the routed block are in the run records.

Resets
------

Each reset input is asynchronous and must stay low for at least four cycles
of its own domain's clock. The core and DFE domains synchronize assertion as
well as release, so their clocks must run during a reset. Any order of
resets is allowed; the interface document gives the outcome of each.

Outline, pins and power
-----------------------

The block is an L: the north-east quarter of its bounding box is left for
the ADC. A 20 um band inside the L along both notch edges holds no cells,
fill or met1, for the ADC's guard ring, and the ADC pins (fb\_ and clk_fb)
sit on the notch edges near the inside corner. The DFE pins and clk_core and
clk_dfe are on the west edge of the upper arm, and the register port, scan,
resets and clk_host on the south edge west of the SRAMs. pin_order.txt lists
them all.

Signals use met1 to met4 only. The supply nets are VDD and VSS. The block
uses met5 itself for its horizontal straps (1.6 um wide, 54.4 um apart,
alternating VDD and VSS), so the chip cannot join them from above. The
supply pins are the last 3.2 um of each strap where it meets the outline, on
the west, east and notch edges: 69 pins for each net. The chip must connect
every one of them, on met5, to its own grid at the block's edge. Straps that
stop at an SRAM are fed through the met4 straps.

Fed only at those pins, with 6 mW in each of the eight SRAMs and the rest of
the block at the power of its own workload (typical corner), the static drop
within the block is 10.2 mV (0.57%) on VDD, worst at u_ref_ram2's vccd1 pin
near (1433, 242) um, and 10.0 mV on VSS at u_ref_ram3's vssd1 pin near
(1433, 814) um, against a budget of 3% per rail. The chip's own drop to the
pins comes on top. These figures are from the sign-off's IR check of the
layout with the strap-end pins (run record "Clock trees and supply pins").

Scan
----

Eight scan chains run from scan_in[k] to scan_out[k]. scan_mode selects test
mode and bypasses the reset synchronizers, so the reset pins drive the
domains directly; scan_en shifts and forces every clock gate open. In
functional use both are held low.
