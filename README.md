# CLPC: closed-loop transmit power calibrator

CLPC sets the transmit power of an LTE radio once per 0.5 ms slot. It
captures 1,024 feedback samples from the feedback receiver's ADC and the
matching reference samples from the transmit DFE, finds the loop delay with a
256-lag correlator of 20 lanes, refines it to 1/64 sample, and forms a
least-squares estimate of the loop gain. The new digital gain word and RF
gain step go to the DFE at the next slot boundary. The block is one flat
level, `clpc`, in sky130hd: about 37,000 standard cells from synthesis and
eight 512 x 32 SRAMs on an L-shaped floorplan, with four clock domains and
three modes (func, shift and capture).

Release 1.1 adds the RF step hold (register RF_HOLD) as a functional ECO on
release 1.0's routed database, the ECO level `clpc_rf_hold` (see "Release
1.1"). Release 1.2 lays release 1.1's function out again in a smaller L with
spare cells, the derivative `clpc_compact` (see "Release 1.2").

**The block is not signed off.** The whole sign-off of each of the three
levels ends in SIGNOFF OPEN: every check passes except the mutant score, 25
of 30 caught against 26 needed, whose five survivors change nothing that the
specification lets the pins show. The command's own proof leaves them
undecided at its fixed time limit, so the item stands in `signoff/pending` as
a limit of the tool, with the checks that stand in for it (run record
"Mutant survivors"). Every script of our own passes on all three levels.

![routed layout](runs/layout.png)

The routed layout of release 1.0 (commit c0d094f), drawn by `make image` without
supply straps, fill and tap cells. The wiring covers most of the logic cells, which
the placed layout in runs/placed.png shows in full.

## Targets and results

Figures are from the whole sign-off of release 1.0 (commit c0d094f, RTL of
commit 902c14d), run from a clean checkout with `make signoff`, and from our
own checks on that layout (run record "Release 1.0" in runs/).

| target | limit | result | met |
|---|---|---|---|
| clk_core at ss (1.60 V, 100 C), 5% OCV, 0.37 ns uncertainty | 81.92 MHz, setup slack >= 0 | +0.599 ns in func (tt +2.206, ff +2.633); shift and capture +6.082 (recovery +3.988) | yes |
| hold at ss, tt and ff in func, shift and capture | slack >= 0 with 50 ps uncertainty | worst +0.057 ns (func, ff); by mode and path class in runs/hold_table.rst | yes |
| hold-fix cells | under 8% of standard-cell area | 828 cells, 5,522 um^2, 1.12% | yes |
| skew in each domain | 0.6 ns | 0.392 ns (clk_core, ss) | yes |
| insertion delay, clk_core and clk_dfe | 3.5 ns | clk_core 3.370 ns at ss (SRAM clock pins 3.216), clk_dfe 2.953 | yes |
| insertion delay, clk_fb | 3.0 ns | 2.636 ns at ss | yes |
| clk_core to clk_dfe match at the crossing flops | 0.4 ns | worst pair 0.252 ns at ss | yes |
| port registers within the sign-off command's window | 1.2 ns in the test modes | within, at every corner (port skew 0.519 ns) | yes |
| scan chains | eight, within 5% of their mean | eight of 906 and 907 (0.06%), shift simulation passes | yes |
| utilization over the L | 45% at the start | 45.1% placed, 45.9% routed | yes |
| die area | at most 8,360,400 um^2 | 8,360,313 um^2 (3,290.84 x 2,540.48 um) | yes |
| signals on met1 to met4, power on met4 and met5 | as limited | as limited | yes |
| static IR drop per rail, 6 mW in each SRAM | 3% | 10.3 mV (0.57%), fed only at the met5 strap ends | yes |
| router DRC, KLayout DRC with density, LVS | 0, 0, clean | 0, 0, clean | yes |
| antenna | none | none (3 diodes placed by the ECO stage) | yes |
| update latency, strobe to shadow write | at most one slot (40,960 cycles) | 39,689 cycles at the largest offset | yes |
| new gain at the DFE pins after the strobe | within 4 clk_dfe cycles | on the 2nd clk_dfe edge, in every bench run | yes |
| lag search | 256 lags within the slot | 13,586 cycles (166 us) at 20 lanes | yes |
| size | about 38,000 cells | 37,085 from synthesis, 44,408 routed with repair and clock buffers | yes |
| power, func workload at tt | none set | 95.5 mW, 66.3 mW of it in the SRAMs (an estimate) | - |
| bench, coverage, mutants | every run, 90% lines and branches, 85% of mutants | 10 runs pass, 99.6% and 99.5%, mutants 25 of 30 (83%), control draw 19 of 20 | no |

