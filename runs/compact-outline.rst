Compact outline
===============

Release 1.2 lays release 1.1's function out again in an L of the same shape
with about a quarter less area: the derivative ``clpc_compact``, built from
the patched sources by ``make compact-layout`` and signed off by ``make
compact-signoff``. Synthesis is release 1.1's (the same script, the same
netlist byte for byte), and everything after it is a new layout: outline,
SRAM places, pins, grid, clock trees, spare cells and scan chains. The
level's plan is flow/levels/clpc_compact.tcl. Unless a section says
otherwise, figures are from the layout of commit 16319ac (the same final DEF as commit e19e79a's release run; scripts as landed,
built from an empty build/clpc_compact) and from a whole sign-off of it.

Outline
-------

The specification's section "Compact outline (release 1.2)" derives the
outline: a core box of 6,170 sites by 803 rows (2,838.20 x 2,184.16 um) with
a notch of 3,085 sites by 401 rows, so an L of 4.651 mm^2 and a die box of
2,858.44 x 2,205.92 um, 6,305,490 um^2 against the limit of 6,310,000. Our
floorplan check reads 59.5% utilization over the L on the placed layout and
60.4% on the routed one (release 1.0: 45.1% and 45.9%).

SRAM arrangements
-----------------

Release 1.0's block of two rows of four is 2.95 mm wide and does not fit.
The plan's first candidate puts six SRAMs in two rows of three in the east
of the south arm and two in a column in the west arm. Two of its sizes had
to change before it routed, and a second arrangement was tried against it.

.. list-table:: Column gap of the south block
   :header-rows: 1

   * - gap
     - result
   * - 20 um
     - ``cut_rows`` left no rows in the gaps (14.7 um after the halos, under
       its 14 um minimum once the sites are snapped), so 28 address drivers
       of the middle and east columns stood off any row, and placement
       stopped on them
   * - 22 um
     - global route overflowed on 6 gcell edges of met2 at the spine's mouth
       of the first gap (14 of 14 tracks), where the address nets of the
       upper SRAM and clk_fb's tree turn up the gap
   * - 30 um
     - no overflow; taken

The two arrangements differ in which windows go where. Candidate A is the
plan's: the capture windows in the middle and east columns of the south
block, nearest the ADC corner, and the reference ring in its west column and
in the west arm. Candidate B swaps them, putting the capture windows nearest
the logic (flow/levels/clpc_compact_swapped.tcl). Both were built with 30 um
gaps, one clk_core branch and no spare cells, and judged after the tree
(``make candidate-paths``, placement estimates at ss) and at global route.

.. list-table:: Candidates
   :header-rows: 1

   * - figure
     - A (plan)
     - B (windows swapped)
   * - worst setup after the tree, ss
     - +0.330 ns
     - +0.214 ns
   * - SRAM read, dout to its first register
     - +1.620 ns
     - +1.843 ns
   * - into the SRAM inputs
     - +7.393 ns
     - +7.146 ns
   * - worst slew at an SRAM input
     - 0.416 ns (din0)
     - 0.395 ns (din0)
   * - global route wire
     - 2,668,609 um
     - 2,603,190 um
   * - tightest gcells
     - 102% at (690, 1063) um, none of the die over 100%
     - 115% at (704, 607) um, the south spine's west mouth, 0.1% of the die over 100%
   * - setup after the repair on global routes
     - +0.440 ns
     - +0.486 ns

B's wires are 2.5% shorter and its timing is no worse at global route, but
it crowds the mouth of the south spine, where the reference ring's data and
address nets now pass as well as the logic's: 115% of what detailed routing
can fill, at the one place where the six SRAMs' data leave the spine. A keeps
its tightest gcells at 102%, in the open corner of the west column, and its
SRAM read paths have more than a nanosecond in hand. We took A, which also
follows the data flow of the plan.

