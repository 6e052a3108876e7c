Derivative with other memories
==============================

Release 1.6 builds release 1.4's function with sixteen 256 x 32 macros
(sky130_sram_1kbyte_1rw1r_32x256_8), two behind each 512 x 32 wrapper, in an L
of its own at 45%, as level clpc_sram1k. This record gives the trial, the
macro plan as judged at placement and global route, the clock plan that the
trial led to, the first layout and its sign-off, and what is still open.
Figures come from the development builds named with each table.

Trial
-----

Release 1.4's patched sources with the wrapper patch synthesize to 36,999
cells against release 1.4's 36,699 (``make sram1k-synth``). Only u_mem
changes: each memory gains 11 address and mask drivers, a clock gate and the
bit-8 register (112 named cells in all), and the read muxes fold into the
logic in front of the read registers (188 cells). Every other unit has the
same cell count. Synthesis estimates the clock met with 0.09 ns to spare
(release 1.4: 0.11 ns).

The trial was placed on the planned floorplan with scan flops, clock gates,
5% OCV and 0.37 ns of uncertainty in, then given clock trees and a global
route (build/clpc_sram1k, stages through 5_1_global_route):

==========================================  =============================
figure                                      trial
==========================================  =============================
utilization over the L, placed              44.7% (window 40 to 50%)
floorplan check                             pass, 16 macros, narrowest
                                            channel 30.36 um
setup at ss, ideal clocks after placement   +0.369 ns
setup at ss after global route              +0.436 ns
SRAM read stage at ss after global route    +1.938 ns (u_ref_ram2.u_macro1
                                            to u_mem.ring_read[2][14]),
                                            224 paths
global route overflow                       none on any layer
busiest gcell                               107% of what detailed routing
                                            can fill, (1104, 511) um, at
                                            the capture spine's level
==========================================  =============================

The read stage has the 4.069 ns low phase. The worst read path takes 0.38 ns
from clk0 to dout0 and 1.19 ns through a buffer, the mux's a22o and a load
buffer to the read register, and leaves 1.94 ns, about what releases 1.2 to
1.5 left in that stage (1.6 to 1.9 ns).

.. image:: sram1k-placed.png
   :width: 600

The placed trial at 3 um a pixel: the reference block in the west, the
capture block in the south-east, and the logic between them.

Clock plan
----------

With release 1.4's tree plan clk_core missed both of its targets on the tree
estimate. The clk_core pin is on the west edge, behind the reference block
and its strip (1.1 mm), and the east end of the capture spine is 4 mm away.
Each step below was kept; figures are on the placement estimate at ss,
without derate, as our clock check measures them, and "latest branch" is the
flow's own figure (late derate, every scene).

.. list-table::
   :header-rows: 1

   * - step
     - latest branch (ns)
     - clk_core max, mean, skew (ns)
     - clk_fb (ns)
   * - release 1.4's plan: two capture branches with regional, middle and
       leaf levels, 900 um trunk stages, trunks down the strip or through the
       port-1 channel
     - 4.513
     - -
     - -
   * - a branch for each capture column, leaves straight under each head,
       trunks through the nearest spine or channel
     - 3.946
     - -
     - -
   * - 1,300 um trunk stages
     - 3.723
     - 3.619, 3.390, 0.691
     - 2.786
   * - four free branches, clock pins at the foot of the west arm, level
       with the lower reference spine
     - 3.752
     - 3.628, 3.440, 0.679
     - 2.952
   * - a head, or a gate with its head, stands back along its trunk by up to
       700 um where that saves a stage
     - 3.479
     - 3.314, 3.120, 0.591
     - 2.743
   * - early leaves delayed to within 0.30 ns
     - 3.479
     - 3.314, 3.165, 0.301
     - 2.743
   * - a root buffer at the pin for the 15 trunks
     - 3.339
     - 3.181, 3.032, 0.300
     - 2.743

The worst branch at first was the correlator lanes' gate: 0.39 ns at the pin,
two trunk stages of 0.60 and 0.50 ns, then the gate and four levels of tree,
2.07 ns. Release 1.4 reached the same gate with one stage of 0.41 ns. The
trunk stage is mostly buffer delay (a clkbuf_16 driving 0.16 pF took 0.44 ns
at ss over 900 um), so longer stages and one stage fewer on each trunk gave
most of the gain. The pin's own driver gave 14 trunks 0.53 ns of slew, which
the root buffer removed at no cost in latency.

Tried and dropped: one level fewer in the free branches (latest 4.10 ns,
since the remaining levels then drive long stars), the gate alone standing
back along its trunk (its sdlclkp_4 took 0.76 ns over the rest of the way,
latest 3.87 ns), and a 500 um DFE strip (the logic stayed by the blocks,
max 4.17 ns).

