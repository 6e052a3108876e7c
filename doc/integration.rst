Integration notes
=================

These notes are for the chip team that places CLPC. The ports, registers and
reset behaviour are in the interface document, and the function and budgets
in the specification.

Release 1.6
-----------

Release 1.6 is release 1.4's function with the kit's 1 KB SRAM, the level
``clpc_sram1k``: sixteen sky130_sram_1kbyte_1rw1r_32x256_8 macros, two behind
each 512 x 32 memory, in a new L of 3,770.16 x 2,902.24 um (10,941,909 um^2
of die box) with the north-east quarter, 1,874.96 x 1,441.60 um of core, cut
out. Software sees release 1.4's registers, VERSION included, and the same
results; the clocks, modes, constraints' budgets and supply pins are release
1.4's. The pins keep their edges: the DFE pins and their clocks on the west
edge of the west arm, the register port, scan and resets on the south edge
within 330 um of the south-west corner, and the ADC pins on the notch edges within 100 um of its
inside corner, with the 20 um band. clk_core and clk_dfe now stand at the foot
of the west edge, level with the lower reference spine, and the place of each
pin along its edge is the pin placer's, as in every release. The layout's
views are written by ``make sram1k-layout`` into ``build/clpc_sram1k/views``.

The SRAMs draw 6 mW each in the sign-off's power figure, 96 mW for the
sixteen, so the block's power in the func workload at tt is 129.4 mW in the
release run of 2e5a6e9, of which the design's own part is about 33 mW
(release 1.4: 29.7 mW). That run's sign-off gives SIGNOFF PASS; its figures
are in run record "Derivative with other memories", section "Release run".

Release 1.5
-----------

Release 1.5 is release 1.4's function at a faster speed grade, the level
``clpc_fast``, in a new layout of release 1.2's outline with the same pins,
pin order, supply pins and budgets. The clock generator divides the
245.76 MHz PLL by 2 for clk_core, 122.88 MHz with a 50% duty cycle, and by 4
for clk_dfe as before. The two clocks are then synchronous at 2:1: every
clk_dfe edge falls on a clk_core rising edge, and clk_dfe must still arrive 0
to 0.3 ns after clk_core at the pins, as the constraints model it with
``set_clock_latency -source`` on clk_dfe. clk_fb, clk_host and the scan clock
are unchanged. The layout's views are written by ``make fast-layout`` into
``build/clpc_fast/views``, the same files as below, and run record "Faster
speed grade" gives the insertion delays, slack and power.

The grade's constraints are fast/constraints/func.sdc, shift.sdc and
capture.sdc. Only the func mode differs from release 1.4's: clk_core has an
8.138 ns period with its falling edge at 4.069 ns, and the max delays that
bound the clk_fb and clk_host synchronizer paths and the reset inputs are one
core period, 8.138 ns. The test modes are release 1.4's. A chip that runs
this layout from a divide-by-3 clock is not covered by this sign-off: the
cycle constants below would then be wrong for the time they stand for.

Software sees the same registers, VERSION included, and the same results in
samples, gain words, status bits and counts for the same stimulus. Registers
that count clk_core cycles read the grade's values: CAPTURE_OFFSET resets to
2,100 and is clamped to 2,100 to 43,015 (1,400 to 23,561 before),
UPDATE_CYCLES and UPDATE_CYCLES_MAX count cycles of the faster clock (about
59,800 at most in the workload, against a slot of 61,440), and so does
SEARCH_CYCLES (13,588 at 20 lanes). The interface's section "Offset limits"
gives both grades' figures. A driver that writes CAPTURE_OFFSET as a time
must convert it at 122.88 MHz.

The block draws 88.2 mW in the func workload at tt against release 1.4's
77.7 mW (sign-off power_mw in the release run). The gated units
(the correlator, the Farrow interpolator, the least-squares accumulator, the
divider and the SRAMs) do the same work per slot in cycles, so their power
hardly moves. The rise is in what runs on the free clock at the faster rate:
the clock trees (+4.0 mW, with 199 more buffers, most of them the leaf delays
that hold the skew), the flops (+4.1 mW, 250 more of them in the new stages)
and the logic (+2.2 mW). A chip-level budget for release 1.5 should take this
figure and not scale release 1.4's by the clock.

Release 1.4
-----------

Release 1.4 is release 1.3's function in a new layout of release 1.2's
outline, with the clock gates of the specification's section "Power recovery
(release 1.4)": the level ``clpc_low_power``. Nothing changes at the pins.
The ports, their names, places, order and budgets, the outline, the supply
pins, the register map and VERSION (0x0314) are those of release 1.3, and
software sees no difference. The layout is new, so every figure of it is
release 1.4's own: ``make low-power-layout`` writes the views into
``build/clpc_low_power/views`` (the same files as below), and run record
"Power recovery" gives the insertion delays, slack and power.

