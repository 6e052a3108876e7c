Runs
====

One row for each run that decided something, newest last. Slacks are at ss
(1.60 V, 100 C) in func; before the clock tree they use ideal clocks. Area is
standard-cell area without tap cells, from the run's own report; the cell count
leaves out tap and fill cells. A dash marks
a figure that the run did not produce. The records beside this table, named
by title in its last column, give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um^2)
     - record
   * - first synthesis, 12 / 16 / 20 lanes
     - synthesis
     - about 0 (estimate)
     - -
     - -
     - -
     - -
     - 27,991 / 30,585 / 33,625
     - 363,916 at 20 lanes
     - First synthesis and the lane count
   * - first placement, 16 lanes
     - placement
     - -2.757
     - -400.1
     - -
     - 0.12 (placer)
     - -
     - 30,585 before repair
     - -
     - Placement at 81.92 MHz
   * - pipelined lanes, Farrow and sums, 20 lanes
     - placement
     - -0.244
     - -1.57
     - -
     - -
     - -
     - 36,100 before repair
     - -
     - Placement at 81.92 MHz
   * - setup repair in placement
     - placement
     - +0.923
     - 0
     - -
     - 0.12 (placer)
     - -
     - 45,348
     - -
     - Placement at 81.92 MHz
   * - first routed layout, whole sign-off
     - GDS
     - +0.842
     - 0
     - +0.085 (ff)
     - 0 edges
     - 6 (npc.2)
     - about 50,000
     - -
     - First routed layout and sign-off
   * - clean build, second whole sign-off
     - GDS
     - +0.796
     - 0
     - +0.077 (ff)
     - 0 edges
     - 0
     - 50,175
     - 516,477
     - Second whole sign-off, from a clean build
   * - clk_core tree by script, ECO stage, supply pins at strap ends
     - GDS
     - +0.717
     - 0
     - +0.075 (ff)
     - 0 edges
     - 0
     - about 50,000
     - -
     - Clock trees and supply pins
   * - placement repair on failing paths only
     - GDS
     - +0.626
     - 0
     - +0.056 (ff)
     - 0 edges
     - 0
     - 48,503
     - 511,462
     - Added cells by cause
   * - release 1.0, clean build, whole sign-off
     - GDS
     - +0.599
     - 0
     - +0.057 (ff)
     - 0 edges
     - 0
     - 44,408
     - 493,336
     - Release 1.0
   * - mutants only, patience 20
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Mutant survivors
   * - release 1.1 ECO (RF step dwell) on release 1.0's routed database
     - GDS
     - +0.596
     - 0
     - +0.069 (ff)
     - -
     - 26 (as release 1.0)
     - 44,757
     - 495,199
     - RF step dwell ECO
   * - compact outline, 20 um column gaps
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Compact outline
   * - compact outline, 22 um column gaps
     - global route
     - -
     - -
     - -
     - 6 edges
     - -
     - -
     - -
     - Compact outline
   * - compact outline A (plan), 30 um gaps, one clk_core branch
     - GDS
     - +0.455
     - 0
     - +0.080 (ff)
     - 0 edges
     - 26 (as release 1.0)
     - -
     - -
     - Compact outline
   * - compact outline B (windows swapped)
     - global route
     - +0.486 (estimate)
     - 0
     - -
     - 0 edges
     - -
     - -
     - -
     - Compact outline
   * - compact outline A, two clk_core branches, spare cells, whole sign-off
     - GDS
     - +0.599
     - 0
     - +0.081 (ff)
     - 0 edges
     - 26 (as release 1.0)
     - 45,233
     - 497,047
     - Compact outline
   * - new-result flag in metal only, decode from the nets that have it
     - GDS
     - +0.599
     - 0
     - +0.081 (ff)
     - -
     - 0 on the touched nets
     - 45,233 (no cell added)
     - 497,047
     - New-result flag in metal only
   * - new-result flag, strong drivers, two spare groups, bit 8 routed first
     - GDS, whole sign-off
     - +0.599
     - 0
     - +0.081 (ff)
     - -
     - 0 on the touched nets
     - 45,233 (no cell added)
     - 497,047
     - New-result flag in metal only
   * - power recovery, first layout: bank gates over leaves only, 8x leaves
     - GDS
     - +0.641
     - 0
     - +0.112 (ff)
     - -
     - -
     - -
     - -
     - Power recovery
   * - power recovery, bank gates over middle buffers, release 1.2's leaves,
       whole sign-off in the release run of all five levels
     - GDS, whole sign-off
     - +0.548
     - 0
     - +0.090 (ff)
     - -
     - 0
     - 44,415
     - 492,210
     - Power recovery
   * - speed grade trial: release 1.4's sources at 8.138 ns, before setup
       repair and after the placement stage
     - placement
     - -0.562, -0.375
     - -3.119 after the stage
     - -
     - -
     - -
     - 41,878 (synthesis)
     - 2,665,380 (synthesis, SRAMs in)
     - Faster speed grade
   * - speed grade trial with 12% of the period kept free in synthesis
     - GDS, sign-off timing
     - +0.248
     - 0
     - +0.074 (ff, flow)
     - -
     - 0
     - 46,273 (synthesis)
     - 2,685,896 (synthesis, SRAMs in)
     - Faster speed grade
   * - speed grade, stages in regfile and sequencer
     - GDS, sign-off timing
     - +0.582
     - 0
     - +0.084 (ff)
     - -
     - 0
     - -
     - -
     - Faster speed grade
   * - speed grade, stages in gain_update, peak_search and refine as well
     - GDS, sign-off timing
     - +0.311
     - 0
     - +0.083 (ff)
     - -
     - 0
     - -
     - -
     - Faster speed grade
   * - speed grade, ref_tap's strobe stage (run twice, with and without a
       tighter skew target that no stage reads: the same layout)
     - GDS, sign-off timing
     - +0.363
     - 0
     - +0.102 (ff)
     - -
     - 0
     - -
     - -
     - Faster speed grade
   * - speed grade, clk_core leaves balanced to 0.30 ns and the DFE tree aimed
       0.15 ns late, whole sign-off
     - GDS, whole sign-off
     - +0.642
     - 0
     - +0.106 (ff)
     - -
     - 0
     - 46,518 (synthesis)
     - 568,070
     - Faster speed grade
   * - all six levels rebuilt from a clean clone after the removal of the
       settings that no stage reads; final DEFs equal to the record
     - final DEF
     - as recorded
     - as recorded
     - as recorded
     - -
     - -
     - as recorded
     - as recorded
     - Testbench: the turned radio
   * - release run of 3c682ec with the renewed testbench, all six levels;
       releases 1.4 and 1.5 SIGNOFF PASS, 1.0 to 1.3 open on the mutant score
     - sign-off
     - as recorded
     - 0
     - as recorded
     - -
     - 0
     - as recorded
     - as recorded
     - Testbench: the turned radio
   * - release 1.6 trial: placement, clock trees and global route in the
       level's L, with the clock plan of the trial
     - global route
     - +0.436
     - 0
     - -
     - 0
     - -
     - 36,999 (synthesis)
     - -
     - Derivative with other memories
   * - release 1.6 layout, development build, SIGNOFF PASS (29 passed)
     - sign-off
     - +0.907
     - 0
     - +0.074 (ff)
     - -
     - 0
     - 36,983 (synthesis)
     - 520,759
     - Derivative with other memories
   * - release 1.4 with the register port mend, development build: global
       route overflowed by one track on two gcell edges at the west column's
       corner (115%), then clean with the corner's density cap (103%)
     - global route
     - +0.736
     - 0
     - +0.101 (ff)
     - 2 edges, then 0
     - -
     - -
     - -
     - Register port: a host reset in a request's first cycle
   * - releases 1.4 and 1.5 with the register port mend, release run of
       e26cb1c, SIGNOFF PASS (30 passed each)
     - sign-off
     - +0.689 / +0.653
     - 0
     - +0.096 / +0.067 (ff)
     - 0
     - 0
     - 35,973 / 46,674 (synthesis)
     - 493,525 / 571,715
     - Register port: a host reset in a request's first cycle
   * - release 1.6 with the register port mend, development build: slack and
       clocks pass, electrical fails on three pins (0.514 ns)
     - sign-off (slack, electrical, clocks)
     - +0.276
     - 0
     - +0.082 (ff)
     - 0
     - -
     - -
     - -
     - Register port: a host reset in a request's first cycle
   * - release 1.6 with the register port mend, rebuilt from 66b62e0 in an
       empty build folder: electrical fails on three pins (0.514 ns), as before
     - sign-off (slack, electrical)
     - +0.276
     - 0
     - +0.082 (ff)
     - 0
     - -
     - -
     - -
     - Derivative with other memories
   * - release 1.6, ECO stage judging slew and load beside the metal fill
       with 8% in hand, development build of cc39011: slack and electrical
       pass
     - sign-off (slack, electrical)
     - +0.268
     - 0
     - +0.082 (ff)
     - 0
     - -
     - -
     - -
     - Derivative with other memories
   * - release 1.6, release run of 2e5a6e9 (its chain alone), SIGNOFF PASS
       (30 passed)
     - sign-off
     - +0.268
     - 0
     - +0.082 (ff)
     - 0
     - 0
     - 37,387 (synthesis)
     - 533,764
     - Derivative with other memories
   * - releases 1.4, 1.5 and 1.6, make signoff-delivered of a2d5c32 from a
       clean checkout, SIGNOFF PASS on each (30 passed), final DEFs equal
       their record
     - sign-off
     - as recorded
     - 0
     - as recorded
     - -
     - 0
     - as recorded
     - as recorded
     - Derivative with other memories
   * - releases 1.0 to 1.3, the other two chains of make signoff of a2d5c32
       from a clean checkout: SIGNOFF OPEN on each for the mutant row alone,
       the clock check's listed 0.405 ns on 1.2 and 1.3, final DEFs equal
       their record
     - sign-off
     - as recorded
     - 0
     - as recorded
     - -
     - 0
     - as recorded
     - as recorded
     - Derivative with other memories
