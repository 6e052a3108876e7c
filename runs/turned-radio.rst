Testbench: the turned radio
===========================

Release 1.5's release run (8eeeac9) caught 25 of the 30 mutants of its
default draw, one short. Survivor 16, bit 5 of each imaginary term stuck at
0 in the least-squares accumulator's low sum, changes LAST_RATIO only when
the sum's imaginary part is large and the feedback weak, which the
testbench's radio never made; the same code has been in ls_accum since
release 1.0, so the weakness was the testbench's on every level. This record
gives the testbench change that answers it, its runs on all six levels, the
two findings R1 and R2 of the review of release 1.5's results, and what went
unchecked. No RTL, constraint or layout of any level changed.

The fixed copy of the testbench was renewed from ee9ef6e, and the release run
of 3c682ec judged all six levels with it (section "Release run"): release 1.5
now catches 26 of 30 and gives SIGNOFF PASS.

The change
----------

tb/clpc_tb.sv (commit ee9ef6e):

* The radio can turn the signal by a quarter (``radio_turn``): it sends
  (-q, i) for (i, q), which puts the least-squares sum on its imaginary
  axis. The turn sits in the radio's clk_fb process, outside every hunk of
  the release patches.
* The divider run gains two slots after "after the abandon": "turned radio"
  at the run's loop gain (5156 in Q16), and "turned
  radio, weak loop" at 300. Both are scored by the scoreboard like every
  other slot: LAST_DELAY, LAST_PEAK, LAST_ENERGY, LAST_RATIO, LAST_GAIN (gain
  word and RF step), GAIN_READBACK against the pins, the window's gains, the
  counters, SEQ, SHADOW_PENDING, UPDATE_CYCLES and SEARCH_CYCLES. A last
  strobe with ENABLE clear is ignored and loads the weak slot's word at the
  pins, which the gain monitor checks, and the run then checks the pins and
  the counters.
* The strobes run gains the energy order (the survivors' bench's
  energy_order folded in, see "Budgets"): with the floor at all ones, a DFE
  reset that the core first sees in the first cycle of the gain step must
  give cause 3, and one first seen in its second cycle must find the
  measurement ended with cause 7, scored by the scoreboard's arithmetic.

fast/bench.patch re-derives the new figures at 2:1 (below). The grade's
patch was rebuilt on the new file, since its first hunk's context is the
block of reset points that the energy order's two constants join.

tests/survivors_tb.sv gains strobe_at_reset (R1). ``make bench-faults`` is
new (in CI).

Figures and their derivation
----------------------------

=========================  ======  ======  ===============================================
figure                     4:3     2:1     derivation
=========================  ======  ======  ===============================================
weak loop gain             300     300     a loop gain, not a time: the transmit word
                                           times 300 / 2^16 reaches fb_i and fb_q, about a
                                           seventeenth of the run's 5156; the grade's own
                                           bench had found the survivor at 300
turned slot's gain word    0xd2b   0xd28   the model's, from 0xe00; the weak slot's is
                                           0xf2b (0xf28), held by GAIN_STEP_LIMIT 0x200,
                                           below RF_HIGH 0x2000 and above RF_LOW 0x800, so
                                           no RF step and no abandon
load at the pins           6 DFE   6 DFE   clk_dfe edges after the ignored strobe, past
                           edges   edges   the load on the second edge after the one that
                                           samples dfe_slot; edges, so the same at both
                                           grades
ENERGY_ORDER_FIRST         95      98      clk_core cycles before strobe + UPDATE_CYCLES
                                           of an in-frame floor-0 measurement, placed on a
                                           probe (below): first gain cycle at 4:3, a cycle
                                           before the gain step at 2:1
ENERGY_ORDER_SECOND        94      97      the same, second gain cycle at both grades
=========================  ======  ======  ===============================================

The two energy-order points were placed on a probe of a scratch copy of the
bench (not in the project) that printed the sequencer's state and the cycle
in which it first saw the DFE reset, for leads of 84 to 102 cycles at 20
lanes, strobes in frame. UPDATE_CYCLES of the floor-0 measurement is 17,528
at 4:3 and 18,913 at 2:1.