Macro plan at global route
--------------------------

``make sram1k-face-gcells`` counts, from the route guides of the global
route, the routes across each gcell's east edge on met3 and north edge on
met4, as the router counts them, against the tracks that cross that edge
less those under a supply stripe. It looks at the band of 6.9 um gcells in
front of every pin face of the 16 macros, 2,748 gcells, and fails on any over
its tracks:

=====  ==========================================  ============  ============
layer  worst along a face                          over 0.90     over 1.00
=====  ==========================================  ============  ============
met3   1.00, south face of u_ref_ram0.u_macro1     5 gcells      none
met4   1.00, south face of u_cap_ram3.u_macro1     1 gcell       none
=====  ==========================================  ============  ============

Over the whole die 9 met3 gcells are over their tracks by this count, none of
them at a face; the router itself reported no overflow on any layer. The
count leaves the router's own track adjustments out (met3 gives up 5%), by
which the two worst face gcells would stand at 1.05, so the faces are full
but not over. ``make sram1k-test-face-gcells`` adds twenty met3 routes along
one face and sees the check fail.

.. image:: sram1k-faces.png
   :width: 700

The map gives both layers over the die and their larger use along the pin
faces, with the macros outlined. The busiest channels are the reference
spines at the block's east end and the capture spine's west end, where the
spines' signals turn into the logic.

First layout
------------

The trial's layout was routed to the end, through the ECO stage, in about 1.5
minutes from the clock tree, with no detailed routing violation but the 26 at the
ADC pins against the notch, which every level has and the sign-off's DRC does
not count. Its whole sign-off failed on two groups:

* electrical: 14 pins over the 0.5 ns slew limit at ss in every mode, the
  clock pins of u_ref_ram0's and u_ref_ram1's gates at 0.508 ns. The lower
  reference spine's head drove the spine's two leaves and its four SRAM
  gates across 1 mm, and the ECO stage does not repair clock nets. The
  reference spines now keep a middle level, which their early branches
  allow;
* record: the level had no row in runs/signoff.csv, which the next run
  writes with ``--record``.

Every other group passed, mutants included (26 of 30, below).

Layout and sign-off
-------------------