One more change came from the first sign-off of A: with one branch for
clk_core's free registers, a regional buffer drove six middle buffers over
800 um of the 2.2 mm of logic, and their inputs saw 0.51 ns of slew at ss
(limit 0.5). The level now gives those registers two branches, each with its
own trunk (flow/levels/clpc_compact.tcl, ``clock_main_branches``). That took
the latest branch at the tree from 3.365 to 3.185 ns and cleared the slew.

Pictures
--------

.. image:: compact-placed.png

The placed layout at 3 um a pixel (``make compact-image``). The logic fills
the west part of the south arm and the west arm beside the SRAM column; the
channel between the south block and the west column leads to the ADC pins at
the inside corner.

.. image:: compact-layout.png

The routed layout, drawn the same way with met2 to met4.

.. image:: compact-zoom.png

Cells at 0.4 um a pixel, without wires, from (450, 700) to (750, 900) um, at
the west edge of the south block's first SRAM.

Placement density
-----------------

The placed picture shows the logic packed into the middle and south of the
west arm, with voids inside it and the north of the arm empty. This is what
the placement's target density does with a netlist that needs far less than
the free area: the placer stops at a density of 0.55 (overflow 0.1185 after
131 iterations), while the 421,080 um^2 of cells need only 0.21 of the
1,971,174 um^2 of free rows, so the cells sit at about 0.55 wherever their
nets pull them and the placer's filler area takes the rest. ``make density
BUILD=build/clpc_compact`` bins cell area over the rows (compact-density.png,
placed and final): the logic covers 45.6% of the free rows at a median bin
density of 0.52, 84% of it lies in the 700 um strip west of the SRAMs between
y 140 and 1,490 um, and the north of that strip holds 22% of the rows and
0.8% of the logic. The cells gather at the DFE pins on the west edge, the
host, reset and scan pins on the south edge, the ADC corner and the SRAMs'
data edges; nothing pulls them north. The voids are filler area trapped in
the logic (70,000 um^2 in 15 pockets), and a second global placement with
the same settings left only 10,200 um^2 of them, so their ring shape belongs
to that run and not to the floorplan.

.. image:: compact-density.png
   :width: 600

The packing costs neither wire nor power. Of the 41 met4 gcells above 90% in
the congestion map, 34 form a column along the west edges of ref_ram3 and
ref_ram0 at x 690 to 710 um, beside logic of ordinary density, and carry
wires along the SRAM edge; the other 7 lie among the sequencer and register
file. None is in the empty north or the voids. A global placement sweep on
release 1.2's placed netlist (OpenROAD, timing-driven, legalized and
globally routed with the flow's layer adjustments) priced the target:

=======  ====================  ===============  ======================  ========  ==========================
target   logic covers (rows)   HPWL             global route wire       overflow  switching power, estimated
=======  ====================  ===============  ======================  ========  ==========================
0.30     79%                   1.829 m (+33%)   3.23 m (+24%)           0         +9.7%
0.45     56%                   1.477 m (+7.5%)  2.79 m (+6.9%)          0         +1.3%
0.55     48%                   1.374 m          2.61 m                  0         reference
0.65     43%                   1.297 m (-5.6%)  2.52 m (-3.5%)          0         -2.0%
=======  ====================  ===============  ======================  ========  ==========================

Spreading the logic over the free area would cost about 1 mW of the 10.5 mW
of switching power and lengthen the clock trunks, and 0.65 saves 5.6% of wire
but leaves the busiest bins at 0.8 to 1.0 after repair and the trees. Release
1.4 therefore keeps 0.55 and the spine caps and adds no blockage. The sweep's
scripts were not kept, so its figures cannot be rebuilt from the repository;
the placer's padding was not part of it.

Congestion at global route
--------------------------

No gcell edge is over its adjusted capacity. The tightest area is 101% of
what detailed routing can fill, at (690, 1049) to (718, 1076) um, the
south-west corner of the west column, and no part of the die is over 100%.

