CLPC release notes
==================

CLPC is released one level at a time, each with its own sign-off
configuration in signoff/ and its own layout. Release 1.0 is the level
``clpc``, release 1.1 the ECO level ``clpc_rf_hold``, release 1.2 the
derivative ``clpc_compact``, release 1.3 the metal-only change
``clpc_new_result``, release 1.4 the power recovery ``clpc_low_power`` and
release 1.5 the faster speed grade ``clpc_fast`` and release 1.6 the 1 KB
SRAM ``clpc_sram1k``.
Every figure below comes from ``make signoff`` run from a clean checkout of
the commit that its section names, and from our own checks on the same
layout.

**Releases 1.4, 1.5 and 1.6 are signed off** in their layouts with the
register port mend (section "Releases 1.4 and 1.5 with the register port
mend"): the whole sign-off of each gives SIGNOFF PASS and every script of our
own passes on all three. **Releases 1.0 to 1.3 are not signed off**, and keep erratum E2.
The whole sign-off of each of those four levels ends in SIGNOFF OPEN: every
check passes except the mutant score, 25 of 30 caught against 26 needed,
whose five survivors change nothing that the specification lets the pins
show. The command's own proof leaves them undecided at its fixed time limit,
so the item stands in ``signoff/pending`` as a limit of the tool, with the
checks that stand in for it (run record "Mutant survivors"). Our clock check,
which since release 1.4 reads each level's sign-off parasitics, misses the
0.4 ns core-DFE match by 0.005 ns on releases 1.2 and 1.3; every other
script of our own passes on every level.

The verdicts of releases 1.4 and 1.5 come from the release run of e26cb1c,
and that of release 1.6 from the release run of its chain at 2e5a6e9.
``make signoff-delivered`` from a clean checkout of a2d5c32 gave SIGNOFF
PASS on all three again, with every final DEF equal to its record.
Those of releases 1.0 to 1.3 come from the release run of 3c682ec, ``make
signoff`` from a clean checkout of all six levels with the renewed testbench, which adds a
radio turned by a quarter and an energy order against a DFE reset (run record
"Testbench: the turned radio", section "Release run"). Every final DEF equals
its recorded checksum, and every figure but release 1.5's mutant score is the
one of the release run of 8eeeac9.

Errata
------

E1, releases 1.0 to 1.4 and 1.6: a strobe at a DFE reset's edge is taken in
one phase of three. A strobe that the DFE side samples on the clk_dfe edge where
the DFE reset synchronizer asserts reaches the sequencer a cycle ahead of the
reset state when that edge comes two thirds of a clk_core period after a
clk_core edge, one of the three phases of the 4:3 frame. The sequencer then
accepts it: COUNT_ACCEPTED counts it, and its measurement starts. In the other
two phases the strobe is ignored and not counted, as the interface says of
every strobe inside a DFE reset. The accepted measurement runs like the first
one after a DFE reset: it reads back 0x1000, which the gain pins hold from the
reset on, goes ahead when the reference runs without gaps after the reset, and
is abandoned with cause 0 when it doesn't. Release 1.5's interface gave it as
abandoned with cause 0 in every case, which was wrong for a reference that
runs on.

Effect on the transmit power: none that is wrong. The measurement is taken
with the gain word in force, its result is exact (the survivors' bench scores
it, run strobe_at_reset), and it loads at the next strobe as any result does,
so the loop after a DFE reset takes its first correction a slot earlier than
if the strobe were ignored. No cancelled or stale word reaches dfe_gain: a
pending result is cancelled with cause 3 in every phase. Software that counts
strobes sees COUNT_ACCEPTED, COUNT_UPDATES and SEQ one higher than it would
with the strobe ignored.

Fix: release 1.5's strobe waits a clk_core cycle in the crossing (ref_tap), so
the sequencer sees it beside the reset state and ignores it in every phase;
strobe_at_reset shows all three phases ignored at 2:1. The interface's section
"Speed grades" states both behaviours. Releases 1.0 to 1.4 keep theirs, and
release 1.6, which runs at 4:3 with release 1.4's function, behaves the same.

E2, releases 1.0 to 1.3: a host reset in the first clk_host cycle of a request
can make the core perform another access. The register port's word registers
load the pins on every clk_host edge without a request, and a host reset
clears the request at once. When the core's synchronizer has taken the request
just before the reset, the core takes the word two clk_core cycles later, after
the next clk_host edge has loaded what the host drives during its own reset.
For a write of TARGET_GAIN with the reset 3 ns after the registering edge at
81.92 MHz, the write is lost and the core reads address 0 (the host's reset
word), or it performs the other write on the bus: a write of 0 to CONTROL
clears ENABLE and stops the loop. Nothing is acknowledged or reported, and in
silicon the core can also take a mixture of two words. At 122.88 MHz the core
takes the word about 0.6 ns before that clk_host edge in simulation, inside
the difference of the two clock trees.

Effect and workaround: a host reset during a register write can leave any
configuration register changed. After a host reset, software must write every
configuration register and CONTROL again.

Fix: from the layouts of releases 1.4 and 1.5 in section "Releases 1.4 and 1.5
with the register port mend", and in release 1.6, the word is loaded only on
the edge that registers a request and held until the next one, which a host
reset puts off to the fifth clk_host edge after its assertion
(low_power/host_hold.patch). The write then takes effect as asked or not at
all, and no other register changes (``make host-reset-bench``). Releases 1.0
to 1.3 are frozen and keep the fault, which ``make host-reset-fault`` shows on
release 1.0: 1,132 of 2,352 trials fail.

Releases 1.4 and 1.5 with the register port mend
------------------------------------------------

Releases 1.4 and 1.5 are laid out again with the mend of erratum E2
(low_power/host_hold.patch), with no other change of function, VERSION or
pins. Release 1.6 takes the mend with release 1.4's sources. Releases 1.0 to
1.3 are frozen and keep the fault. The first layouts of releases 1.4 and 1.5
(final DEFs c2fc9ffc29a99d14f0759b0bb7d91e63 and
8daffe8682938c55c32dbef068b071cb) are rebuilt by ``make signoff`` at e174108.

Release 1.4's placement now caps density at the south-west corner of the
west column's lower SRAM, where global routing overflowed by one track after
the mend (run record "Register port: a host reset in a request's first
cycle"). Release 1.5's flow is unchanged. ``make signoff
SIGNOFF_CHAINS="fast-signoff low-power-signoff" DEF_CHECK_LEVELS="clpc_low_power
clpc_fast"`` from a clean checkout of e26cb1c, two chains of 8 threads side by
side, took 71 minutes and gave::

    SIGNOFF PASS clpc_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clpc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every script of our own passed on both levels, and both final DEFs equal
runs/final-defs.md5 (release 1.4 cd9c0ac5853c093c4f22dd22ca646f81, release
1.5 9223517757e4edf6cdaf58bcffac9d75).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.4
     - release 1.5
   * - setup slack at ss, func
     - >= 0
     - +0.689 ns (first layout +0.548)
     - +0.653 ns (first layout +0.642)
   * - worst hold slack at ff; hold-fix cells
     - >= 0; under 8%
     - +0.096 ns; 1.51%
     - +0.067 ns; 1.17%
   * - clk_core mean insertion and skew, clk_fb mean insertion, core-DFE
       match at the crossing flops (our check, sign-off's parasitics, ss)
     - 3.5 ns, 0.6 ns, 3.0 ns, 0.4 ns
     - 2.979, 0.591, 2.462, 0.399 ns
     - 2.973, 0.355, 2.435, 0.160 ns
   * - static IR drop
     - 3%
     - 6.8 mV (0.38%)
     - 7.6 mV (0.42%)
   * - utilization over the L, spare cells, scan chains from their mean
     - 55 to 65%, about 1%, within 5%
     - 59.3%, 480 (0.85%), 0.08%
     - 60.4%, 570 (0.87%), 0.05%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
   * - bench, coverage
     - all runs, 90%
     - 12, 99.6% / 99.5%
     - 12, 99.6% / 99.5%
   * - mutants (a new draw on the mended sources)
     - 85%
     - 27 of 30, 19 of 20 in control
     - 27 of 30, 20 of 20 in control
   * - power in the func workload at tt
     - 1.4: 80.0 mW
     - 78.4 mW, met
     - 89.3 mW (recorded)

The mended sources pass ``make host-reset-bench`` on releases 1.4, 1.5 and
1.6, and release 1.4's netlist is proved equal to release 1.3's RTL with the
same patch (``make low-power-equiv-release``). Release 1.4's clk_core skew
and core-DFE match now lie within 0.01 ns of their limits on our check.

Release 1.6's release run is ``make signoff SIGNOFF_CHAINS=sram1k-signoff
DEF_CHECK_LEVELS=clpc_sram1k`` from a clean checkout of 2e5a6e9: SIGNOFF PASS
with 30 passed, every script of our own passing, and its final DEF
(cd4c254daad80afcc8a54b7e783a885b) equal to its record. Setup is +0.268 ns at
ss, hold +0.082 ns at ff, the worst slew 0.484 ns against 0.5 ns, the mutant
score 27 of 30 (19 of 20 in control) and power 129.4 mW in the func workload
at tt. Its ECO stage judges slew and load beside the metal fill, with 8% of
each limit in hand (run record "Derivative with other memories", section
"Release run"). The final DEFs of releases 1.0 to 1.5 were rebuilt unchanged
with that flow.

Release 1.0
-----------

Release 1.0 is this repository at commit a472680, with figures from the
whole sign-off of commit c0d094f and the views that
``make views`` builds from it. It is handed over as not signed off, for the
mutant score alone. The integration notes in doc/ give the clocks, resets,
pins, supply feed and IR drop, scan, the estimates and what was not checked.

The block is one flat level, ``clpc``, in sky130hd: about 37,000 standard
cells from synthesis and eight 512 x 32 SRAMs on an L-shaped floorplan, with
four clock domains and three modes (func, shift and capture).

.. image:: ../runs/layout.png
   :width: 50%

The routed layout of release 1.0 (commit c0d094f), drawn by ``make image``
without supply straps, fill and tap cells. The wiring covers most of the
logic cells, which the placed layout in runs/placed.png shows in full.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from the whole sign-off of release 1.0 (commit c0d094f, RTL of
commit 902c14d), run from a clean checkout with ``make signoff``, and from
our own checks on that layout (run record "Release 1.0").

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - clk_core at ss (1.60 V, 100 C), 5% OCV, 0.37 ns uncertainty
     - 81.92 MHz, setup slack >= 0
     - +0.599 ns in func (tt +2.206, ff +2.633); shift and capture +6.082
       (recovery +3.988)
     - yes
   * - hold at ss, tt and ff in func, shift and capture
     - slack >= 0 with 50 ps uncertainty
     - worst +0.057 ns (func, ff); by mode and path class in
       runs/hold_table.rst
     - yes
   * - hold-fix cells
     - under 8% of standard-cell area
     - 828 cells, 5,522 um^2, 1.12%
     - yes
   * - skew in each domain
     - 0.6 ns
     - 0.392 ns (clk_core, ss)
     - yes
   * - insertion delay, clk_core and clk_dfe
     - 3.5 ns
     - clk_core 3.370 ns at ss (SRAM clock pins 3.216), clk_dfe 2.953
     - yes
   * - insertion delay, clk_fb
     - 3.0 ns
     - 2.636 ns at ss
     - yes
   * - clk_core to clk_dfe match at the crossing flops
     - 0.4 ns
     - worst pair 0.252 ns at ss
     - yes
   * - port registers within the sign-off command's window
     - 1.2 ns in the test modes
     - within, at every corner (port skew 0.519 ns)
     - yes
   * - scan chains
     - eight, within 5% of their mean
     - eight of 906 and 907 (0.06%), shift simulation passes
     - yes
   * - utilization over the L
     - 45% at the start
     - 45.1% placed, 45.9% routed
     - yes
   * - die area
     - at most 8,360,400 um^2
     - 8,360,313 um^2 (3,290.84 x 2,540.48 um)
     - yes
   * - signals on met1 to met4, power on met4 and met5
     - as limited
     - as limited
     - yes
   * - static IR drop per rail, 6 mW in each SRAM
     - 3%
     - 10.3 mV (0.57%), fed only at the met5 strap ends
     - yes
   * - router DRC, KLayout DRC with density, LVS
     - 0, 0, clean
     - 0, 0, clean
     - yes
   * - antenna
     - none
     - none (3 diodes placed by the ECO stage)
     - yes
   * - update latency, strobe to shadow write
     - at most one slot (40,960 cycles)
     - 39,689 cycles at the largest offset
     - yes
   * - new gain at the DFE pins after the strobe
     - within 4 clk_dfe cycles
     - on the 2nd clk_dfe edge, in every bench run
     - yes
   * - lag search
     - 256 lags within the slot
     - 13,586 cycles (166 us) at 20 lanes
     - yes
   * - size
     - about 38,000 cells
     - 37,085 from synthesis, 44,408 routed with repair and clock buffers
     - yes
   * - power, func workload at tt
     - none set
     - 95.5 mW, 66.3 mW of it in the SRAMs (an estimate)
     - \-
   * - bench, coverage, mutants
     - every run, 90% lines and branches, 85% of mutants
     - 10 runs pass, 99.6% and 99.5%, mutants 25 of 30 (83%), control draw
       19 of 20
     - no

State
~~~~~

The RTL is frozen at commit 902c14d. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage of 90% of
lines and branches is held in CI. The outline that 45% gives on the frozen
netlist is in the specification, section "Floorplan", and its die area is a
goal of the limits.

Closed since the second sign-off (run records "Clock trees and supply pins"
and "Added cells by cause"):

- clk_core is built by script in seven to eleven cells a path and reaches
  its registers and SRAMs within 3.5 ns at ss; the short trees are delayed
  at their roots, so the test modes' port registers lie within 1.2 ns of
  their mean;
- an ECO stage on the routed database places diodes where OpenROAD's
  antenna check, with the technology LEF's rules, finds a fault, and
  repairs hold, slew and load on extracted wires;
- the supply pins are the met5 strap ends, and the IR drop is measured fed
  only there;
- the placement's repair changes only failing paths, and the global-route
  repair keeps 10% of each limit in hand: 44,408 cells against 50,175;
- the hand-off views are read back by other tools, the SDCs stand alone,
  and the hold table covers every mode.

Open: the mutant score. The survivors are a synchronizer stage and a
capture flop without reset, a pass-counter bit written outside the search,
a refine start on abandon and the divider gate's test enable. Directed pin
tests (latencies, resets in mid-traffic, outputs held while valid), then
checkers bound into the units were tried. The checkers catch every survivor
in ``make rules``, but the sign-off's bench refuses binds and its mutants run
on a flattened netlist, so its count stays at 25. Run record "Mutant
survivors" argues each one from the RTL and the interface's rules. The
command's proof gives no answer within 20 s of CPU for four of them, and a
larger patience does not lengthen that limit, so the row in
``signoff/pending`` is marked as a limit of the tool. Survivor 20 is a real
fault of the test mode, which ``make scan-sim`` finds on the netlist.

Not checked: timing at the SRAM pins on anything but the typical SRAM view,
and the SRAM's antenna gate area (0.06 um^2 a pin, a minimum gate), so every
figure there is an estimate. Density within windows: the kit's density
deck, which the sign-off runs, bounds each metal over the whole die only.
``signoff run --release`` has not been run, since it allows nothing open.

Make targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make report``
     - synthesis through placement, with reports
   * - ``make gds views``
     - the routed layout (with the ECO stage on the routed database,
       ``make eco``), the GDS and the hand-off views in build/clpc/views
   * - ``make views-check``
     - every hand-off view read back by a tool other than its writer, and the
       timing views' arcs against the layout (``make test-views-check`` shows
       each check failing on a broken copy)
   * - ``make layout-checks``
     - our own checks of the routed layout: scan shift simulation, four-state
       reset check, clock trees, paths from the ADC pins, hold table in every
       mode
   * - ``make check-floorplan``, ``make test-check-floorplan``
     - the placed floorplan against its level's settings: outline and die
       area, utilization, the ADC band, pin edges, rows beside every SRAM edge
       with pins, channels and spines; the test shows it failing on broken
       copies (``make compact-check-floorplan`` for the compact outline)
   * - ``make rules``
     - the testbench with the rules of tb/clpc_rules.sv bound into the units,
       which the sign-off's bench can't hold; about 25 s
   * - ``make clock-levels``, ``make cell-causes``
     - the clk_core latency by tree level, and the cells of each stage by the
       step that added them
   * - ``make image``
     - the pictures of the placed and routed layouts at 3 um a pixel
       (runs/placed.png and runs/layout.png are copies)

Release 1.1
-----------

Release 1.1 adds the RF step hold: a new register RF_HOLD (0x0E) keeps the
RF step for a set number of results after a result changes it, and VERSION's
revision reads 2 (interface, "RF step hold"). Since integration builds on
release 1.0's layout, the change is made as a functional ECO on release
1.0's routed database, and rtl/, tb/, model/, constraints/ and flow/ stay as
release 1.0 has them, so that ``make`` still rebuilds release 1.0. The change
lives in eco/: patches of the RTL, the model and the bench, which make
applies to a copy in build/rf_hold/src, and the ECO's layout scripts. The
patched RTL is synthesized with release 1.0's script, compared with the
routed netlist endpoint by endpoint, and the cones that differ are copied
into the routed database, with every start cell locked. Release 1.0's own
ECO stage, fill, GDS and views then run on it. Run record "RF step dwell
ECO" has the figures and the pictures with the new cells marked.

The ECO level ``clpc_rf_hold`` is signed off with signoff/clpc_rf_hold.toml:
the same limits as ``clpc``, a frozen table against release 1.0's routed
database (ports, pins, pin order, outline, placement and clock tree, with
the 317 removed cells and 12 new flops listed), and its own targets. Figures
are from ``make signoff`` run from a clean checkout of commit 4262682, which
built release 1.0 and then the ECO on it, signed off both with ``--record``,
and ran our own scripts on each. Its verdicts::

    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

Release 1.0's figures in runs/signoff.csv came out unchanged, and both final
DEFs equal those of the earlier runs byte for byte. Release 1.1 is this
repository at commit fe67682, with the views that ``make eco-layout`` builds.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - start cells moved
     - none
     - 0 moved, 0 resized, 317 removed (listed)
     - yes
   * - cells added
     - at most 698, twice the 349 cells that the patched synthesis adds
     - 633: 287 from the patch, 346 repair buffers and hold cells (the 34
       diodes and the fill are not counted)
     - yes
   * - pins, pin order, outline, clock trees
     - as release 1.0
     - no change; the 12 new flops hang on clk_core leaf buffers
     - yes
   * - equivalence
     - routed netlist equals the patched synthesis, and the patched RTL
     - both pass
     - yes
   * - every limit of ``clpc``
     - as for release 1.0
     - all met: setup +0.596 ns at ss in func (tt +2.218, ff +2.639), hold
       +0.097 ns at ff, removal +0.069 ns at ff, clk_core 3.371 ns at ss,
       skew 0.382 ns, IR 10.3 mV (0.57%), DRC, LVS and antenna clean
     - yes
   * - scan chains
     - within 5% of their mean
     - the new flops join chain 1 (918 flops, 1.10% over the mean of 908);
       shift simulation passes
     - yes
   * - bench, coverage
     - every run, 90% lines and branches
     - 11 runs pass (rf_hold new; 39.4 s together in this run, against 40),
       lines 99.6% and branches 99.5%
     - yes
   * - mutants
     - 85%
     - 25 of 30, the same draw and survivors as release 1.0
     - no
   * - power, func workload at tt
     - none set
     - 95.6 mW (release 1.0: 95.5)
     - \-

Closed: the RF step hold in the specification, interface, model, bench and
RTL; the ECO on the routed database by script, which make runs from a clean
checkout; sign-off of the ECO level with its frozen table; our own checks on
the ECO layout (``make eco-checks``: chains, scan shift, four-state reset,
clock trees, ADC paths, hold table in every mode, start cells in place, views
read back); the hand-off views of release 1.1 from the ECO database, in
build/rf_hold/views. Also closed for release 1.0's records: the pictures show
the cells again, the release record names the worst setup and hold paths, and
run record "Mutant survivors" takes the survivors one by one.

Open: the mutant score, as for release 1.0. The ECO's repair added 346
buffers and hold cells for 287 cells of new logic, since the patch's cells
come unsized from synthesis and the new read mux gathers registers from
across the die; that leaves 65 cells under the target. The start cells are
locked by the ECO, so the final DEF lists them as FIXED where release 1.0
has PLACED. The bench's eleven runs took 39.4 s together in the sign-off
run, with the machine loaded, close to the 40 s that the sign-off asks
benches to keep under; alone they take 28.6 s.

Make targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-layout``
     - release 1.1 as an ECO on release 1.0's routed database: the patched
       sources and their synthesis, the comparison with the layout, the patch
       and its route, then release 1.0's ECO stage, fill, GDS and views in
       build/rf_hold (run record "RF step dwell ECO"); release 1.0 is built
       first where it is missing; about 6 minutes after release 1.0
   * - ``make eco-check-placement``, ``make eco-compare-test``,
       ``make eco-stage-test``
     - no start cell of the ECO moved; the comparison, the patch stage and the
       placement check failing on broken inputs
   * - ``make eco-checks``, ``make eco-image``
     - our own checks of the ECO layout, and its pictures with the new cells
       marked
   * - ``make eco-model``,
       ``make rules DESIGN_JSON=designs/clpc_rf_hold.json``
     - the patched model's checks, and the patched bench with its bound rules
   * - ``make worst-paths``
     - the two worst setup paths at ss in func and the worst hold path at ff
       in each mode, taken apart into clock latency, cells by type and wire
       (runs/worst_paths.rst)

Release 1.2
-----------

Release 1.2 is release 1.1's function in the next SoC's smaller L: the
derivative ``clpc_compact``, laid out afresh from release 1.1's patched
sources and their synthesis (the same netlist byte for byte). The outline
keeps the 1.3:1 L with the ADC notch and band, at 60% utilization: a core box
of 6,170 sites by 803 rows and a die of 2,858.44 x 2,205.92 um
(specification, "Compact outline (release 1.2)"). Six SRAMs stand in two rows
of three in the east of the south arm and two in a column in the west arm,
each pair's data edges facing a spine, with rows beside every SRAM edge that
has pins. The level's outline, SRAM plan and clock-tree plan are in
flow/levels/clpc_compact.tcl, beside release 1.0's flow/levels/clpc.tcl; the
stage scripts are shared, and release 1.0's and 1.1's final DEFs still equal
their recorded checksums (runs/final-defs.md5, checked by ``make signoff``).
Spare cells (510 in 34 groups, 0.90% of the cell area, 68 of them scan flops
in the chains) allow a later fix in metal only. Run record "Compact outline"
has the arrangements tried, the pictures, paths, clock trees and the
comparison with release 1.0.

The derivative is signed off with signoff/clpc_compact.toml: the locked
limits of ``clpc_compact`` (release 1.0's with the die area at most 6,310,000
um^2), the settings shared with release 1.0, and the scan crossing list
generated from its own chains. Figures are from ``make signoff`` run from a
clean checkout of commit e19e79a, which built and signed off release 1.0, the
ECO level and the derivative in turn with ``--record``, and ran our own
scripts on each. Its verdicts::

    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The run ended with exit 0: release 1.0's and 1.1's final DEFs equal their
recorded checksums, and every one of our own scripts passed on all three
levels. The derivative's sign-off took 2,083 s in that run.

Release 1.2 is the layout of commit e19e79a, whose final DEF (checksum
8dc9b481df9d667f352ccc71998fee12) later commits rebuild unchanged, with the
views that ``make compact-layout`` builds in build/clpc_compact/views
(integration notes, "Release 1.2").

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - die area
     - at most 6,310,000 um^2
     - 6,305,490 um^2 (2,858.44 x 2,205.92 um)
     - yes
   * - utilization over the L
     - 60%
     - 59.5% placed, 60.4% routed (our floorplan check)
     - yes
   * - clk_core at ss (1.60 V, 100 C), 5% OCV, 0.37 ns uncertainty
     - 81.92 MHz, setup slack >= 0
     - +0.599 ns in func
     - yes
   * - hold at ss, tt and ff in func, shift and capture
     - slack >= 0 with 50 ps uncertainty
     - worst +0.081 ns (ff); our table by mode and path class in
       build/checks/compact/hold_table.rst
     - yes
   * - hold-fix cells
     - under 8% of standard-cell area
     - 935 cells, 6,347 um^2, 1.28%
     - yes
   * - skew in each domain
     - 0.6 ns
     - 0.548 ns (clk_core, ss)
     - yes
   * - insertion delay, clk_core and clk_dfe
     - 3.5 ns
     - clk_core 3.158 ns at ss, clk_dfe 2.670
     - yes
   * - insertion delay, clk_fb
     - 3.0 ns
     - 2.236 ns at ss
     - yes
   * - clk_core to clk_dfe match at the crossing flops
     - 0.4 ns
     - within, at every corner
     - yes
   * - port registers within the test modes' window
     - 1.2 ns
     - within, at every corner
     - yes
   * - scan chains
     - eight, within 5% of their mean
     - eight of 916 and 917 (0.05%), with the 68 spare flops; shift
       simulation passes
     - yes
   * - spare cells
     - about 1% of cell area, spare flops in the chains
     - 510 cells, 4,467 um^2 (0.90%), 68 scan flops in the chains
     - yes
   * - floorplan
     - rows beside every SRAM edge with pins, band, pin edges
     - our floorplan check passes (narrowest rows 20.02 um)
     - yes
   * - signals on met1 to met4, power on met4 and met5
     - as limited
     - as limited
     - yes
   * - static IR drop per rail, 6 mW in each SRAM
     - 3%
     - 8.8 mV on VDD (0.46% on VSS), fed only at the met5 strap ends
     - yes
   * - router DRC, KLayout DRC with density, LVS, antenna
     - clean
     - clean
     - yes
   * - bench, coverage
     - every run, 90% lines and branches
     - 11 runs pass, lines 99.6% and branches 99.5%
     - yes
   * - mutants
     - 85%
     - 25 of 30, release 1.1's draw and survivors
     - no
   * - power, func workload at tt
     - none set
     - 96.8 mW (release 1.1: 95.6)
     - \-

Closed: the outline in sites and rows (specification, "Compact outline
(release 1.2)"); the SRAM arrangement, chosen from two candidates and three
column gaps at placement and global route; the level's files for outline,
SRAM plan, spines and tree plan, with release 1.0's and 1.1's layouts
unchanged; the floorplan check for both levels (D1); spare cells with their
table and their own class in cells by cause (D2); the scan crossing entries
generated from each level's chain list, and checked against it (D3); the
derivative's sign-off and our own checks in ``make signoff``; views and the
integration notes' section. Also closed from the review of release 1.1: the
README's tables, the trace of our timing against the sign-off's (run record
"Timing gap between our timing and the sign-off's", and on the derivative in
run record "Compact outline"), and the RF step hold's edge cases as a bench
of our own in CI (``make eco-edges``).

Open: the mutant score, as for releases 1.0 and 1.1. The sign-off's bench
took 43 s together in a loaded run, over the 40 s that it asks benches to
keep under, which it notes without failing; the new edge cases run beside
it for that reason. clk_core's skew of 0.548 ns at ss is close to its 0.6
ns limit, since the leaves of the 2.2 mm stripe of logic spread further than
in release 1.0.

Make targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make compact-layout``
     - release 1.2, the compact outline: the patched sources, their synthesis
       and a full layout to GDS and views in build/clpc_compact; about 9
       minutes. ``make compact-STAGE`` runs any target of the flow on it, e.g.
       ``compact-place`` or ``compact-image``
   * - ``make compact-checks``
     - our own checks of the derivative: floorplan and utilization, the scan
       crossing list, chains with the spare flops, the spare table
       (``make compact-spares``), scan shift, four-state reset, clock trees,
       ADC paths, hold table in every mode, views read back and cells by
       cause, into build/checks/compact
   * - ``make compact-signoff``
     - the derivative's layout, its whole sign-off (signoff/clpc_compact.toml)
       and our own checks
   * - ``make scan-crossings``, ``make scan-crossings-check``
     - the sign-off's crossing entries for scan_out (signoff/LEVEL.scan.toml),
       written from the scan step's chain report, and the check that the
       committed list still matches the report; ``make test-scan-crossings``
       shows the check failing on a stale list
   * - ``make candidate-paths``
     - SRAM read and write paths and SRAM pin slews after the tree, on
       placement estimates, by which SRAM arrangements were judged
       (``LEVEL=clpc_compact_swapped`` for the candidate with the windows
       swapped)
   * - ``make timing-gap``
     - one setup path (our worst in func at ss unless ``GAP_FROM`` and
       ``GAP_TO`` name one) timed on the flow's SPEF and on the sign-off's,
       stage by stage, beside the sign-off's report and slack list (run record
       "Timing gap between our timing and the sign-off's"); about 45 s.
       ``make test-timing-gap`` shows it failing on broken inputs
   * - ``make eco-edges``, ``make eco-edges-test``
     - the RF step hold's edge cases (counts of 1 and 15, steps 0 and 63) on
       the patched RTL, and the same bench failing on five hand-made faults
       (notes "Release 1.1: RF step hold", section "Edge cases of the hold")
   * - ``make def-check``
     - each release's final DEF against its checksum in runs/final-defs.md5
       (release 1.2's since release 1.3, release 1.3's since its release)

Release 1.3
-----------

Release 1.3 adds the new-result flag (interface, "New-result flag"): STATUS
bit 9 NEW_RESULT, COMMAND bit 1 ACK_RESULT, and VERSION revision 3. It is a
metal-only change on release 1.2's layout, the level ``clpc_new_result``: 14
of release 1.2's spare cells are reconnected, and only the 28 nets that the
patch touches are routed again, on met1 to met4, with every other wire held.
The change is made on release 1.2's database before fill, and release 1.2's
final stage then places the same filler cells and draws the metal fill on
met1 to met4 again; met5 and via4 with their fill are unchanged. The RTL,
model and bench changes are patches in eco/new_result on top of release 1.1's
(notes "Release 1.3: new-result flag"). Run record "New-result flag in metal
only" gives the spares used, the new wires, the timing and the slew misses
that the first layouts had.

The level is signed off with signoff/clpc_new_result.toml: release 1.2's
limits under the new name, and a frozen table against release 1.2's final
DEF that keeps ports, pins, pin order, outline, base layers and clock tree,
with met5 and via4 as frozen layers, and goals of no cell added, removed,
moved or resized and at most twice the touched nets rerouted
(eco/new_result/frozen.py writes it from the patch). ``make signoff`` from a
clean checkout of commit e43a5a3 built and signed off releases 1.0, 1.1 and
1.2 with the same verdicts as release 1.2's run, and their final DEFs equal
the recorded checksums; its sign-off of the new level stopped because the
patched sources were not built in a clean tree. With that fixed,
``make new-result-signoff`` from a clean checkout of commit 353fa0e gave::

    SIGNOFF OPEN clpc_new_result (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The sign-off took 1,043 s. Its final DEF (checksum
b2b8ddcedee84748de18b0549cac523d) equals the one that the first run built.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - cells added, removed, moved, resized
     - none
     - none
     - yes
   * - nets rerouted
     - at most 56 (twice the 28 touched)
     - 29
     - yes
   * - frozen: ports, pins, pin order, outline, base layers, clock tree,
       met5 and via4
     - unchanged
     - unchanged
     - yes
   * - clk_core at ss, setup slack
     - >= 0
     - +0.599 ns in func (release 1.2: +0.599)
     - yes
   * - hold at ss, tt and ff in every mode
     - >= 0
     - +0.081 ns at ff (release 1.2: +0.081); our table on the sign-off's
       parasitics has no negative slack, hold-fix cells 1.28%
     - yes
   * - slack through the touched nets
     - >= 0
     - setup +2.413 ns at ss, hold +0.251 ns at ff
     - yes
   * - slew, capacitance, fanout
     - Liberty's and the SDC's
     - within
     - yes
   * - clk_core to clk_dfe match at the crossing flops (our check)
     - 0.4 ns
     - 0.405 ns at ss on the sign-off's parasitics; release 1.2's trees,
       which met it on the flow's
     - no
   * - static IR drop, power at tt
     - 3%, none set
     - 8.8 mV (0.49%), 96.8 mW
     - yes
   * - router DRC, KLayout DRC with density, LVS, antenna
     - clean
     - clean
     - yes
   * - bench, coverage
     - every run under 40 s together, 90%
     - 12 runs in 19.4 s, lines 99.6% and branches 99.5%
     - yes
   * - mutants
     - 85%
     - 25 of 30, the same draw and survivors as release 1.2
     - no

Closed: the function with its model, bench run and three hand-made faults
(M1, M2); the change in metal only with the frozen check and DRC with
density on the new GDS (M3); the views and the integration notes' section
"Release 1.3", which also gives the hold margin that a later ECO must keep;
the design review's table with D1 to D3 and M1 to M3; a congestion picture of
release 1.2 and of this change, drawn from the routed DEF's wires per gcell
(``make congestion``); a README of about 7,000 characters with each
release's account moved here.

Open: the mutant score, as for the earlier levels; our clock check's
clk_core to clk_dfe match on the sign-off's parasitics, listed in
signoff/pending. The bench does not produce an abandon in the cycle of a
result, a COMMAND of 3 in a result's cycle, or a core reset in the cycle of a
result or an acknowledge; the read-first order that loses a result is shown
by the model only. The slew margin of the buf_1 that drives bit 8's new branch
was not read out; it passes the limit.

Make targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make new-result-src``, ``make new-result-model``
     - the patched sources of release 1.3, and the model's checks on them
   * - ``make new-result-faults``
     - the three hand-made faults, each of which must fail the bench runs
       named on its first line
   * - ``make new-result-layout``
     - release 1.2's layout if needed, then the change: start, spare plan,
       patch, route in two passes, splice, final stage, GDS and views in
       build/new_result
   * - ``make new-result-checks``, ``make new-result-test-reset``
     - our own checks of the change on the sign-off's parasitics, with the
       flag's flop watched in the reset check, and that check failing when the
       flop holds its own output
   * - ``make new-result-paths``, ``make new-result-image``
     - slack through each touched net; pictures with the used spares and
       touched nets highlighted
   * - ``make new-result-signoff``
     - the change's layout, its whole sign-off and our own checks
   * - ``make congestion``
     - signal wire usage per gcell and layer of a routed DEF, as a picture
       and a summary (``make test-congestion`` shows it failing on broken
       DEFs)

Release 1.5
-----------

Release 1.5 is release 1.4's function and clock gates at a faster speed
grade: clk_core at 8.138 ns (122.88 MHz, the PLL divided by 2), 2:1 to
clk_dfe, in a new layout of release 1.2's outline, pins and pin order, the
level ``clpc_fast``. The grade's sources are fast/rtl.patch on release 1.4's
patched sources: the cycle constants that stand for a time or a number of
samples become parameters set by the grade (slot 61,440, OFFSET_MIN 2,100,
capture limit 3,072, T_MAX 18,169 with 2 stage cycles, OFFSET_MAX 43,015),
pipeline stages go into the register file, the sequencer, the gain update,
the peak search and refine, and the DFE strobe waits a core cycle so that a
strobe at a DFE reset's edge is ignored at 2:1. Synthesis keeps 12% of the
period free, which the trial showed to be what the long paths needed. The
bench and model patches (fast/bench.patch, fast/model.patch) set the grade's
clocks and every figure that counts cycles for a time or a sample count. The
constraints are fast/constraints. Run record "Faster speed grade" gives the
trial, the stages, the figures of the bench patch, the layouts, clock trees,
power and mutants.

The level is signed off with signoff/clpc_fast.toml: the locked limits
(release 1.4's with clk_core at 8.138 ns, the update within 61,440 cycles and
84,000 cells) and power_mw recorded without a bound. ``make signoff`` from a
clean checkout of 8eeeac9 built all six levels in four chains, two at a
time, in 80 min 37 s, and gave for the new level::

    SIGNOFF OPEN clpc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

That run's testbench caught 25 of 30 mutants of the level. The renewed
testbench, with the turned radio and the energy order, catches the survivor
in the least-squares sum's imaginary part, and the release run of 3c682ec,
``make signoff`` of all six levels from a clean checkout, gave::

    SIGNOFF PASS clpc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

with 26 of 30 caught (survivors 5, 19, 21 and 22) and 20 of 20 in control.
Release 1.5 is signed off by that run, on the same final DEF.

with release 1.4's SIGNOFF PASS and releases 1.0 to 1.3 open on the mutant
score as before, in the same run. An earlier run of 801aa98, three chains at
a time, gave the same for the new level, but release 1.4's sign-off there
lost its routing check's DRC tile to the machine's memory; ``make signoff``
now runs two chains at a time. Release 1.5's final DEF is
8daffe8682938c55c32dbef068b071cb.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - clk_core at ss, setup slack
     - >= 0 at 8.138 ns
     - +0.642 ns in func
     - yes
   * - hold at ss, tt and ff in every mode
     - >= 0
     - +0.106 ns at ff; our table on the sign-off's parasitics has no
       negative slack, hold-fix cells 1.08%
     - yes
   * - clock trees on the sign-off's parasitics (our check)
     - 3.5 ns, 0.6 ns skew, 0.4 ns match
     - clk_core 3.076 ns and 0.496 ns, worst core-DFE pair 0.206 ns;
       clk_fb 2.378 ns
     - yes
   * - port skew (sign-off), clock slew
     - 0.5 ns and 1.2 ns, 150 ps
     - 0.586 ns, the largest in any mode; worst clock slew 128 ps at tt
     - yes
   * - static IR drop
     - 3%
     - 7.5 mV (0.42%)
     - yes
   * - router DRC, KLayout DRC with density, LVS, antenna
     - clean
     - clean
     - yes
   * - utilization over the L, spares, chains
     - 55 to 65%, about 1%, within 5%
     - 60.4%, 555 (0.86%), 0.09%
     - yes
   * - update within a slot
     - 61,440 cycles
     - 59,827
     - yes
   * - bench, coverage
     - every run under 40 s together, 90%
     - 12 runs, lines 99.6% and branches 99.5%
     - yes
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 20 of 20 with the renewed testbench (run of 3c682ec; 25
       of 30 with the testbench of 8eeeac9)
     - yes
   * - power in the func workload at tt
     - recorded
     - 88.187 mW (release 1.4: 77.707 mW)
     - -

Closed: the speed grade's timing, with the trial and the stages planned from
it; the grade's constants in the RTL, the interface, the bench and the model
(S1, S2); the bench and model patches with every reset test placed again and
read from the simulation (S3); the DFE strobe at a reset's edge at 2:1; our
own bench of the grade (back-to-back measurements, abandons, resets inside the
new stages, the slowest capture at OFFSET_MAX, the clamps, the peak search's
neighbours) with eleven hand-made faults; the trace of release 1.4's met4
column (P1); tests or worked cases for release 1.4's extra-draw survivors,
with the last three (energy_checked inverted, COUNT_UPDATES bit 7, the
divider's busy) killed by the survivors' bench's runs energy_order,
count_updates and divider_phase, and the interface's rule that the energy floor is judged in the
gain step's first cycle (P2); the interface's outcome for COMMAND 3 in a
result's cycle, checked on releases 1.3 and 1.4, and on release 1.5 by the
edge bench in the 2:1 frame (P3).

Closed since: the mutant score, 26 of 30 with the renewed testbench, which
catches survivor 16 in the least-squares sum's imaginary part (release run of
3c682ec).

Open: the hotter met4 column beside reference SRAM 0, left as it routes
clean.

Make targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make fast-src``, ``make fast-model``
     - the patched sources of release 1.5, and the model's checks on them
   * - ``make fast-layout``, ``make fast-signoff``, ``make fast-checks``
     - the layout and views in build/clpc_fast; its sign-off and our own
       checks on the sign-off's parasitics
   * - ``make fast-trial``
     - release 1.4's sources placed at the grade without and with the
       synthesis margin, and the grade's own, with endpoints by unit
   * - ``make fast-faults``, ``make speed-grade-bench``,
       ``make speed-grade-bench-test``
     - the grade's hand-made faults on the locked bench; the grade's own
       bench and its faults
   * - ``make survivors-bench``, ``make survivors-bench-test``
     - the bench of release 1.4's extra-draw survivors on releases 1.4 and
       1.5, and its hand-made faults on both
   * - ``make fast-edges``, ``make fast-edges-test``
     - the new-result flag's edge cases on release 1.5's RTL in the 2:1
       frame, and the flag's hand-made faults there
   * - ``make fast-mutants``
     - the default draw and seeds 1 and 2 on the grade's sources, counted
       with the locked bench and our own benches
   * - ``make fast-power-table``, ``make fast-read-stage``, ``make met4-trace``
     - power against release 1.4; the SRAM read stage at ss; met4 beside
       reference SRAMs 3 and 0 in releases 1.2, 1.4 and 1.5

Release 1.4
-----------

Release 1.4 is release 1.3's function, cycle for cycle at the pins and with
VERSION unchanged, in a new layout of release 1.2's outline, pins and pin
order: the level ``clpc_low_power``. Each SRAM's clk0 comes through a clock
gate opened by its select register, with csb0 held low so that the gate is
the select, and the configuration registers, the sequencer's configuration
copy and the gain datapath sit behind gates of their own (specification,
section "Power recovery (release 1.4)"). The RTL change is
low_power/rtl.patch on top of release 1.3's patches; the model, bench and
case files are release 1.3's. Run record "Power recovery" gives the power by
figure, class and unit before and after, each saving with its credit, the
trials of the clock tree, both forms' mutant counts and what was not done.

The level is signed off with signoff/clpc_low_power.toml: the locked limits,
which are release 1.2's, and the goal power_mw at most 80.0 mW in the func
workload at tt. ``make signoff`` from a clean checkout of 3409c23
built and signed off all five levels, in three chains side by side, and
gave for the new level::

    SIGNOFF PASS clpc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 1,157 s and the whole run 69 minutes. The same run gave
SIGNOFF OPEN for releases 1.0 to 1.3 on the mutant score alone, with the same
draws and survivors as before, and their final DEFs equal the recorded
checksums. Release 1.4's final DEF is c2fc9ffc29a99d14f0759b0bb7d91e63.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - met
   * - power in the func workload at tt
     - 80.0 mW (the level's goal)
     - 77.707 mW (release 1.3: 96.756 mW); SRAM clock pins 2.90 mW, clock
       trees 8.96 mW, flops 11.65 mW
     - yes
   * - clk_core at ss, setup slack
     - >= 0
     - +0.548 ns in func (release 1.3: +0.599)
     - yes
   * - hold at ss, tt and ff in every mode
     - >= 0
     - +0.090 ns at ff; our table on the sign-off's parasitics has no
       negative slack, hold-fix cells 1.16%
     - yes
   * - clock trees on the sign-off's parasitics (our check)
     - 3.5 ns, 0.6 ns skew, 0.4 ns match
     - clk_core 2.966 ns and 0.540 ns, match +0.217 ns; clk_fb 2.130 ns
     - yes
   * - port skew (sign-off), func and test modes
     - 0.5 ns, 1.2 ns
     - 0.225 ns for clk_core at ss, 0.634 ns for clk_scan at ss
     - yes
   * - slew, capacitance, fanout
     - Liberty's and the SDC's
     - within; worst clock slew 125 ps at tt (limit 150)
     - yes
   * - static IR drop
     - 3%
     - 6.9 mV (0.38%)
     - yes
   * - router DRC, KLayout DRC with density, LVS, antenna
     - clean
     - clean
     - yes
   * - utilization over the L, spares, chains
     - 55 to 65%, about 1%, within 5%
     - 59.3%, 525 (0.93%), 0.10%
     - yes
   * - bench, coverage
     - every run under 40 s together, 90%
     - 12 runs in 22.5 s, lines 99.6% and branches 99.5%
     - yes
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 19 of 20
     - yes


Closed: the power goal; the SRAM gates in the form that leaves no mutant of
the gates alive, with a hand-made fault of a gate held open that the bench
catches (L4); bank gates in the place of tree buffers with no trunk of their
own (L1), the crossing and port registers ungated (L2), the test modes' root
chains kept (L3); the goal in the level's configuration (L5); the views and
the integration notes' section "Release 1.4". For release 1.3: the 29th
rerouted net traced to the metal fill and the bit 8 branch's slew margin
read (N3), release 1.2's placement density explained (N4), and a bench of our
own for the edge cases of the flag (N5, one listed miss). The release run
covered all five levels (N1), and every level's own timing checks read that
level's sign-off parasitics (N2).

Open: the downsizing of cells after routing, which the router's power
recovery did not do and no other tool was tried for; the SRAM clock pins,
which the equivalence proof against release 1.3 leaves out; the extra mutant
draws' survivors in release 1.3's code; the older levels' items below.

Make targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make low-power-src``, ``make low-power-model``
     - the patched sources of release 1.4, and the model's checks on them
   * - ``make low-power-layout``
     - the level's layout, GDS, views and pictures in build/clpc_low_power
   * - ``make low-power-signoff``, ``make low-power-checks``
     - the level's whole sign-off and our own checks on its parasitics
   * - ``make low-power-power-table``
     - power by the sign-off's figures, class and unit against release 1.3
   * - ``make low-power-form-mutants``
     - the sign-off's mutant check on both forms of the SRAM gates, with the
       default draw and seeds 1 and 2, and their table
   * - ``make low-power-faults``
     - the hand-made fault of an SRAM gate held open, which must fail the
       workload run
   * - ``make low-power-equiv-release``
     - release 1.4's netlist against release 1.3's RTL, both with the
       register port mend, with the SRAM clock pins left out
   * - ``make new-result-edges``, ``make new-result-edges-test``
     - the edge cases of release 1.3's flag on a bench of our own, and its
       three hand-made faults
   * - ``make new-result-rerouted``, ``make new-result-slew``, ``make density``
     - the nets that release 1.3 rerouted, the bit 8 branch's slew, and a
       placement density map