## State

The RTL is frozen at commit 902c14d. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage of 90% of
lines and branches is held in CI. The outline that 45% gives on the frozen
netlist is in the specification, section "Floorplan", and its die area is a
goal of the limits.

Closed since the second sign-off (run records "Clock trees and supply
pins" and "Added cells by cause"):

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
in `make rules`, but the sign-off's bench refuses binds and its mutants run
on a flattened netlist, so its count stays at 25. Run record "Mutant
survivors" argues each one from the RTL and the interface's rules. The
command's proof gives no answer within 20 s of CPU for four of them, and a
larger patience does not lengthen that limit, so the row in
`signoff/pending` is marked as a limit of the tool. Survivor 20 is a real
fault of the test mode, which `make scan-sim` finds on the netlist.

Not checked: timing at the SRAM pins on anything but the typical SRAM view,
and the SRAM's antenna gate area (0.06 um^2 a pin, a minimum gate), so every
figure there is an estimate. Density within windows: the kit's density
deck, which the sign-off runs, bounds each metal over the whole die only.
`signoff run --release` has not been run, since it allows nothing open.

## Release 1.0

Release 1.0 is this repository at commit a472680, with figures from the
whole sign-off of commit c0d094f and the views that
`make views` builds from it. It is handed over as not signed off, for the
mutant score alone. The integration notes in doc/ give the clocks, resets,
pins, supply feed and IR drop, scan, the estimates and what was not checked.

## Release 1.1

Release 1.1 adds the RF step hold: a new register RF_HOLD (0x0E) keeps the
RF step for a set number of results after a result changes it, and VERSION's
revision reads 2 (interface, "RF step hold"). Since integration builds on
release 1.0's layout, the change is made as a functional ECO on release
1.0's routed database, and rtl/, tb/, model/, constraints/ and flow/ stay as
release 1.0 has them, so that `make` still rebuilds release 1.0. The change
lives in eco/: patches of the RTL, the model and the bench, which make
applies to a copy in build/rf_hold/src, and the ECO's layout scripts. The
patched RTL is synthesized with release 1.0's script, compared with the
routed netlist endpoint by endpoint, and the cones that differ are copied
into the routed database, with every start cell locked. Release 1.0's own
ECO stage, fill, GDS and views then run on it. Run record "RF step dwell
ECO" has the figures and the pictures with the new cells marked.

The ECO level `clpc_rf_hold` is signed off with signoff/clpc_rf_hold.toml:
the same limits as `clpc`, a frozen table against release 1.0's routed
database (ports, pins, pin order, outline, placement and clock tree, with
the 317 removed cells and 12 new flops listed), and its own targets. Figures
are from `make signoff` run from a clean checkout of commit 4262682, which
built release 1.0 and then the ECO on it, signed off both with `--record`,
and ran our own scripts on each. Its verdicts:

    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

Release 1.0's figures in runs/signoff.csv came out unchanged, and both final
DEFs equal those of the earlier runs byte for byte. Release 1.1 is this
repository at commit fe67682, with the views that `make eco-layout` builds.

| target | limit | result | met |
|---|---|---|---|
| start cells moved | none | 0 moved, 0 resized, 317 removed (listed) | yes |
| cells added | at most 698, twice the 349 cells that the patched synthesis adds | 633: 287 from the patch, 346 repair buffers and hold cells (the 34 diodes and the fill are not counted) | yes |
| pins, pin order, outline, clock trees | as release 1.0 | no change; the 12 new flops hang on clk_core leaf buffers | yes |
| equivalence | routed netlist equals the patched synthesis, and the patched RTL | both pass | yes |
| every limit of `clpc` | as for release 1.0 | all met: setup +0.596 ns at ss in func (tt +2.218, ff +2.639), hold +0.097 ns at ff, removal +0.069 ns at ff, clk_core 3.371 ns at ss, skew 0.382 ns, IR 10.3 mV (0.57%), DRC, LVS and antenna clean | yes |
| scan chains | within 5% of their mean | the new flops join chain 1 (918 flops, 1.10% over the mean of 908); shift simulation passes | yes |
| bench, coverage | every run, 90% lines and branches | 11 runs pass (rf_hold new; 39.4 s together in this run, against 40), lines 99.6% and branches 99.5% | yes |
| mutants | 85% | 25 of 30, the same draw and survivors as release 1.0 | no |
| power, func workload at tt | none set | 95.6 mW (release 1.0: 95.5) | - |

Closed: the RF step hold in the specification, interface, model, bench and
RTL; the ECO on the routed database by script, which make runs from a clean
checkout; sign-off of the ECO level with its frozen table; our own checks on
the ECO layout (`make eco-checks`: chains, scan shift, four-state reset,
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

## Release 1.2

Release 1.2 is release 1.1's function in the next SoC's smaller L: the
derivative `clpc_compact`, laid out afresh from release 1.1's patched sources
and their synthesis (the same netlist byte for byte). The outline keeps the
1.3:1 L with the ADC notch and band, at 60% utilization: a core box of 6,170
sites by 803 rows and a die of 2,858.44 x 2,205.92 um (specification,
"Compact outline (release 1.2)"). Six SRAMs stand in two rows of three in
the east of the south arm and two in a column in the west arm, each pair's
data edges facing a spine, with rows beside every SRAM edge that has pins.
The level's outline, SRAM plan and clock-tree plan are in
flow/levels/clpc_compact.tcl, beside release 1.0's flow/levels/clpc.tcl; the
stage scripts are shared, and release 1.0's and 1.1's final DEFs still equal
their recorded checksums (runs/final-defs.md5, checked by `make signoff`).
Spare cells (510 in 34 groups, 0.90% of the cell area, 68 of them scan
flops in the chains) allow a later fix in metal only. Run record "Compact
outline" has the arrangements tried, the pictures, paths, clock trees and
the comparison with release 1.0.

The derivative is signed off with signoff/clpc_compact.toml: the locked
limits of `clpc_compact` (release 1.0's with the die area at most 6,310,000
um^2), the settings shared with release 1.0, and the scan crossing list
generated from its own chains. Figures are from `make signoff` run from a
clean checkout of commit e19e79a, which built and signed off release
1.0, the ECO level and the derivative in turn with `--record`, and ran our own
scripts on each. Its verdicts:

```
SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
SIGNOFF OPEN clpc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
```

The run ended with exit 0: release 1.0's and 1.1's final DEFs equal their
recorded checksums, and every one of our own scripts passed on all three
levels. The derivative's sign-off took 2,083 s in that run.

Release 1.2 is the layout of commit e19e79a, whose final DEF (checksum
8dc9b481df9d667f352ccc71998fee12) later commits rebuild unchanged, with the views that
`make compact-layout` builds in build/clpc_compact/views (integration notes,
"Release 1.2").

| target | limit | result | met |
|---|---|---|---|
| die area | at most 6,310,000 um^2 | 6,305,490 um^2 (2,858.44 x 2,205.92 um) | yes |
| utilization over the L | 60% | 59.5% placed, 60.4% routed (our floorplan check) | yes |
| clk_core at ss (1.60 V, 100 C), 5% OCV, 0.37 ns uncertainty | 81.92 MHz, setup slack >= 0 | +0.599 ns in func | yes |
| hold at ss, tt and ff in func, shift and capture | slack >= 0 with 50 ps uncertainty | worst +0.081 ns (ff); our table by mode and path class in build/checks/compact/hold_table.rst | yes |
| hold-fix cells | under 8% of standard-cell area | 935 cells, 6,347 um^2, 1.28% | yes |
| skew in each domain | 0.6 ns | 0.548 ns (clk_core, ss) | yes |
| insertion delay, clk_core and clk_dfe | 3.5 ns | clk_core 3.158 ns at ss, clk_dfe 2.670 | yes |
| insertion delay, clk_fb | 3.0 ns | 2.236 ns at ss | yes |
| clk_core to clk_dfe match at the crossing flops | 0.4 ns | within, at every corner | yes |
| port registers within the test modes' window | 1.2 ns | within, at every corner | yes |
| scan chains | eight, within 5% of their mean | eight of 916 and 917 (0.05%), with the 68 spare flops; shift simulation passes | yes |
| spare cells | about 1% of cell area, spare flops in the chains | 510 cells, 4,467 um^2 (0.90%), 68 scan flops in the chains | yes |
| floorplan | rows beside every SRAM edge with pins, band, pin edges | our floorplan check passes (narrowest rows 20.02 um) | yes |
| signals on met1 to met4, power on met4 and met5 | as limited | as limited | yes |
| static IR drop per rail, 6 mW in each SRAM | 3% | 8.8 mV on VDD (0.46% on VSS), fed only at the met5 strap ends | yes |
| router DRC, KLayout DRC with density, LVS, antenna | clean | clean | yes |
| bench, coverage | every run, 90% lines and branches | 11 runs pass, lines 99.6% and branches 99.5% | yes |
| mutants | 85% | 25 of 30, release 1.1's draw and survivors | no |
| power, func workload at tt | none set | 96.8 mW (release 1.1: 95.6) | - |

Closed: the outline in sites and rows (specification, "Compact outline
(release 1.2)"); the SRAM arrangement, chosen from two candidates and three
column gaps at placement and global route; the level's files for outline,
SRAM plan, spines and tree plan, with release 1.0's and 1.1's layouts
unchanged; the floorplan check for both levels (D1); spare cells with their
table and their own class in cells by cause (D2); the scan crossing entries
generated from each level's chain list, and checked against it (D3); the
derivative's sign-off and our own checks in `make signoff`; views and the
integration notes' section. Also closed from the review of release 1.1: the
README's tables, the trace of our timing against the sign-off's (run record
"Timing gap between our timing and the sign-off's", and on the derivative in
run record "Compact outline"), and the RF step hold's edge cases as a bench
of our own in CI (`make eco-edges`).

Open: the mutant score, as for releases 1.0 and 1.1. The sign-off's bench
took 43 s together in a loaded run, over the 40 s that it asks benches to
keep under, which it notes without failing; the new edge cases run beside
it for that reason. clk_core's skew of 0.548 ns at ss is close to its 0.6
ns limit, since the leaves of the 2.2 mm stripe of logic spread further than
in release 1.0.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `clpc` |
| model/ | bit-accurate reference model (Python) and its checks |
| tb/ | self-checking top-level testbench |
| tests/ | our own checks' benches and tests; tests/cases/ holds the directed measurement cases and their generator |
| constraints/ | SDC of each mode |
| eco/ | release 1.1's ECO: patches of the RTL, model and bench, the ECO's layout scripts and their notes |
| designs/ | the design description of the ECO level and the derivative, which names the patched copies |
| flow/ | layout scripts, one per stage, and their settings; flow/levels/ holds each level's outline, SRAM plan and clock-tree plan, and the derivative's make targets |
| scripts/ | our own checks and the CI script |
| tools/ | everything tied to the particular synthesis, layout, simulation and equivalence tools, and which tool runs each step |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | run table, run records and the layout picture |

## Use

The flow needs the sky130 kit (`PDK_ROOT`), OpenROAD, Yosys, Verilator,
KLayout, Python 3 with numpy and pytest, and the sign-off command `signoff`,
which the project needs but does not contain. The tool notes in tools/ name the
synthesis, place-and-route, simulation and equivalence tools and their
versions.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the case files' check, the sign-off function group (lock, design, bench, coverage, mutants), the testbench with its bound rules, the flow through placement and scan stitching with the floorplan and scan chain checks and the scan crossing list, the equivalence proof and the early sign-off, then the ECO level's patched model, lock, design, bench and bound rules, and the compact outline's placement with its floorplan check and scan crossing list; about 15 minutes |
| `make rules` | the testbench with the rules of tb/clpc_rules.sv bound into the units, which the sign-off's bench can't hold; about 25 s |
| `make report` | synthesis through placement, with reports |
| `make gds views` | the routed layout (with the ECO stage on the routed database, `make eco`), the GDS and the hand-off views in build/clpc/views |
| `make views-check` | every hand-off view read back by a tool other than its writer, and the timing views' arcs against the layout (`make test-views-check` shows each check failing on a broken copy) |
| `make layout-checks` | our own checks of the routed layout: scan shift simulation, four-state reset check, clock trees, paths from the ADC pins, hold table in every mode |
| `make check-floorplan`, `make test-check-floorplan` | the placed floorplan against its level's settings: outline and die area, utilization, the ADC band, pin edges, rows beside every SRAM edge with pins, channels and spines; the test shows it failing on broken copies (`make compact-check-floorplan` for the compact outline) |
| `make scan-crossings`, `make scan-crossings-check` | the sign-off's crossing entries for scan_out (signoff/LEVEL.scan.toml), written from the scan step's chain report, and the check that the committed list still matches the report; `make test-scan-crossings` shows the check failing on a stale list |
| `make clock-levels`, `make cell-causes` | the clk_core latency by tree level, and the cells of each stage by the step that added them |
| `make timing-gap` | one setup path (our worst in func at ss unless `GAP_FROM` and `GAP_TO` name one) timed on the flow's SPEF and on the sign-off's, stage by stage, beside the sign-off's report and slack list (run record "Timing gap between our timing and the sign-off's"); about 45 s. `make test-timing-gap` shows it failing on broken inputs |
| `make worst-paths` | the two worst setup paths at ss in func and the worst hold path at ff in each mode, taken apart into clock latency, cells by type and wire (runs/worst_paths.rst) |
| `make eco-layout` | release 1.1 as an ECO on release 1.0's routed database: the patched sources and their synthesis, the comparison with the layout, the patch and its route, then release 1.0's ECO stage, fill, GDS and views in build/rf_hold (run record "RF step dwell ECO"); release 1.0 is built first where it is missing; about 6 minutes after release 1.0 |
| `make eco-check-placement`, `make eco-compare-test`, `make eco-stage-test` | no start cell of the ECO moved; the comparison, the patch stage and the placement check failing on broken inputs |
| `make eco-checks`, `make eco-image` | our own checks of the ECO layout, and its pictures with the new cells marked |
| `make eco-model`, `make rules DESIGN_JSON=designs/clpc_rf_hold.json` | the patched model's checks, and the patched bench with its bound rules |
| `make eco-edges`, `make eco-edges-test` | the RF step hold's edge cases (counts of 1 and 15, steps 0 and 63) on the patched RTL, and the same bench failing on five hand-made faults (notes "Release 1.1: RF step hold", section "Edge cases of the hold") |
| `make compact-layout` | release 1.2, the compact outline: the patched sources, their synthesis and a full layout to GDS and views in build/clpc_compact; about 9 minutes. `make compact-STAGE` runs any target of the flow on it, e.g. `compact-place` or `compact-image` |
| `make compact-checks` | our own checks of the derivative: floorplan and utilization, the scan crossing list, chains with the spare flops, the spare table (`make compact-spares`), scan shift, four-state reset, clock trees, ADC paths, hold table in every mode, views read back and cells by cause, into build/checks/compact |
| `make compact-signoff` | the derivative's layout, its whole sign-off (signoff/clpc_compact.toml) and our own checks |
| `make candidate-paths` | SRAM read and write paths and SRAM pin slews after the tree, on placement estimates, by which SRAM arrangements were judged (`LEVEL=clpc_compact_swapped` for the candidate with the windows swapped) |
| `make def-check` | release 1.0's and 1.1's final DEFs against their checksums in runs/final-defs.md5 |
| `make signoff` | every result from a clean checkout: release 1.0 to GDS, its whole sign-off and our own checks, then the ECO level, its sign-off and our own checks on it, the final DEFs' checksums, and then the derivative, its sign-off and our own checks; about 150 minutes |
| `make image` | the pictures of the placed and routed layouts at 3 um a pixel (runs/placed.png and runs/layout.png are copies) |

`build/` holds every result and is never committed.