The block draws 77.7 mW in the func workload at tt, against 96.8 mW for
release 1.3. Of that, 48 mW are the 6 mW per SRAM that the requirements
assume for the macros' own supply, which the design does not change. The
SRAMs' clock pins now draw 2.9 mW, since each macro is clocked only in the
cycles that select it: a reference bank in about 20 to 24% of the
workload's cycles and a capture bank in about 10%. A chip-level power budget
that takes the SRAMs at their full clock should use these figures instead.

The gates matter in the test modes. In shift mode scan_en opens all fifteen
gates, so every chain shifts as before, and every SRAM is clocked with csb0
held low. The SRAMs are therefore written from scan registers during shift,
and their contents do not survive a scan test; a test that needs the SRAMs'
contents must load them after the last shift. In capture mode the gates
follow their enables as in func, and an SRAM is clocked only where its
select register, loaded by the shift, asks for it. ATPG sees each SRAM as a
black box behind a clock gate with scan_en as its test enable.

A later ECO should keep the hold margin of release 1.3 (0.06 ns at ff on the
flow's extraction, or judge hold on the sign-off's). Release 1.4 was judged
on the sign-off's parasitics throughout, our own clock and hold checks
included.

Release 1.3
-----------

Release 1.3 adds the new-result flag (interface, "New-result flag") as a
metal-only change on release 1.2's layout, the level ``clpc_new_result``.
Nothing changes at the pins: the ports, their places and budgets, the
abstract's outline, the supply pins, the clock trees and the scan chains are
release 1.2's, and so are the insertion delays and pin places in the section
below. What software sees changes in three places: STATUS bit 9 is NEW_RESULT,
COMMAND bit 1 is ACK_RESULT, and VERSION reads 0x0314 (revision 3). Software
that polls for results writes ACK_RESULT first and then reads the results, as
the interface gives.

The change reconnects 14 spare cells and reroutes the nets that they join.
The masks that change are mcon, met1, via, met2, via2, met3, via3 and met4,
with the metal fill on met1 to met4 drawn again. Every base layer (wells,
diffusion, poly, li1 and their contacts), via4, met5 with its fill, and the
supply grid are those of release 1.2. ``make new-result-layout`` writes the
views into ``build/new_result/views``; run record "New-result flag in metal
only" lists the spares and the new wires.

A later ECO should keep a hold margin of at least 0.06 ns at ff on the flow's
extraction, or judge hold on the sign-off's. At ff the sign-off's extraction
reads hold up to 0.057 ns worse than the flow's (run record "Compact
outline", section "Timing gap"), and the flow's ECO stage repairs hold to
0.02 ns only. Release 1.3 was judged on the sign-off's parasitics: setup
+0.599 ns at ss and hold +0.081 ns at ff, as in release 1.2. On the same
parasitics, release 1.2's clock trees give a clk_core to clk_dfe match of
0.405 ns at the crossing flops at ss, against the 0.4 ns that our clock check
allows, and a clk_core skew of 0.579 ns; the sign-off's own clock checks pass.

Release 1.2
-----------

Release 1.2 is release 1.1's function in a smaller L: the derivative
``clpc_compact``, laid out afresh from release 1.1's patched sources. The
ports, their names and timing budgets, the clocks, modes, resets and scan
are those of release 1.1, and the outline, pin places, supply pins and all
figures of the layout are new. ``make compact-layout`` writes its views into
``build/clpc_compact/views`` (the same files as below), and ``make
compact-checks`` reads them back as for release 1.0. The figures in the
sections below are release 1.0's, and the derivative's stand in run record
"Compact outline".

The die is 2,858.44 x 2,205.92 um (6.305 mm^2 as a box, 4.758 mm^2 as the L),
and the notch is 1,419.10 x 1,090.72 um, cut from the north-east corner, so
the inside corner of the notch lies at (1,439.34, 1,115.20) um from the die's
south-west corner. The same 20 um band along both notch edges holds no cells,
fill or met1.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place along the edge (um)
     - layer
   * - clk_fb, fb_i[0:11]
     - notch floor, eastward from the inside corner
     - 1,449.7 to 1,504.9 (x)
     - met2
   * - fb_q[0:11], fb_valid
     - notch side, northward from the inside corner
     - 1,125.4 to 1,180.6 (y)
     - met3
   * - DFE pins, clk_dfe, clk_core
     - west
     - 1,115.5 to 1,348.1 (y)
     - met3
   * - scan, resets, register port, clk_host
     - south
     - 20.5 to 339.7 (x)
     - met2
   * - VDD and VSS
     - west (40 each) and east of the south arm (20 each)
     - the ends of the met5 straps, 54.4 um apart
     - met5