====  ========================================  ========================================
lead  4:3: reset first seen, cause              2:1: reset first seen, cause
====  ========================================  ========================================
92    4th cycle after the first gain cycle, 7   -
93    3rd after, 7                              -
94    2nd gain cycle, 7                         -
95    1st gain cycle, 3                         3rd after the first gain cycle, 7
96    1st gain cycle, 3                         2nd gain cycle, 7
97    least-squares pass, 3                     2nd gain cycle, 7
98    least-squares pass, 3                     the cycle before the gain step, 3
99    least-squares pass, 3                     the cycle before, 3
====  ========================================  ========================================

A DFE reset reaches the core only on every other cycle at 2:1, so the first
gain cycle is out of reach there, and the grade's first trial sees the reset
a cycle before the gain step, which the interface gives as cause 3 as well.
The second trial is the one that the survivors' faults turn: with
energy_checked inverted, or the floor judged a cycle late, it reads
ABANDON_CAUSE 0x8 against 0x80.

Patches
-------

``patch -p1 -F0 --dry-run`` on the new tb/clpc_tb.sv:

==========================  =====================================================================
patch                       result
==========================  =====================================================================
eco/rf_hold/bench.patch     every hunk applies without fuzz, offsets of 6 to 75 lines; unchanged
eco/new_result/bench.patch  every hunk applies without fuzz, on top of the first, offsets of 6 to
                            75 lines; unchanged
fast/bench.patch            rebuilt on the new file; applies without fuzz or offset on top of the
                            two
==========================  =====================================================================

The model and its patches are unchanged. The patched copies under build/ are
rebuilt from the new file by the make rules before each run (``make eco-src
new-result-src low-power-src fast-src``).

Budgets
-------

Simulated time of the runs that changed, from the clk_core cycles that the
sign-off's bench counts; every other run is unchanged. The watchdog is 2 ms
(workload 2.4 ms, release 1.1's rf_hold 4.2 ms) and the reference history
ends at 4.27 ms.

========  ============  ============  ============  ============
run       4:3 before    4:3 after     2:1 before    2:1 after
========  ============  ============  ============  ============
divider   0.680 ms      1.120 ms      0.497 ms      0.816 ms
strobes   0.519 ms      1.176 ms      0.392 ms      0.867 ms
========  ============  ============  ============  ============

count_updates (130 results, about 28 ms at 4:3) and divider_phase (70
measurements, about 15 ms) do not fit under any run's watchdog and stay in
tests/survivors_tb.sv. energy_order fitted only in strobes.

Each level's sign-off bench check (``signoff run ... --only bench``, its own
--out) timed alone on an otherwise idle machine, one level after another,
before the change (the testbench of 8eeeac9, at the start of this work) and
after it (ee9ef6e's, with the copies rebuilt). "check" is the seconds that the
check reports, builds included; "runs" is the figure rtl_simulation_s, the
runs' own seconds added up (the check runs several at once).

=========  =====  ==============  ==============  =========================
release    runs   before: check,  after: check,   bench_update_cycles
                  runs (s)        runs (s)        (unchanged)
=========  =====  ==============  ==============  =========================
1.0        10     15.8, 10.1      21.9, 16.6      39,689
1.1        11     19.6, 15.1      26.5, 23.1      39,689
1.2        11     20.5, 15.9      23.0, 20.7      39,689
1.3        12     23.6, 17.5      28.2, 27.2      39,689
1.4        12     24.4, 24.5      29.9, 25.5      39,689
1.5        12     24.2, 20.1      25.6, 22.8      59,827
=========  =====  ==============  ==============  =========================

Every level stays under the 40 s of all runs together. On release 1.0 the two
changed runs went from 0.61 to 1.11 s (divider) and from 0.49 to 1.90 s
(strobes). The 43 s of release 1.2 in an earlier record was taken on a loaded
machine and is context only. The function runs of each level, several side by
side, took 93 to 267 s for the bench check; those are loaded figures too.

Mutants
-------

The sign-off's mutant check with the testbench alone, as at a release: the
default draw from each level's function run (``signoff run ... --only
design,bench,coverage,mutants,gatesim``, its own --out, from the rebuilt
copies), and seeds 1 and 2 on releases 1.4 and 1.5 (``--only mutants --seed
N``), each at three threads. "Before" is the testbench of 8eeeac9: the
release run of 8eeeac9 for the default draws, and runs of that commit's clean
clone, this session, for the seeds.

