# CLPC: closed-loop transmit power calibrator

CLPC sets the transmit power of an LTE radio once per 0.5 ms slot. It
captures 1,024 feedback samples from the feedback receiver's ADC and the
matching reference samples from the transmit DFE, finds the loop delay with a
256-lag correlator of 20 lanes, refines it to 1/64 sample, and forms a
least-squares estimate of the loop gain. The new digital gain word and RF
gain step go to the DFE at the next slot boundary. The block is one flat
level in sky130hd, about 37,000 standard cells and eight 512 x 32 SRAMs on an
L-shaped floorplan, with four clock domains and three modes (func, shift and
capture).

Release 1.0 is the level `clpc`. Release 1.1 adds the RF step hold (register
RF_HOLD) as a functional ECO on its routed database (`clpc_rf_hold`), and
release 1.2 lays that function out again in a smaller L with spare cells
(`clpc_compact`). Release 1.3 (`clpc_new_result`) adds the new-result flag to release 1.2 in metal only, with its spare cells.
Release 1.4 (`clpc_low_power`) lays release 1.3's function out again in
release 1.2's outline with clock gates on the SRAM clocks and three register
banks, and draws 77.7 mW against 96.8 mW. Release 1.5 (`clpc_fast`) is a
faster speed grade of release 1.4: clk_core at 122.88 MHz (the PLL divided by
2, 2:1 to clk_dfe) in release 1.2's outline, with pipeline stages in six units
and the cycle constants that stand for a time set by the grade. Release 1.6
(`clpc_sram1k`) builds release 1.4's function with sixteen
256 x 32 macros (sky130_sram_1kbyte_1rw1r_32x256_8), two behind each memory,
in a new L at 45% (specification, "1 KB SRAM (release 1.6)"; run record
"Derivative with other memories").

Releases 1.4 and 1.5 are laid out again with the register port mend: the
word of a register request is loaded only on the clk_host edge that
registers the request, so a host reset in the request's first cycle can no
longer make the core perform another access (release notes, erratum E2; run
record "Register port: a host reset in a request's first cycle"). Release 1.6
takes the mend with release 1.4's sources. Releases 1.0 to 1.3 are frozen and
keep the fault. The first layouts of releases 1.4 and 1.5, without the mend,
are rebuilt by `make signoff` at e174108.

**Releases 1.4, 1.5 and 1.6 are signed off** with the mend: the whole
sign-off of each gives SIGNOFF PASS, and every script of our own passes on
all three. Releases 1.0 to 1.3
are not signed off: each level's whole sign-off ends in SIGNOFF OPEN for the
mutant score alone, and our clock check misses on 1.2 and 1.3 by 0.005 ns.

The verdicts and columns of releases 1.4 and 1.5 come from the release run of
e26cb1c (`make signoff` of their two chains from a clean checkout, 71
minutes; both final DEFs equal their record), and release 1.6's verdict from
the release run of its chain at 2e5a6e9 (37 minutes, its final DEF equal to
its record). `make signoff-delivered` from a clean checkout of a2d5c32 (60
minutes) gave SIGNOFF PASS on all three again, with every script of our own
passing and the three final DEFs equal to their record. Those of releases 1.0 to 1.3
come from the release run of 3c682ec, the first with the renewed testbench, which adds a radio turned by a quarter
at a weak loop gain and the energy floor against a DFE reset (run record
"Testbench: the turned radio"). With it release 1.5 catches 26 of 30 mutants
and 20 of 20 in control on its first layout, where the testbench of 8eeeac9
caught 25.

<img src="runs/compact-layout.png" width="360" alt="routed layout of release 1.2">

The routed layout of release 1.2 at 3 um a pixel (`make compact-image`), with
six SRAMs in the south arm, two in the west arm and the logic beside them.

## Targets and results

All at ss (1.60 V, 100 C) unless noted. A dash marks a figure that the
release did not report.