pin_order.txt in the views gives every pin's place. The supply pins are again
the last 3.2 um of each met5 strap at the outline, and the chip must join
every one of them.

The derivative's clock trees are new, so the chip balances against these
insertion delays at the clock ports, min / mean / max in ns from the
derivative's views (``make compact-checks``, layout of the commit named in
the CLPC release notes, section "Release 1.2"):

.. list-table::
   :header-rows: 1

   * - clock port
     - sinks
     - ss
     - tt
     - ff
   * - clk_core
     - 6,857
     - 2.218 / 2.404 / 2.766
     - 1.207 / 1.317 / 1.516
     - 0.798 / 0.878 / 1.014
   * - clk_core at the SRAMs
     - 8
     - 2.278 / 2.488 / 2.691
     - 1.259 / 1.370 / 1.476
     - 0.836 / 0.908 / 0.976
   * - clk_dfe
     - 119
     - 2.539 / 2.562 / 2.569
     - 1.380 / 1.395 / 1.399
     - 0.917 / 0.930 / 0.934
   * - clk_fb
     - 276
     - 2.047 / 2.124 / 2.158
     - 1.123 / 1.175 / 1.193
     - 0.749 / 0.791 / 0.809
   * - clk_host
     - 80
     - 2.857 / 2.859 / 2.862
     - 1.542 / 1.544 / 1.545
     - 1.023 / 1.024 / 1.026

The timing views' port arcs agree with the layout within 9.1 ps at ss,
4.6 ps at tt and 2.3 ps at ff, and the views read back without a message.

Release 1.1
-----------

Release 1.1 adds the RF step hold (interface, "RF step hold") as a functional
ECO on release 1.0's routed database. Its views come from the ECO's final
database: ``make eco-layout`` writes them into ``build/rf_hold/views``, and
``make eco-checks`` reads them back as below. The outline, pins, pin order,
supply pins and clock trees are those of release 1.0, and no cell of release
1.0 has moved. The port arcs of the timing views change only at nine of
the DFE's reference inputs, where the ECO stage's hold repair added delay:
their setup arcs grow and their hold arcs shrink by up to 0.18 ns at ss,
0.09 ns at tt and 0.06 ns at ff. The other arcs, the clock insertion and the
output arcs are within 2 ps of release 1.0's (the arc tables of ``make
views-check`` on release 1.0's views of commit c0d094f and of ``make
eco-checks`` on the ECO's views of commit 54f482d). The figures
below are release 1.0's.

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
the met5 strap ends on the west and east edges, listed by their edge. The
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
clock-to-output), as view / layout in ns, from the layout of commit c0d094f:

.. list-table::
   :header-rows: 1

   * - arc
     - port
     - ss
     - tt
     - ff
   * - DFE input, setup
     - ``dfe_slot``
     - -1.151 / -1.151
     - -0.708 / -0.708
     - -0.495 / -0.494
   * - DFE input, hold
     - ``dfe_ref_q[8]``
     - 2.198 / 2.199
     - 1.229 / 1.229
     - 0.837 / 0.837
   * - DFE output, clock to output (late)
     - ``dfe_gain[13]``
     - 9.207 / 9.207
     - 4.940 / 4.937
     - 3.275 / 3.275
   * - DFE output, clock to output (early)
     - ``dfe_gain[10]``
     - 7.781 / 7.782
     - 3.994 / 3.996
     - 2.612 / 2.613
   * - host_ack, clock to output (late)
     - ``host_ack``
     - 7.807 / 7.803
     - 4.020 / 4.017
     - 2.662 / 2.662
   * - host_ack, clock to output (early)
     - ``host_ack``
     - 7.637 / 7.641
     - 4.003 / 4.005
     - 2.622 / 2.622
   * - largest difference, every arc and tree (ps)
     - 
     - 9.0
     - 3.6
     - 2.2

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The same session gives the insertion delay of each clock port, from the port to
the clock pin of every flop on its active edge, without derate or source
latency, with an ideal edge at the port. The SRAM clock pins on clk_core are
given apart. Sign-off's own clock figures carry the 5% derate, and our clock
check drives the ports through the constraints' driving cell, so both come out
higher (0.3 ns more on clk_core at ss). From the layout of commit c0d094f, as
min / mean / max in ns:

.. list-table::
   :header-rows: 1

   * - clock port
     - sinks
     - ss
     - tt
     - ff
   * - clk_core
     - 6,777
     - 2.660 / 2.773 / 3.052
     - 1.447 / 1.518 / 1.655
     - 0.961 / 1.006 / 1.097
   * - clk_core at the SRAMs
     - 8
     - 2.748 / 2.819 / 2.897
     - 1.510 / 1.550 / 1.595
     - 0.996 / 1.023 / 1.052
   * - clk_dfe
     - 119
     - 2.799 / 2.813 / 2.828
     - 1.521 / 1.534 / 1.544
     - 1.006 / 1.018 / 1.025
   * - clk_fb
     - 276
     - 2.339 / 2.367 / 2.517
     - 1.272 / 1.293 / 1.397
     - 0.848 / 0.865 / 0.944
   * - clk_host
     - 80
     - 3.024 / 3.031 / 3.035
     - 1.640 / 1.643 / 1.647
     - 1.085 / 1.089 / 1.091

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
layout of commit c0d094f every reference register lay within 5 ps of the
mean that the read-back computes, in every mode and corner, and the check
allows 50 ps. OpenROAD reads the
copies back with clpc.v and each corner's SPEF, one session for each mode and
corner, and every net with a load has parasitics.

Clocks
------

clk_core and clk_dfe must come from one PLL (divided by 3 and by 4), with
clk_dfe arriving 0 to 0.3 ns after clk_core at the block's pins. The block
has been timed with the falling edge of clk_core as late as 8.138 ns, which
is two of the three PLL periods high. A later falling edge breaks the SRAM
reads, so the divider's duty cycle must stay within that. clk_fb comes from
the ADC with its data and is timed at the pins. clk_host is asynchronous.

Inside the block, clk_core and clk_dfe are balanced at the crossing flops:
the worst launch and capture pair differs by 0.252 ns at ss (limit 0.4),
counted from the pins. The chip must therefore deliver the two clocks to the
pins with no more than the 0 to 0.3 ns offset above, and must not balance
them against anything else. The insertion delays per port and corner are in
the table above; sign-off's figures add the 5% derate.

In shift and capture one 25 MHz test clock drives all four clock ports, and
the registers on port paths lie within 1.2 ns of their mean (3% of the
period) at every corner. The block meets this by delaying clk_fb's and
clk_host's roots, so the chip must feed the four ports from one point of its
test clock tree, with no more than a few tens of picoseconds between them.

Port budgets of the DFE and the register port count from the mean clock
arrival at the block's own registers, which the views include.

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
supply pins are the last 3.2 um of each strap where it meets the outline:
for each net 46 on the west edge and 23 on the east edge of the south arm.
The straps of the upper arm stop 14 um short of the notch edge and are fed
from the west. The chip must connect every pin, on met5, to its own grid at
the block's edge.

Fed only at those pins, with 6 mW in each of the eight SRAMs and the rest of
the block at the power of its own workload (typical corner), the static drop
within the block is 10.3 mV (0.57%) on VDD, worst at u_ref_ram2's vccd1 pin
near (1433, 242) um, and 10.1 mV on VSS at u_ref_ram3's vssd1 pin near
(1433, 814) um, against a budget of 3% per rail. The chip's own drop to the
pins comes on top. These figures are from the sign-off's IR check of the
layout of commit c0d094f (run record "Release 1.0").

Scan
----

Eight scan chains run from scan_in[k] to scan_out[k], 906 or 907 flops each
(within 0.06% of their mean). Chains are grouped by clock, and where a chain
passes from one clock tree to another it goes through a lockup latch
(sky130_fd_sc_hd__dlxtn, four in all). The falling-edge flops of the ADC
capture sit at the head of chain 0. scan_mode selects test mode and bypasses
the reset synchronizers, so the reset pins drive the domains directly;
scan_en shifts and forces every clock gate open. In functional use both are
held low. The test clock is 25 MHz (40 ns) on all four clock ports, and our
own shift simulation flushes every chain on the routed netlist.

Estimates
---------

Some figures rest on models that the kit gives only in part:

* the SRAM has a typical Liberty view only, so every timing figure at an
  SRAM pin, at every corner, is an estimate;
* the SRAM's LEF gives no antenna gate area, so the flow adds 0.06 um^2 (a
  minimum gate) to each SRAM input in a run-time copy of the LEF. The antenna
  check and its diodes rest on that estimate;
* the SRAM's power is the 6 mW that the limits give for each, so power and
  IR drop are estimates too.

Not checked
-----------

The sign-off runs the kit's density deck on the filled block, and it passes,
but that deck bounds each metal's density from above over the whole die, with
no minimum and no windows, so windowed density was not checked. The SRAMs are
black boxes to the DRC. The chip's own IR drop up to the supply pins, and
timing across the block's edge in the chip (flat timing), are the chip
team's.