.. list-table:: Global route usage
   :header-rows: 1

   * - layer
     - capacity
     - demand
     - usage
   * - met1
     - 599,026
     - 66,443
     - 11.1%
   * - met2
     - 615,991
     - 99,263
     - 16.1%
   * - met3
     - 433,998
     - 75,214
     - 17.3%
   * - met4
     - 351,745
     - 31,529
     - 9.0%

The router's wire was 2,680,222 um at global route and 1,931,426 um after
detailed routing, with 26 violations left, every one a port on a notch edge
against the die's notch, as in release 1.0; the sign-off's DRC is clean.

Worst paths
-----------

The worst setup path at ss is in the least-squares accumulator, a carry chain
of ten full adders (68% of the data path): ``u_ls.im_low[0]`` to
``u_ls.im_low[19]``, +0.480 ns in our timing. The worst hold path at ff is a
scan path from a spare flop into the Farrow filter, +0.094 ns in each mode.
runs/compact_worst_paths.rst takes each apart (``make compact-worst-paths``).

Clock trees
-----------

Our clock check on the routed layout (``make compact-checks``), latency at
the flops without OCV:

.. list-table::
   :header-rows: 1

   * - clock at ss
     - flops
     - min
     - mean
     - max
     - skew
   * - clk_core
     - 6,857
     - 2.610
     - 2.796
     - 3.158
     - 0.548
   * - clk_dfe
     - 119
     - 2.639
     - 2.662
     - 2.670
     - 0.030
   * - clk_fb
     - 276
     - 2.125
     - 2.201
     - 2.236
     - 0.111
   * - clk_host
     - 80
     - 2.964
     - 2.967
     - 2.970
     - 0.006

clk_core's insertion of 3.158 ns and clk_fb's 2.236 ns are under their 3.5
and 3.0 ns limits. Its skew of 0.548 ns is under the 0.6 ns limit by less
than release 1.0's (0.392): the delay buffers balance the branches' latest
sinks within 0.13 ns, but inside a branch the leaves of the long west stripe
spread further. The crossing flops meet clk_dfe within 0.4 ns at every
corner, and the port registers meet the test modes' window.

Cells by cause
--------------