| target | limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 |
|---|---|---|---|---|---|---|---|
| level | | `clpc` | `clpc_rf_hold` | `clpc_compact` | `clpc_new_result` | `clpc_low_power` | `clpc_fast` |
| clk_core | | 81.92 MHz | 81.92 MHz | 81.92 MHz | 81.92 MHz | 81.92 MHz | 122.88 MHz |
| setup slack, func | >= 0 | +0.599 ns | +0.596 ns | +0.599 ns | +0.599 ns | +0.689 ns | +0.653 ns |
| worst hold slack (ff) | >= 0 | +0.057 ns | +0.097 ns (removal +0.069) | +0.081 ns | +0.081 ns | +0.096 ns | +0.067 ns |
| hold-fix cells | under 8% of cell area | 1.12% | 1.15% | 1.28% | 1.28% | 1.51% | 1.17% |
| clk_core insertion, skew (sign-off's parasitics) | 3.5 ns, 0.6 ns | 3.321, 0.396 ns | 3.321, 0.387 ns | 3.164, 0.579 ns | 3.164, 0.579 ns | 2.979, 0.591 ns (mean) | 2.973, 0.355 ns (mean) |
| clk_fb insertion (sign-off's parasitics) | 3.0 ns | 2.625 ns | 2.625 ns | 2.261 ns | 2.261 ns | 2.462 ns (mean) | 2.435 ns (mean) |
| clk_core to clk_dfe match (sign-off's parasitics) | 0.4 ns | 0.240 ns | 0.271 ns | 0.405 ns, missed | 0.405 ns, missed | 0.399 ns | 0.160 ns |
| die area (um^2) | 8,360,400 (1.2: 6,310,000) | 8,360,313 | as 1.0 | 6,305,490 | 6,305,490 | 6,305,490 | 6,305,490 |
| utilization over the L, routed | 45% (1.2: 60%) | 45.9% | - | 60.4% | as 1.2 | 59.3% | 60.4% |
| scan chains from their mean | within 5% | 0.06% | 1.10% | 0.05% | 0.05% | 0.08% | 0.05% |
| static IR drop | 3% | 10.3 mV (0.57%) | 10.3 mV (0.57%) | 8.8 mV | 8.8 mV (0.49%) | 6.8 mV (0.38%) | 7.6 mV (0.42%) |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | clean | clean |
| update latency (cycles) | 40,960 (1.5: 61,440) | 39,689 | 39,689 | 39,689 | 39,689 | 39,689 | 59,827 |
| ECO cells added, start cells moved | 698, none | - | 633, 0 | - | 0, 0 (14 spares used, 29 nets rerouted) | - | - |
| spare cells | about 1% of cell area | - | - | 510 (0.90%) | 510, 14 in use | 480 (0.85%) | 570 (0.87%) |
| bench runs, line and branch coverage | all, 90% | 10, 99.6% / 99.5% | 11, 99.6% / 99.5% | 11, 99.6% / 99.5% | 12, 99.6% / 99.5% | 12, 99.6% / 99.5% | 12, 99.6% / 99.5% |
| mutants caught | 85% | 25 of 30, missed | 25 of 30, missed | 25 of 30, missed | 25 of 30, missed | 27 of 30, met | 27 of 30, met |
| power, func at tt | 1.4: 80.0 mW | 95.5 mW | 95.6 mW | 96.8 mW | 96.8 mW | 78.4 mW, met | 89.3 mW (recorded) |

## Closed and open

Each column comes from `make signoff` run from a clean checkout, which
records its figures in runs/signoff.csv:

| release | sign-off run | release commit | account |
|---|---|---|---|---|---|---|---|
| 1.0 | c0d094f (RTL frozen at 902c14d) | a472680 | run record "Release 1.0" |
| 1.1 | 4262682 | fe67682 | run record "RF step dwell ECO" |
| 1.2 | e19e79a, again at e43a5a3 | e19e79a (final DEF 8dc9b481df9d667f352ccc71998fee12) | run record "Compact outline" |
| 1.3 | 353fa0e (levels 1.0 to 1.2 at e43a5a3) | 353fa0e (final DEF b2b8ddcedee84748de18b0549cac523d) | run record "New-result flag in metal only" |
| 1.4 | 3409c23, all five levels in one run; with the register port mend at e26cb1c | e26cb1c (final DEF cd9c0ac5853c093c4f22dd22ca646f81; before the mend c2fc9ffc29a99d14f0759b0bb7d91e63, at e174108) | run records "Power recovery" and "Register port: a host reset in a request's first cycle" |
| 1.5 | 8eeeac9, all six levels in one run; again at 3c682ec with the renewed testbench; with the register port mend at e26cb1c | e26cb1c (final DEF 9223517757e4edf6cdaf58bcffac9d75; before the mend 8daffe8682938c55c32dbef068b071cb, at e174108) | run records "Faster speed grade", "Testbench: the turned radio" and "Register port: a host reset in a request's first cycle" |
| 1.6 | 2e5a6e9, its chain alone | 2e5a6e9 (final DEF cd4c254daad80afcc8a54b7e783a885b) | run record "Derivative with other memories", section "Release run" |

Closed on every level: timing in all three modes at ss, tt and ff, the clock
trees, DRC, LVS, antenna, the static IR drop, the scan chains, the bench and
coverage, and our own checks but the clock check on 1.2 and 1.3. On 1.4 and
1.5 everything is closed, the mutant score included, and on 1.4 the 80.0 mW
power goal. The ECO of release 1.1 moved no
start cell, and the release runs rebuilt the earlier levels' final DEFs to
their recorded checksums. Release 1.3 added, removed, moved and resized no
cell, and rerouted 29 nets (limit 56).

Release 1.5 closes setup at 8.138 ns with +0.653 ns at ss and every check
of the sign-off, with every script of our own passing. Its synthesis keeps
12% of the period free, which the trial showed to be the cause of its long
paths, and stages in six units carry the rest (run record "Faster speed
grade"). The mend's new draw of mutants scores 27 of 30 on releases 1.4 and
1.5. Open
on 1.5: the hotter met4 column beside reference SRAM 0, traced and left, since
it routes clean and does not carry the SRAM read stage. With our own benches every draw on the grade's sources meets
both bars (seed 1: 26 of 30 and 16 of 20), and the new-result edge bench
passes on 1.5 in the 2:1 frame. Power is 89.3 mW, recorded without a bound.
On release 1.4 the clk_core skew (0.591 ns) and the core-DFE match (0.399 ns)
now lie within 0.01 ns of their limits on our check.

Release 1.6 passes every check of the sign-off and every script of our own
in its release run: setup +0.268 ns at ss, hold +0.082 ns at ff, the worst
slew 0.484 ns against 0.5 ns, 27 of 30 mutants, 129.4 mW. Its ECO stage judges
slew and load beside the metal fill, keeping 8% of each limit in hand, since
sign-off reads the wires beside that fill. Its figures stand in run record
"Derivative with other memories", section "Release run", and not in the table
above.

Open on releases 1.0 to 1.3: erratum E2, which they keep, and the mutant score. The five survivors change nothing
that the specification lets the pins show, and the checkers of `make rules`
catch each one, but the sign-off's bench refuses binds, so the row stands in
`signoff/pending` as a limit of the tool (run record "Mutant survivors").
The sign-off's bench came close to its 40 s in 1.1 (39.4 s) and went over it
in 1.2 (43 s), and clk_core's skew in 1.2 is close to its limit. Our clock
check now reads each level's sign-off parasitics and finds release 1.2's
trees, which 1.3 keeps, 0.005 ns over its 0.4 ns clk_core to clk_dfe match,
a row in `signoff/pending` for each. On 1.4 the router's power recovery
resized nothing, so no cell was made smaller after routing, and the
equivalence proof against release 1.3 leaves the SRAM clock pins out. A bench
of our own for release 1.3's flag checks the outcome that the interface now
gives for COMMAND 3 in a result's cycle, and passes on 1.3 and 1.4. At 4:3
releases 1.0 to 1.4 and 1.6 accept a strobe that arrives on the clk_dfe edge where a
DFE reset takes effect in one of the three phases of the clock frame, and its
measurement goes ahead from 0x1000 unless the reference pauses: release notes
erratum E1, now tested on releases 1.4 and 1.5 by the survivors' bench, and
fixed in release 1.5 (interface, "Speed grades"). Timing at the
SRAM pins on other than the typical SRAM view, the SRAMs' antenna gate area
and density within windows are not checked, and `signoff run --release` has
not been run.

Each release's account, with every figure, caveat and command it added, is
in the CLPC release notes, one section per release.

## Use

The flow needs the sky130 kit (`PDK_ROOT`), OpenROAD, Yosys, Verilator,
KLayout, Python 3 with numpy and pytest, tclsh, and the sign-off command `signoff`,
which the project needs but does not contain. The tool notes in tools/ name the
synthesis, place-and-route, simulation and equivalence tools and their
versions.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the case files' check, the sign-off function group (lock, design, bench, coverage, mutants), the testbench with its bound rules, the flow through placement and scan stitching with the floorplan and scan chain checks and the scan crossing list, the equivalence proof, and the early sign-off on the placed DEF, the ECO stage's margin judgement test; then for releases 1.1 and 1.3 the patched sources and model, design, bench, bound rules and hand-made faults, 1.1's edge cases and mutant survivors, 1.2's placement, chains and spare table, 1.3's metal-only change with the sign-off's frozen check and its edge cases, 1.4's patched sources, model, bench, bound rules, hand-made fault, edge cases and flow through placement with its checks, and 1.5's patched sources, model, bench, bound rules, hand-made faults, its own bench and the survivors' bench with their faults, the testbench's faults on 1.0, 1.4 and 1.5, the table scripts' tests and flow through placement with its checks, and 1.6's patched sources and their diff, model, bench, bound rules, the wrapper's bench and faults, flow through placement with its checks and the early sign-off, and the host reset bench on releases 1.4 to 1.6 and its failure on release 1.0; 21.8 minutes for 0c78a8f from a clean clone on an idle machine of this session, 61 of 61 steps (the longest: the function group 150 s, release 1.3's layout 142 s, release 1.6's early sign-off 101 s), against 49.5 minutes for 2082405 on the machine of an earlier session |
| `make rules` | the testbench with its rules bound into the units; about 25 s |
| `make gds views` | release 1.0 to GDS and views in build/clpc/views |
| `make eco-layout` | release 1.1 in build/rf_hold; about 6 minutes after release 1.0 |
| `make compact-layout` | release 1.2 in build/clpc_compact; about 9 minutes |
| `make layout-checks`, `make eco-checks`, `make compact-checks`, `make new-result-checks` | our own checks of each layout |
| `make compact-signoff` | release 1.2's layout, sign-off and our own checks |
| `make new-result-layout`, `make new-result-signoff` | release 1.3's metal-only change in build/new_result, about 5 minutes after release 1.2; its sign-off and our own checks |
| `make new-result-edges` | the edge cases of release 1.3's flag on a bench of our own |
| `make low-power-layout`, `make low-power-signoff` | release 1.4 in build/clpc_low_power, about 5 minutes; its sign-off and our own checks |
| `make low-power-power-table`, `make low-power-form-mutants` | power by figure, class and unit against release 1.3; the mutant check on both forms of the SRAM gates |
| `make fast-layout`, `make fast-signoff` | release 1.5 in build/clpc_fast, about 4 minutes; its sign-off and our own checks |
| `make fast-trial`, `make fast-power-table`, `make fast-read-stage` | release 1.4's sources at the grade without and with the synthesis margin and the grade's own, endpoints by unit; power against release 1.4; the SRAM read stage at ss |
| `make speed-grade-bench`, `make survivors-bench`, `make fast-mutants` | the grade's own bench; the bench of release 1.4's extra-draw survivors on 1.4 and 1.5; the grade's mutant draws (default, seeds 1 and 2) with both benches |
| `make bench-faults` | the faults that the testbench's turned radio and energy order catch, on releases 1.0, 1.4 and 1.5 |
| `make fast-edges`, `make fast-edges-test` | the new-result flag's edge cases on release 1.5's RTL in the 2:1 frame, and their hand-made faults |
| `make met4-trace` | met4 beside reference SRAMs 3 and 0, by unit and kind, in releases 1.2, 1.4 and 1.5 |
| `make congestion` | signal wire usage per gcell and layer of a routed DEF |
| `make sram1k-layout`, `make sram1k-signoff` | release 1.6 in build/clpc_sram1k, about 6 minutes; its sign-off and our own checks |
| `make sram1k-diff`, `make sram1k-wrapper-bench`, `make sram1k-wrapper-faults` | release 1.6's sources against release 1.4's (only the wrapper may differ); the wrapper's own bench and its hand-made faults |
| `make sram1k-face-gcells`, `make sram1k-test-face-gcells` | met3 and met4 at global route along every SRAM pin face of release 1.6, with a map, and that check failing on crowded routes |
| `make host-reset-bench`, `make host-reset-fault` | a host reset inside the first clk_host cycle of a register write, swept over the clk_core phase, on releases 1.4 to 1.6 (must pass) and on release 1.0, which keeps erratum E2 (must fail) |
| `make signoff` | every level from a clean checkout, each with its sign-off and our own checks, in five chains, two at a time; `SIGNOFF_CHAINS` and `DEF_CHECK_LEVELS` pick chains and the final DEFs compared |
| `make signoff-delivered` | the chains of releases 1.4, 1.5 and 1.6 alone, and the comparison of their final DEFs with the record: 60 minutes for a2d5c32, two chains at a time |
| `make test-eco-margin` | the ECO stage's judgement of slew and load within a margin of their limits, on made-up reports: what it must count, and the reports without rows, without a clock pin or with a row it cannot read, which it must refuse |
| `make image` | pictures of the placed and routed layouts |

Release 1.0's sources and layout scripts are in rtl/, tb/, model/,
constraints/ and flow/. The later levels' patches are in eco/, low_power/ (with the register port mend), fast/ (with release 1.5's constraints) and sram1k/
and their design descriptions in designs/. The sign-off configuration, the locked
limits and the open items are in signoff/, the documents in doc/ and the run
records in runs/. Every result goes to `build/`, which is never committed.