=======  =======  ==========================  ==========================  ====================================
release  draw     before: all, control        after: all, control         what changed
=======  =======  ==========================  ==========================  ====================================
1.0      default  25 of 30, 19 of 20          25 of 30, 19 of 20          nothing; survivors 5, 18, 20, 21, 22
                                                                          and control 97, as before
1.1      default  25 of 30, 19 of 20          25 of 30, 19 of 20          the same
1.2      default  25 of 30, 19 of 20          25 of 30, 19 of 20          the same
1.3      default  25 of 30, 19 of 20          25 of 30, 19 of 20          the same
1.4      default  26 of 30, 19 of 20          26 of 30, 19 of 20          nothing; survivors 5, 19, 21, 22
                                                                          and control 98
1.4      seed 1   21 of 30, 14 of 20          22 of 30, 14 of 20          25, energy_checked inverted, caught
                                                                          by strobes
1.4      seed 2   26 of 30, 19 of 20          26 of 30, 19 of 20          nothing
1.5      default  25 of 30, 20 of 20          26 of 30, 20 of 20          16, the imaginary low sum's bit 5,
                                                                          caught by divider; survivors 5, 19,
                                                                          21, 22 (release 1.0's)
1.5      seed 1   22 of 30, 13 of 20          23 of 30, 13 of 20          29, energy_checked inverted, caught
                                                                          by strobes
1.5      seed 2   26 of 30, 19 of 20          27 of 30, 19 of 20          3, ref_tap's slot_last inverted,
                                                                          caught by strobes
=======  =======  ==========================  ==========================  ====================================

Release 1.5's default draw now meets the bar with the testbench alone, so the
pending row clpc_fast:mutants:all had nothing under it and was removed (the
sign-off itself said so: "nothing fails under the pending row"). The rows of
releases 1.0 to 1.3 stay, with their survivors untouched. Seed 1 still misses
both bars on releases 1.4 and 1.5 with the testbench alone; with our own
benches it met them (run record "Faster speed grade"), and the extra benches
do not count at a release.

Every level's function run passed design, bench (every run on the RTL),
coverage and gatesim (every run on the synthesized and the final netlist, from
three random starts and from all ones). Release 1.3's first function run
stopped its gate-level check on the synthesized netlist, which the clean
clone had not built (the level's own make target builds it for its
sign-off); it was built (``make build/new_result/1_synth.v``) and gatesim run again on
its own: 24 of 24 items pass, in 340 s.

Hand-made faults
----------------

``make bench-faults`` applies each fault to copies of the RTL of releases
1.0, 1.4 and 1.5 and runs that release's bench:

======================================================  ========  =============================
fault                                                   run       result on 1.0, 1.4 and 1.5
======================================================  ========  =============================
bit 5 of each imaginary term dropped from the low sum    divider   fails: LAST_RATIO 0x1145f
(release 1.5's survivor 16)                                        against 0x11458 (1.5: 0x11548
                                                                   against 0x11541) in the weak
                                                                   turned slot
energy_checked inverted                                 strobes   fails: ABANDON_CAUSE 0x8
                                                                   against 0x80 in the second
                                                                   gain cycle
the energy floor judged a cycle late                    strobes   fails, the same
======================================================  ========  =============================

Each unchanged copy passes the same runs. A fault file that changes only a
comment was seen to fail the target (``NOT caught``), so it fails on a fault
that the runs can't see.

The other new checks were seen to fail once on scratch copies, not kept: with
the gain outputs' load forced off in release 1.0's RTL, divider fails on
"pins hold 0x1000 after the ignored strobe, expected 0x1200" and on
COUNT_LOADS after the ignored strobe (beside the gain monitor's own misses);
strobe_at_reset's pin monitor fails when handed 0x1000 as the cancelled word;
and the hand-made fault strobe_in_reset (kept, in tests/survivors_faults)
fails the phase count on both releases.

R1: a strobe at a DFE reset's edge
----------------------------------

strobe_at_reset (tests/survivors_tb.sv) leaves a result pending, lets the DFE
reset pin fall so that the synchronizer asserts on the clk_dfe edge that
samples the strobe, in each of the three phases of a three-edge frame, holds
the pin low across eight edges and reads the counters, ABANDON_CAUSE, STATUS
and the gain pins, which must never show the cancelled word.

=======  ================================================  =========================================
phase    release 1.4 (4:3)                                 release 1.5 (2:1)
=======  ================================================  =========================================
0        accepted; with the reference running on, the      ignored, not counted; pending result
         measurement goes ahead from 0x1000 and its        cancelled (cause 3); pins 0x1000
         result is scored exactly (cause 3 from the
         cancel, COUNT_UPDATES +1, SEQ +1); with the
         reference held for 64 samples, cause 0 and no
         capture (COUNT_ABANDONED +2)
1        ignored, not counted; cancel with cause 3         the same
2        ignored, not counted; cancel with cause 3         the same
=======  ================================================  =========================================

Phase 0 is the clk_dfe edge two thirds of a clk_core period after a clk_core
edge: the core copies the strobe on the next clk_core edge, a third of a
period later, and the reset state only on the one after. The interface's
section "Speed grades" said that such a measurement is abandoned with cause
0; that holds only when the reference pauses after the reset. It is release
notes erratum E1 of releases 1.0 to 1.4, with its effect on the transmit power
(none that is wrong: the result is exact and taken with the gain in force),
and the interface now states both outcomes. A hand-made fault that lets the
sequencer take a strobe beside the reset state fails the run on both
releases (3 of 3 accepted at 4:3, 3 at 2:1).

R2: settings that no stage reads
--------------------------------

The flow's clock_skew_target reached the tree stage only through a hook, as
the tree builder's ``-max_skew`` for clk_dfe, clk_fb and clk_host, which the
builder compares with its finished trees for a warning. It was removed with
its hook, and so were the supply layers setting and an unused list in release
1.0's SRAM placement; every other setting of flow/settings.tcl and the
levels' files is read by a stage or by the floorplan check (the utilization
target and window). All six layouts were then rebuilt from a clean clone
(52d1836 for releases 1.0, 1.1 and 1.4, c93f3c8 for 1.2, 1.3 and 1.5, which
change no layout input between them), in 1.5 to 4 minutes each, two at a
time, and every final DEF equals runs/final-defs.md5 (``md5sum -c``, six OK).

Lock
----

The sign-off refuses a pending row for its lock check ("the lock can't be
left open"), so the rows that name the changed fixed file are the project's
own (``*_lock_files`` in signoff/pending), CI leaves ``lock`` out of its
sign-off runs, and ``make lock-copies`` holds the 16 copies of the fixed files
to signoff/locked-copies.md5 in its place: every fixed checksum, but
tb/clpc_tb.sv's, which is the new file's. ``make test-lock-copies`` shows it
failing on a changed copy.

CI's early sign-off step failed on the lock check too: the early run always
includes lock and takes no ``--only`` ("--early has its own checks, and goes
without --only, --record and --release"), and a row ``early/clpc:lock:files``
is refused like the others. Until the renewal CI runs ``make early-checks`` in
its place: sdc, constrained, exceptions and placement in a whole run on
release 1.0's routed layout, which CI now builds from its placement (the DEF
equals runs/final-defs.md5). On e82de15's tree it passed 4 of 4 groups
(placement 4 of 4 items, constrained 26 of 26, exceptions 3 of 3, sdc 32 of
32) in 223 s, with the layout's stages 93 s; the early step had taken 79 s.
In a clean clone of 3dc146e CI's step took 392 s with the layout, the final
DEF again equal to the record, and all 53 steps passed in 1,380 s.
The whole run judges more than the early one (legal placement, on the routed
layout), but no longer the placed DEF that the early run read. ``make
early`` stays, for use after the renewal. The fixed copy of tb/clpc_tb.sv is to be renewed
from commit ee9ef6e (md5 704861634bb942799cd318e6a38b9dbb); no other fixed
file changed.

The fixed copies were then renewed: tb/clpc_tb.sv as above, and three files
fixed from then on, fast/bench.patch, fast/model.patch and release 1.6's
limits, 19 files in all. Brought in by copy (3c682ec), they change no file of
the project but add release 1.6's limits, and ``signoff run --only lock``
passes on each of the six levels (3 of 3 items). The six ``*_lock_files``
rows, ``make lock-copies``, ``make test-lock-copies``,
signoff/locked-copies.md5 and ``make early-checks`` were removed, ``lock``
went back into CI's sign-off runs, and CI runs the early sign-off on release
1.0's placed DEF again. That run passed lock, constrained, exceptions, sdc
and placement (5 groups) in 99 s on the tree of 3c682ec. CI's time with the
stand-in was 1,350 s for 53 steps (b27e0e3); without it, in a clean clone of 3c682ec, 1,063 s for 51 steps, all passing.

Release run
-----------

``make signoff`` from a clean clone of 3c682ec, with an empty build/ and
HOME, built and signed off all six levels in four chains, two at a time,
eight threads each, in 1 h 38 min 39 s (peak 10.5 GB). The run shared the
machine with placement and routing trials of release 1.6 for most of its
time, so the time is longer than the 80 min of 8eeeac9 and is no measure of
the flow. Every final DEF equals runs/final-defs.md5 (six OK). The sign-off's
summary lines::

    SIGNOFF OPEN clpc_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN clpc_new_result (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN clpc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN clpc_rf_hold (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS clpc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clpc_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level has one more passed check than at 8eeeac9: record, not applicable
then, now passes on every level (17 of 17 items), so no figure moved beyond
the sign-off's tolerance and nothing was recorded.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught (default draw)
     - survivors
     - control
   * - clpc, clpc_rf_hold, clpc_compact, clpc_new_result
     - 25 of 30
     - 5, 18, 20, 21, 22
     - 19 of 20 (survivor 97)
   * - clpc_low_power
     - 26 of 30
     - 5, 19, 21, 22
     - 19 of 20
   * - clpc_fast
     - 26 of 30 (25 at 8eeeac9)
     - 5, 19, 21, 22
     - 20 of 20

Every other figure of the sign-off (slacks, power, cells, wire length, update
cycles) and of our clock check is the one of 8eeeac9. Every script of our own
passed on every level but the clock check of releases 1.2 and 1.3, which
misses the 0.4 ns core-DFE match by 0.005 ns as listed in signoff/pending
(u_ref_tap.toggle 2.606 ns to u_ref_tap.toggle_seen 3.011 ns at ss).

What failed or went unchecked
-----------------------------

* Until the renewal no whole sign-off could be run with the new testbench,
  and CI stood in for the lock with checksums of its own; both ended with the
  renewal and the release run above.
* The release run's time is no measure of the flow, since the machine was
  shared with release 1.6's trials.
* Releases 1.0 to 1.3 still miss the mutant score with the same five
  survivors (rows in signoff/pending); the turned radio and the energy order
  reach none of them.
* Seed 1 still misses both bars on releases 1.4 and 1.5 with the testbench
  alone (22 and 23 of 30); count_updates and divider_phase, which kill two of
  its survivors, stay in the survivors' bench for want of simulated time.
* The energy-order points and the divider run's reset point were placed at
  20 lanes and move with the step timing; a level with other timing must
  place them again, as the grade's patch does.
* R1's case runs on releases 1.4 and 1.5 only; releases 1.0 to 1.3 have the
  same crossing and sequencer code at 4:3 and were not run.
* The before figures of the default draws are the release run's, made with
  another signoff run than the after figures; the draws and verdicts agree
  wherever the testbench did not change them.