``make compact-checks`` classes every cell of each stage by the step that
added it (runs/compact_cell_causes.rst is a copy). The routed layout has
45,233 standard cells without taps (release 1.0: 44,408) in 497,047 um^2:
37,330 from synthesis, 5,273 slew, load and fanout buffers, 935 hold cells
(6,347 um^2, 1.28% of the cell area, against release 1.0's 828 and 1.12%),
605 clock tree buffers with 33 delay buffers and 8 SRAM clock copies, 123
port buffers, 104 SRAM drivers, 98 antenna cells and 70 diodes, and the 510
spare cells. The taps are 30,527 cells.

Spare cells
-----------

Each of 34 tiles of 160 um that the placed logic fills to at least 20% holds
a group: two each of nand2_2, nor2_2 and inv_2, one each of buf_4, mux2_2,
and2_2, or2_2, a21oi_1 and o21ai_1, two sdfxtp_1 and a conb_1 whose low
output ties every gate input and each flop's D. That is 510 cells and
4,466.8 um^2, 0.90% of the routed cell area (0.99% of the placed). The 68
spare flops take their clock from the nearest clk_core leaf and sit in the
eight chains (4 to 11 in each), so a flop taken into use by a metal fix is
already tested by the chain shift. runs/compact-spares.rst, written by
``make compact-spares`` from the final DEF, lists each spare's name, type
and place.

IR drop and the sign-off
------------------------

Fed only at the met5 strap ends on the outline (40 pins of each net on the
west edge and 20 on the east edge of the south arm), with 6 mW in each SRAM,
the sign-off's static drop is 8.8 mV on VDD and 8.3 mV on VSS (0.46%),
against 3%.

``make signoff`` from a clean checkout of commit e19e79a, with ``--record``,
gave for the derivative (2,083 s)::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed
    figures: die_area_um2=6.3055e+06 wire_length_um=1.9314e+06 power_mw=96.756
             setup_slack_ns=0.5993 hold_slack_ns=0.081338
    SIGNOFF OPEN clpc_compact (not signed off): 28 passed; open: mutants;
        not applicable: frozen, rebuilt, levels, faults, record

Its final DEF is byte for byte the one whose figures this record gives
(checksum 8dc9b481df9d667f352ccc71998fee12).

Release 1.0 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - die box
     - 3,290.84 x 2,540.48 um, 8.360 mm^2
     - 2,858.44 x 2,205.92 um, 6.305 mm^2
   * - core L
     - 6.175 mm^2
     - 4.651 mm^2
   * - utilization over the L, placed / routed
     - 45.1% / 45.9%
     - 59.5% / 60.4%
   * - wire, global route / routed
     - 2,771,550 / 2,025,177 um
     - 2,680,222 / 1,931,426 um
   * - setup at ss, func (sign-off)
     - +0.599 ns
     - +0.599 ns
   * - hold at ff (sign-off)
     - +0.057 ns
     - +0.081 ns
   * - clk_core insertion and skew at ss
     - 3.370 ns, 0.392 ns
     - 3.158 ns, 0.548 ns
   * - hold-fix cells
     - 828, 1.12%
     - 935, 1.28%
   * - power, func workload at tt
     - 95.5 mW
     - 96.8 mW
   * - IR drop, worst rail
     - 10.3 mV (0.57%)
     - 8.8 mV (0.46%)
   * - whole sign-off, in one ``make signoff`` of commit e19e79a
     - 2,827 s
     - 2,083 s

Timing gap
----------

Our closure runs on the flow's own extraction, and the sign-off extracts
again. On the derivative's worst setup path at ss, from ``u_ls.im_low[0]``
to ``u_ls.im_low[19]``, ``make compact-timing-gap`` (run record "Timing gap
between our timing and the sign-off's") reads +0.480 ns on our SPEF, +0.599
ns in our timer on the sign-off's SPEF and +0.599 ns in the sign-off's
report. The extraction moves the path by 0.119 ns and the timers by 0.4 ps.
Of the 0.144 ns that the data arrives earlier on the sign-off's SPEF, 0.119
ns is the data path's cells, which see less load on the sign-off's lighter
short nets (our extraction's capacitance is about 25% higher on short nets,
as on release 1.0), and 0.025 ns the launch clock; the capture clock comes
0.022 ns earlier as well, so the clocks nearly cancel.

Over every endpoint at ss, the sign-off reads setup on the 195 register
endpoints within 1 ns of slack between 0.012 ns worse and 0.255 ns better
than we do. A setup closure on our own timing therefore needs about 0.012
ns of margin for the extraction, which the placement repair's margin of
0.1 ns covers.

Hold moves the other way. At ff, on the worst setup path of clk_core's group
(``u_ref_tap.held[3]`` to ``u_ref_tap.held_seen[3]``, +2.555 ns ours, +2.588 ns
the sign-off's), the script's endpoint table reads the sign-off's hold on
register endpoints between 0.057 ns worse and 0.077 ns better than ours
(median 0.005 ns worse), and on port paths up to 0.038 ns worse. The worst
hold is +0.094 ns ours and +0.081 ns in the sign-off. Our flow repairs hold
with 0.08 ns in hand through global routing, which covers that, but the ECO
stage on the routed wires repairs to only 0.02 ns; no endpoint of this
layout sits in the band that this leaves, and a later layout could. The
worst setup path at ff starts at an input port (fb_valid), whose report the
script cannot read, so it was named by hand.

Not checked
-----------

- Candidate B and the gap variants were judged at global route and not
  routed or signed off.
- The timing gap in shift and capture modes, and at tt; a path that starts at
  a port stops the gap script.
- The spare cells' use: no metal-only fix has been made with them, and the
  spare table counts a spare as free only while its tie holds every input.
- A congestion map: the router draws no picture and OpenROAD can't read its
  database, so congestion is given by the router's own figures above.
- Windowed metal density: as for release 1.0, the kit's density deck checks
  whole-die bounds only.