With the reference spines' middle level the layout was built again from the
sources (build/clpc_sram1k; ``make sram1k-signoff`` with ``--record``, the
level's first row in runs/signoff.csv):

    SIGNOFF PASS clpc_sram1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That run is the development build's, not a release run: the level has none
yet, and the verdict that counts will come from one clean ``make signoff`` of
all seven levels. Every script of our own passed on the layout with the
sign-off's parasitics (``make sram1k-checks``: floorplan, scan crossings,
chains, spares, scan shift, four-state reset, clock trees, ADC paths, hold
table, views read back, cells by cause, worst paths).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.6
   * - setup at ss, func
     - >= 0
     - +0.907 ns (u_gain.shadow_gain[15] to u_gain_out.gain_seen[15])
   * - hold at ff, every mode
     - >= 0
     - +0.074 ns (removal at u_host_bridge.req_held); hold-fix cells 929,
       1.11% of cell area (limit 8%); table in sram1k_hold_table.rst
   * - clk_core insertion and skew at ss (our check, sign-off's parasitics)
     - 3.5 ns, 0.6 ns
     - 3.128 ns, 0.368 ns (mean 2.943 ns)
   * - clk_fb insertion at ss
     - 3.0 ns
     - 2.773 ns
   * - core-DFE match at the crossing flops, ss
     - 0.4 ns
     - 0.232 ns (82 paths; tt 0.095, ff 0.050)
   * - SRAM clk0 latency at ss
     - -
     - 2.811 to 3.071 ns
   * - static IR drop
     - 3%
     - 11.1 mV (0.62%)
   * - DRC with density, LVS, antenna
     - clean
     - clean
   * - utilization over the L
     - 40 to 50%
     - 44.7% placed, 45.1% routed
   * - die area
     - 10,950,000 um^2
     - 10,941,909 um^2
   * - scan chains
     - within 5% of their mean
     - 8 chains of 917 or 918 flops, 0.10%
   * - spare cells
     - about 1% of cell area
     - 480 in 32 groups, 0.81%, 64 spare flops all on chains
   * - update latency
     - 40,960 cycles
     - 39,689
   * - bench, coverage
     - every run, 90%
     - 18 of 18, 3 of 3
   * - mutants, default draw
     - 26 of 30
     - 26 of 30

The delay cells that balance clk_core are clkbuf_2: 68 ahead of branch heads
and 252 ahead of early leaves, which draw 0.10 and 0.38 mW. Release 1.5's tree
had 171 leaf delays.

.. image:: sram1k-layout.png
   :width: 600

The routed layout at 3 um a pixel (flow/image.tcl).

Power
-----

From the sign-off's power figures in the func workload at tt
(``make sram1k-power-table``, against release 1.4's power group run again on
its rebuilt layout, 77.707 mW as in its release run):

========================  ===========  ===========
class (mW)                release 1.4  release 1.6
========================  ===========  ===========
power_mw                  77.707       128.900
SRAM stated power         48.000       96.000
design's own part         29.707       32.900
SRAM clock pins           2.903        2.073
clock buffers             8.962        11.234
flops and latches         11.655       11.828
logic                     6.143        7.704
========================  ===========  ===========

The SRAM clock pins fall by 0.83 mW as the plan expected (each access reads
a smaller array), while the larger die adds 2.27 mW of clock tree and 1.56 mW
of logic. The design's own part rises by 3.2 mW.

Mutants
-------

The sign-off's mutant check on the level (``make sram1k-mutants``):

=======  ===============  ======================  =======================
draw     caught           survivors               drawn in the wrapper
=======  ===============  ======================  =======================
default  26 of 30, 19/20  5, 19, 21, 22           15 (an address driver's
                                                  input, caught); 18 (a
                                                  gate's test enable, set
                                                  aside as scan mode only)
seed 1   23 of 30, 14/20  1, 14, 15, 16, 17, 21,  16 (one address driver's
                          29                      input inverted, survived);
                                                  control 95 (caught)
seed 2   25 of 30, 19/20  4, 12, 13, 17, 23       12 (address bit 0's
                                                  inverted bus, survived);
                                                  control 95 (caught)
=======  ===============  ======================  =======================

The default draw meets the bar with release 1.4's survivors. The two wrapper
survivors of the seeds invert an address bit on the way into a macro, on one
macro (seed 1) or on both (seed 2). The inverted bit is used alike for every
write and read of that macro, so each only reorders the words inside it, and
nothing at the pins of the block or of the wrapper can tell, which is why no
bench can catch them. The command did not prove them equivalent in its time
limit; they would take a 'tool:' row if a release draw left them. Release
1.4's seeds with the testbench alone gave 22 and 26 of 30.

Release run
-----------

With the register port mend (run record "Register port: a host reset in a
request's first cycle") the level's layout failed the sign-off's electrical
group on three pins, rebuilt from 66b62e0 in an empty build folder (final
DEF 0a43bce74e48cb01b7866c1d1579808a)::

    slew/func/ss_100C_1v60: 3 pins over; worst load_slew2235/A 0.5136 ns (at most 0.5)

The three pins are the loads of one bit of the ring's write data to ref_ram2
and ref_ram3 (net2224, 0.25 pF, driven by a bufbuf_16 in the column gap east
of ref_ram2's lower macro). The router took that net round the macro, 1,673 um
of wire for 360 um between driver and loads. Read from the ECO stage's
database with ``signoff run --only slack,electrical`` and a probe of our own
(not kept):

=========================================  ==============
extraction of the loads' slew at ss        slew (ns)
=========================================  ==============
ECO stage, before fill (its judgement)     0.437
the same extraction with the metal fill    0.486
sign-off's                                 0.514
=========================================  ==============

Beside the fill, 53 pins read over 0.45 ns on the stage's extraction, against
one without it. The ECO stage now draws the fill for each of its extractions
where a level asks (flow/fill.tcl holds the fill that the final stage draws),
and takes it out before any edit or reroute; release 1.6 asks, and keeps 8% of
each slew and load limit in hand for the 6% by which sign-off's extraction
read above the stage's here. Pins of clock nets, which the stage does not
repair, keep the limit itself: beside the fill the stage read the capture
spine's leaves at 0.480 ns and sign-off 0.484 ns. The first run without that
exception stopped after its four rounds on 16 such pins. With it the stage
found 63 pins within the margin, and none after three rounds, adding 79 cells
and resizing 33 (build/clpc_sram1k/reports/5_3_eco.rpt). The other levels
keep both settings off, and their final DEFs were rebuilt to their record.

The sign-off's record was renewed from that layout (``--record`` on the
groups size, placement, routing, slack, exceptions, constrained and power),
since the last row came from the layout before the mend and before the level
cut its free-register branches along x. Then ``make signoff
SIGNOFF_CHAINS=sram1k-signoff DEF_CHECK_LEVELS=clpc_sram1k`` from a clean
checkout of 2e5a6e9, empty build/ and HOME, 8 threads, 37 minutes::

    SIGNOFF PASS clpc_sram1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/clpc_sram1k/6_final.def: OK

Every script of our own passed in that run (``make sram1k-checks`` on the
sign-off's parasitics), and the final DEF equals the record
(cd4c254daad80afcc8a54b7e783a885b).

Then ``make signoff-delivered`` from a clean checkout of a2d5c32 (with the
ECO stage's test and these records), empty build/ and HOME, two chains at a
time, 60 minutes, gave the same verdict on all three delivered levels, with
every script of our own passing::

    SIGNOFF PASS clpc_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clpc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clpc_sram1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/clpc_low_power/6_final.def: OK
    build/clpc_fast/6_final.def: OK
    build/clpc_sram1k/6_final.def: OK

The other two chains of ``make signoff`` from a clean checkout of a2d5c32
(releases 1.0 and 1.1, releases 1.2 and 1.3; 87 minutes) gave SIGNOFF OPEN on
each of those four levels for the mutant row alone (25 of 30, the same
survivors), our clock check's listed 0.405 ns core-DFE match on releases 1.2
and 1.3, every other script of our own passing, and all four final DEFs equal
to their record. Every miss of ``make signoff`` at a2d5c32 is on the pending
list.

.. list-table:: Release run of 2e5a6e9
   :header-rows: 1

   * - target
     - limit
     - release 1.6
   * - setup at ss, func
     - >= 0
     - +0.268 ns (u_ref_ram3.u_macro1's read, launched on the falling edge,
       into u_mem.ring_read[3][0])
   * - hold at ff, every mode
     - >= 0
     - +0.082 ns; hold-fix cells 1,002, 1.14% of cell area (limit 8%)
   * - worst slew at ss in func (a probe of ours on the run's parasitics)
     - 0.5 ns
     - 0.484 ns at the capture spine's clock leaves, 0.470 ns on data
   * - clk_core insertion (max, mean) and skew at ss (our check)
     - 3.5 ns, 0.6 ns
     - 3.371, 3.050 ns; 0.513 ns
   * - clk_fb insertion at ss
     - 3.0 ns
     - 2.554 ns
   * - core-DFE match at the crossing flops, ss
     - 0.4 ns
     - 0.267 ns (82 paths; tt 0.116, ff 0.072)
   * - static IR drop
     - 3%
     - 11.1 mV (0.61%)
   * - DRC with density, LVS, antenna
     - clean
     - clean
   * - utilization over the L, placed
     - 40 to 50%
     - 44.4%
   * - scan chains
     - within 5% of their mean
     - 8 chains of 917 or 918 flops, 0.08%
   * - spare cells
     - about 1% of cell area
     - 510 in 34 groups, 0.84%, 68 spare flops all on chains
   * - update latency
     - 40,960 cycles
     - 39,689
   * - mutants
     - 85%
     - 27 of 30, 19 of 20 in control (survivors 19, 21, 22; control 97)
   * - power in the func workload at tt
     - recorded
     - 129.4 mW

.. image:: sram1k-release-layout.png
   :width: 600

The routed layout of the release run at 3 um a pixel (``make sram1k-image``,
final DEF cd4c254daad80afcc8a54b7e783a885b).

What failed or went unchecked
-----------------------------

* The README's table of targets has no column for the level; its figures
  are those of section "Release run".
* The ECO stage's 8% margin rests on the gap between its extraction and
  sign-off's on this layout, measured on one net; a net that sign-off reads
  more than 8% above the stage could still break the limit. Only the
  sign-off's electrical group guards that.
* The stage's judgement was seen to fail on real input (the run that stopped
  on 16 clock pins). ``make test-eco-margin`` (in CI) runs it on made-up
  reports, and fails with the guard against a row it cannot read taken out,
  with clock pins judged by the margin, or with the margin left out (tried
  once each on a scratch copy). It stands in for the timer and the
  database, so it does not show that the real report keeps one row a line.
* The clk_core insertion was met by planning the trunks around the plan's
  floorplan (C1), not by a change of the floorplan; the trees cost 320 delay
  cells and 2.27 mW more than release 1.4's.
* The face gcell count is ours, from the route guides; the router's own
  figure is only that no gcell edge overflows. It leaves the router's 5%
  track adjustment on met3 out.
* The pins keep their edges; their order along an edge is the pin placer's, as
  on every level, and was not compared with release 1.4's.
* Seeds 1 and 2 miss the bar with the testbench alone, as on release 1.4.
* The first layout's clock-gate slew was found by the sign-off, not by the
  flow, because the ECO stage leaves clock nets alone.
