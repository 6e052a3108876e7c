Integration notes
=================

These notes are for the chip team that places CLPC. The ports, registers and
reset behaviour are in the interface document, and the function and budgets
in the specification.

Views
-----

``make views`` writes the hand-off views into ``build/clpc/views`` from the
final database, and ``make views-check`` reads each of them back with a tool
other than the one that wrote it. The scripts take whatever final database the
flow leaves, so after a change to the layout both are run again and the figures
below are made afresh (``make views-check`` writes its tables to
``build/checks/views/arcs.rst``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - read back by
   * - clpc.gds
     - layout, with the kit's cells and the eight SRAMs merged in
     - KLayout, from the routed DEF (``scripts/merge_gds.py``)
     - our own GDS stream reader (``scripts/read_gds.py``)
   * - clpc.lef
     - abstract with the L-shaped outline, pins and obstructions
     - the place-and-route tool, with the notch cut out of the obstructions
       by ``scripts/fix_lef_outline.py``
     - KLayout and our own LEF parser (``scripts/check_abstract.py``)
   * - pin_order.txt
     - every pin shape with its edge, position and layer
     - ``flow/abstract.tcl``
     - ``scripts/check_abstract.py``, against the LEF and the DEF
   * - clpc_ss.lib, clpc_tt.lib, clpc_ff.lib
     - timing views at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
       -40 C)
     - the place-and-route tool, one session for each corner
     - OpenSTA
   * - clpc.v
     - routed netlist
     - the place-and-route tool
     - OpenROAD
   * - clpc_ss.spef, clpc_tt.spef, clpc_ff.spef
     - parasitics, with max, nominal and min RC
     - the place-and-route tool's extraction
     - OpenROAD, with clpc.v
   * - clpc_func.sdc, clpc_shift.sdc, clpc_capture.sdc
     - stand-alone constraints of each mode
     - ``scripts/standalone_sdc.tcl``, in the place-and-route tool
     - OpenROAD, with clpc.v and the SPEF of each corner

The SRAM model is typical only, so every timing figure at an SRAM pin in
these views, and in the sign-off reports, is an estimate.

Abstract and pins
~~~~~~~~~~~~~~~~~

The kit's technology LEF has no outline layer, so the L shows in clpc.lef
through its obstructions. On every layer from the wells to met5 they cover
the L exactly and leave the notch free, and SIZE gives the bounding box. Every
signal pin lies on one of the six edges of the L, which pin_order.txt names
(west, south, east, notch_floor, notch_side or north). The supply pins are
the met5 straps. A strap is listed by the edge that its end reaches, or as
inside where it reaches none, as the strap across the south arm does. The
check compares every pin shape of the LEF with the DEF and with
pin_order.txt, and fails on any difference or on a signal shape off the
outline.

In the GDS, every pin has its label and a drawn shape of its own layer under
the pin shape, so that the chip's wires end on metal.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that has read only its own corner's
cells and the SRAM view, and the stage stops if it finds another library. With
two corners loaded, the fast view would take the slow clock-to-output.

The arcs refer to the clock ports. The setup and hold arcs carry the block's
5% derate, as its own sign-off times them. The clock-to-output arcs and the
clock tree paths are given without it, so the chip's cell derate on the clpc
instance must cover them. The clock tree paths give the insertion delay.
Note that OpenSTA takes that insertion out of the clock-to-output arcs while
the chip's clocks are ideal, and uses the arcs as they stand once the clocks
are propagated.

``make views-check`` times the same ports on each view and on the layout. The
view is read by OpenSTA on a wrapper with the block's own ports, and the layout
is the routed DEF with that corner's SPEF in the place-and-route tool. Every
DFE port and host_ack gets a zero delay against its clock at the clock port,
with 10 fF on the outputs and no input slew, so that a slack reads directly as
setup, hold or clock-to-output. All 114 arcs and the latest sink of each of the
four clock trees must agree within 25 ps. For each kind of arc the table gives
the port with the largest figure at ss (the smallest for the early
clock-to-output), as view / layout in ns, from the layout of commit ab6782d:

.. list-table::
   :header-rows: 1

   * - arc
     - port
     - ss
     - tt
     - ff
   * - DFE input, setup
     - ``dfe_slot``
     - -1.846 / -1.846
     - -1.029 / -1.029
     - -0.692 / -0.692
   * - DFE input, hold
     - ``dfe_ref_q[15]``
     - 2.967 / 2.967
     - 1.639 / 1.639
     - 1.099 / 1.099
   * - DFE output, clock to output (late)
     - ``dfe_rf_step[0]``
     - 9.905 / 9.905
     - 5.130 / 5.128
     - 3.374 / 3.374
   * - DFE output, clock to output (early)
     - ``dfe_gain[7]``
     - 8.322 / 8.331
     - 4.413 / 4.413
     - 2.898 / 2.898
   * - host_ack, clock to output (late)
     - ``host_ack``
     - 9.553 / 9.546
     - 4.835 / 4.830
     - 3.251 / 3.250
   * - host_ack, clock to output (early)
     - ``host_ack``
     - 9.109 / 9.114
     - 4.796 / 4.798
     - 3.172 / 3.173
   * - largest difference, every arc and tree (ps)
     -
     - 9.4
     - 4.9
     - 2.8

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The same session gives the insertion delay of each clock port, from the port to
the clock pin of every flop on its active edge, without derate or source
latency. The SRAM clock pins on clk_core are given apart. Sign-off's own
clock figures carry the 5% derate, so they come out higher. From the layout of
commit ab6782d, in ns:

.. list-table::
   :header-rows: 1

   * - clock port
     - sinks
     - ss
     - tt
     - ff
   * - clk_core
     - 6,777
     - 3.537 / 3.640 / 3.939
     - 1.912 / 1.975 / 2.137
     - 1.263 / 1.304 / 1.397
   * - clk_core at the SRAMs
     - 8
     - 3.740 / 3.840 / 3.902
     - 2.039 / 2.085 / 2.110
     - 1.339 / 1.362 / 1.376
   * - clk_dfe
     - 119
     - 3.411 / 3.419 / 3.428
     - 1.850 / 1.857 / 1.861
     - 1.225 / 1.233 / 1.236
   * - clk_fb
     - 276
     - 1.049 / 1.118 / 1.155
     - 0.583 / 0.625 / 0.656
     - 0.392 / 0.423 / 0.449
   * - clk_host
     - 80
     - 1.296 / 1.302 / 1.306
     - 0.723 / 0.726 / 0.729
     - 0.487 / 0.489 / 0.492

Constraints
~~~~~~~~~~~

The SDCs in ``constraints/`` count the budgets of the DFE interface, the
register port and the test ports from the mean clock arrival at the block's
registers, through a helper of the sign-off command that the chip team does
not have. ``scripts/standalone_sdc.tcl`` reads each mode's SDC on the routed
layout with ss, tt and ff loaded together and writes a copy that stands alone.
There, each such budget names the register nearest the mean at all three
corners as its ``-reference_pin``, the clocks are propagated, every variable
is written out and the helper is gone. The generator fails on any command
that is not plain SDC, and it writes the copy only if ``write_sdc`` gives the
same constraints for the copy as for the source. The header of each copy names
its reference registers with the mean arrival at each corner. The copies are
generated, so changes go into ``constraints/``.

Sign-off picks the register nearest the mean at each corner on its own, so its
budgets can differ from the copy's by the distance between the two. On the
layout of commit ab6782d every reference register lay within 25 ps of
the mean that sign-off computes, and the check allows 50 ps. OpenROAD reads the
copies back with clpc.v and each corner's SPEF, one session for each mode and
corner, and every net with a load has parasitics.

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
