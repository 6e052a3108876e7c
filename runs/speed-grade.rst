Faster speed grade
==================

Release 1.5 runs release 1.4's function and clock gates with clk_core at
8.138 ns (122.88 MHz, the PLL divided by 2) in release 1.2's outline, as
level clpc_fast. Unless a row names a trial, figures come from the layouts of
the development build named in the tables. The last of them is also the
release run's: ``make signoff`` from a clean checkout of 8eeeac9 (with the
lock copied in) rebuilt it to the same final DEF
(8daffe8682938c55c32dbef068b071cb) and gave
``SIGNOFF OPEN clpc_fast (not signed off): 28 passed; open: mutants``, with
every script of our own passing. That run built all six levels in one
process, two chains at a time, in 80 min 37 s; its verdicts::

    SIGNOFF OPEN clpc_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_new_result (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS clpc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and all six final DEFs equal runs/final-defs.md5. Our own checks passed on
every level but the clock check of releases 1.2 and 1.3 (core to DFE match
0.405 ns at ss, as listed before). An earlier release run, of 801aa98 with
three chains at a time, gave the same verdict and DEF for the grade, but lost
release 1.4's routing check to the machine's memory.

Trial
-----

Release 1.4's sources were synthesized at 8.138 ns and placed in the level's
outline, with scan flops, clock gates, 5% OCV and 0.37 ns of uncertainty in
(``make fast-trial``, build/fast_trial). The tables count the clk_core
endpoints under 0.6 ns of slack by unit at ss with ideal clocks, and give each
unit's worst path: cells between the launching and the capturing register,
logic levels (the same without buffers) and arrival. "Before setup repair" is
placed and design-repaired but not yet setup-repaired, so that the paths are
the synthesized logic's own.

Before setup repair (83 failing endpoints, worst -0.562 ns):

===========  =======  ============  ==============  ========  =====  ============  ===================================================
unit         failing  under 0.6 ns  worst slack ns  delay ns  cells  logic levels  worst path
===========  =======  ============  ==============  ========  =====  ============  ===================================================
u_ls         40       155           -0.562          7.802     21     18            u_ls.fb[13] to u_ls.low_qq[21]
u_regfile    11       38            -0.459          7.743     14     8             u_host_bridge.access_addr[6] to u_regfile.peak_threshold[3]
u_corr       12       328           -0.242          7.511     17     16            u_corr.tap_i[19][1] to lane 19 product_im[11]
u_gain       6        83            -0.230          7.523     22     20            u_gain.count[3] to u_gain.x[31]
u_sequencer  12       109           -0.219          7.487     17     12            u_sequencer.offset_count[15] to last_energy[12]
u_refine     1        17            -0.086          7.367     21     19            u_peak.peak_mag[0] to u_refine.curvature[19]
u_peak       1        110           -0.002          7.268     23     20            u_peak.peak_mag[1] to u_peak.peak_mag[26]
u_farrow     0        82            0.037           7.242     16     15            t_copy[2][2] to h0[18] (part 1)
u_mem        0        4             0.162           7.267     16     15            u_mem.start_pointer[0] to ring_select_n[0]
===========  =======  ============  ==============  ========  =====  ============  ===================================================

After the placement stage's own repair the worst was -0.375 ns in u_regfile,
with 23 endpoints failing in u_regfile, u_ls and u_corr.

The paths were not deep. The worst in u_ls is one 7 x 16 partial product
behind 1.3 ns of buffering from the pair register's fan-out, u_regfile's is
the address decode in front of the write enables, and u_sequencer's is a
16-bit zero test of the offset counter that sits in front of every register
load through the abandon. The synthesis log gives the cause of the rest:
"the clock of 8.14 ns is met with 0.01 ns to spare, by an estimate of the
layout". Synthesis builds every path out to the whole period and spends the
rest on area, and its estimate leaves out the scan flops' setup (0.47 to
0.52 ns at ss) and the buffers of placement's repair. In a separate test a
12-bit register-to-register add at 8.138 ns came out as a ripple of full
adders arriving at 7.82 ns, and the same 23-bit add arrived at 7.35, 4.42 and
2.89 ns at clocks of 8.138, 5 and 3 ns.

So the stages were planned from a second trial, the same sources with 12% of
the period kept free in synthesis (build/fast_trial_margin):

============  =======  ============  ==============  ========  =====  ============
unit          failing  under 0.6 ns  worst slack ns  delay ns  cells  logic levels
============  =======  ============  ==============  ========  =====  ============
u_sequencer   0        12            0.118           7.158     17     12
u_peak        0        1             0.333           6.965     24     22
u_ls          0        9             0.340           6.904     18     16
u_gain        0        4             0.398           6.851     21     19
u_fb_capture  0        1             0.453           6.565     1      0
u_corr        0        2             0.535           6.893     17     15
u_regfile     0        2             0.588           6.683     15     8
============  =======  ============  ==============  ========  =====  ============

The margin cost 0.8% of cell area (2,665,380 to 2,685,896 um^2 in synthesis)
and 10% more cells (41,878 to 46,273), as synthesis took faster, smaller
cells. That trial placed at +0.320 ns after the placement stage, routed at
+0.233 ns on the flow's extraction and signed off at +0.248 ns at ss, with
every timing check of the sign-off passing.

Stages by unit
--------------

Each unit's stage is at its own cut, and the control that follows the data is
delayed with it. Flops are those of the synthesized netlist.

=============  ==============================================================  =========  =====  ========================
unit           stage                                                           latency    flops  placed worst, no margin
                                                                               1.4 to 1.5         before and after (ns)
=============  ==============================================================  =========  =====  ========================
regfile        address decode registered one-hot, loaded every cycle from      1 to 1     25     +0.249 to +1.080
               the held address; writes and reads act in the access_done
               cycle
sequencer      offset and capture counter tests registered from the next       unchanged  5      +0.148 to +0.899
               count; energy compare in two registered halves
gain_update    each CORDIC step in two cycles (shift, then add), inside the     88 to 88   65     -0.671 to -0.095
               32 run cycles that the multiplier already takes
peak_search    each square in its own cycle; the peak compare one cycle        4 to 6     117    -0.002 to +0.551
               ahead, with a forward of the sample that the running peak
               takes in that cycle
refine         curvature 2P - (L + R) in two steps                             37 to 37   33     +0.171 to 0.000
ref_tap        the strobe waits a core cycle (see "The strobe at a DFE         2 to 3     1      -
               reset")
=============  ==============================================================  =========  =====  ========================

Latencies are from access to access_done (regfile), the last lag in to done
(peak_search), start to done (gain_update, refine) and the strobe's first
clk_core sample to the sequencer's strobe (ref_tap). The stages add 2 cycles
to the search (STAGE_CYCLES, counted in T_MAX) and the strobe's cycle moves
the capture start one cycle later. Registers went from 7,265 to 7,511.

With the margin every unit above clears +0.55 ns before repair. The units
left unchanged:

* corr_lane and corr_array. One stage was built and measured: the four 6 x 6
  partial products registered and each 23-bit accumulator split 12 and 11
  with a 2-bit registered carry (541 flops, the search one cycle longer).
  u_corr placed worse, -0.28 to -0.47 ns without the margin and +0.54 to
  +0.40 ns with it, since synthesis rebuilt the shorter halves as slower
  ripple chains. It was not taken.
* farrow, ls_accum and the divider: +0.34 to +0.54 ns or more with the
  margin, with their worst paths in a single multiply or add between
  registers.

The strobe at a DFE reset
-------------------------

The grade's bench failed reset_dfe until the ref_tap stage went in. The
boundary register takes dfe_slot on the clk_dfe edge where the DFE reset
synchronizer asserts, and in_reset follows on the next clk_dfe edge. At 4:3
the sequencer judged the strobe in a cycle after the core had copied
in_reset. At 2:1 the core edge that would copy it comes 0.1 ns before that
clk_dfe edge, so the sequencer saw the strobe a cycle before the reset,
counted it as ignored during a measurement, and while idle started a
measurement inside the DFE reset. From a probe of a scratch copy of the bench:

.. code-block:: text

   release 1.4, DFE reset while idle
   PROBE 24711 core strobe (dfe_in_reset 1) state 0
   release 1.5 before the fix
   PROBE 28575 core strobe (dfe_in_reset 0) state 0
   PROBE 28576 state 0 -> 1, core dfe_in_reset -> 1
   release 1.5
   PROBE 28576 core strobe (dfe_in_reset 1) state 0

With the strobe a cycle later the sequencer sees both together and ignores
the strobe. At 4:3 the earlier releases take such a strobe in one of the
three phases of the clock frame; the locked bench's strobe lands in another
phase, so they pass. This is listed for releases 1.0 to 1.4.

Constants
---------

================  ==============  ============  =====================================
figure            releases 1.0    release 1.5   stands for
                  to 1.4
================  ==============  ============  =====================================
SLOT              40,960          61,440        0.5 ms
OFFSET_MIN        1,400           2,100         1,050 samples
CAPTURE_LIMIT     2,048           3,072         1,536 samples
STAGE_CYCLES      0               2             the peak search's two stages
T_MAX             17,143          18,169        CAPTURE_LIMIT + 13 x 1,043 +
                                                STAGE_CYCLES + 1,536
OFFSET_MAX        23,561          43,015        SLOT - T_MAX - 256
================  ==============  ============  =====================================

They are parameters of regfile and sequencer, set from the top's CORE_DIVIDE
(3 and 2). Hand-made faults that leave OFFSET_MIN, the capture limit or the
slot at release 1.4's values are each caught by the locked bench with the
grade's patch (``make fast-faults``): OFFSET_MIN in registers and
reset_core, the capture limit in reset_fb and reset_host (captures with gaps
time out), the slot in registers. The grade's own bench catches the same
three and six more (``make speed-grade-bench-test``).

Bench and model
---------------

The grade's patch keeps every figure that stands for a time or a number of
samples and counts it again at two clk_core cycles to a sample. Figures that
count steps of the datapath or the core's own cycles stay. The PLL tick of
the bench becomes half of +period_ns, clk_core is high for one tick and low
for one, and clk_dfe keeps its four ticks, now two core periods, 0.1 ns late.

=============================================  ========================  ==================================  ==========================================
figure                                         release 1.4               release 1.5                         derivation
=============================================  ========================  ==================================  ==========================================
PLL tick                                       period / 3                period / 2                          clk_core is the PLL divided by 2
clk_core waveform                              2 ticks high, 1 low       1 tick high, 1 low                  a divide-by-2 is symmetric
SLOT_CYCLES                                    40,960                    61,440                              0.5 ms
OFFSET_MIN                                     1,400                     2,100                               1,050 samples
capture (CAPTURE_CYCLES)                       1,366                     2,048                               1,024 samples
CAPTURE_LIMIT                                  2,048                     3,072                               1,536 samples
STAGE_CYCLES                                   none                      2                                   the interface's value
t_max, offset_max at 20 lanes                  17,143, 23,561            18,169, 43,015                      as the interface
first STATUS look of a measurement             offset + 2,300            offset + 3,450                      1,725 samples, past the capture limit
start of STATUS polling                        offset + 1,166 + search   offset + CAPTURE_CYCLES - 200       200 cycles before the search ends
                                                                         + search
UPDATE_CYCLES lower bound                      offset + 1,366 + search   offset + CAPTURE_CYCLES + search    capture and search at least
SEARCH_CYCLES upper bound                      search + 64               search + STAGE_CYCLES + 64          the added stages
idle watch without a strobe                    1,500                     2,250                               18.3 us
offset written by core_pulse                   1,500                     2,250                               1,125 samples
offset before the load-edge reset              3,000                     4,500                               2,250 samples
core reset in the search (reset_core)          offset + 4,000            offset + CAPTURE_CYCLES + 2,634     the same beat of the search
core period in core_pulse_before_load          3 ticks                   2 ticks                             one clk_core period
window read of measure_with_readback           offset + 200              offset + 300                        150 samples into the capture
DFE reset in the search                        offset + 3,000            offset + CAPTURE_CYCLES + 1,634     the same beat of the search
SEARCH_TAIL                                    7                         7 + STAGE_CYCLES                    placed in simulation
EARLY_LEAST_SQUARES                            89                        87 + STAGE_CYCLES                   placed in simulation
GAIN_STEP_RESET                                17,436                    18,816 + STAGE_CYCLES               placed in simulation
feedback reset in the capture                  offset + 400              offset + 600                        300 samples into the capture
offset of reset_host                           3,000                     4,500                               2,250 samples
wait before the cut host write                 2,000                     3,000                               1,500 samples
stalled fb_valid (abandon)                     offset - 200 to + 2,600   offset - 300 to + 3,900             150 samples before, 1,950 after the start
strobe in the capture (strobes)                offset + 600              offset + 900                        450 samples in
strobes in the search and least squares        1,366 in the sum          CAPTURE_CYCLES in the sum           the capture is 1,024 samples
CAPTURE_OFFSET clamp list (registers)          1,399, 1,400,             2,099, 2,100,                       either side of the grade's minimum;
                                               0x1_0000 + 5,000          0x1_0000 + 7,500                    3,750 samples
host window read (registers)                   offset + 100              offset + 150                        75 samples in
strobe placement (strobe_in_frame, cases,      the next 4:3 frame edge   the next edge, one edge steps       no frame at 2:1
new_result trials)
host reset inside a hold (rf_hold)             2,000                     3,000                               1,500 samples after the strobe
UPDATE_GUESS (new_result)                      17,528                    18,911 + STAGE_CYCLES               read back as UPDATE_CYCLES in simulation
core reset in mid-traffic (new_result)         offset + 2,500            offset + CAPTURE_CYCLES + 1,134     the same beat of the search
model capture in measurement_cycles            1,370                     2,052                               the 1,024-sample capture and 4 cycles
model test late-result offset                  20,000                    40,000                              still a late result at 12 lanes
=============================================  ========================  ==================================  ==========================================

Reset tests' steps as read from a probe of STATE in a scratch copy of the
bench (the committed bench does not reach inside the design). Cycles count
from the bench's strobe_cycle; a DFE or feedback reset counts where the core
first sees it, a core or host reset where the pin falls.

============================================  =================================  =================================
run, step                                     release 1.4                        release 1.5
============================================  =================================  =================================
reset_core, core reset in the search          +5,402, STATE 3, 2,634 in          +6,784, STATE 3, 2,632 in
reset_core, one-cycle pulse at the load       core in reset at the load,         the same
                                              COUNT_LOADS 0
reset_dfe, DFE reset in the search            +4,407, STATE 3                    +5,793, STATE 3
reset_dfe, strobes inside the DFE resets      not counted                        not counted (after the ref_tap
                                                                                 stage)
reset_dfe, end of the search (SEARCH_TAIL)    +16,340, STATE 3, 13 after the     +17,727, STATE 3, 16 after the
                                              last pass, 14 before the peak      last pass, 13 before the peak
reset_dfe, early least squares                +16,421, STATE 5, 28 into the      +17,807, STATE 5, 28 into the
                                              pass                               pass
divider, gain step (GAIN_STEP_RESET)          +17,443, STATE 6, 2 into the       +18,829, STATE 6, 3 into the
                                              step, division after the abandon   step, division after the abandon
reset_fb and rf_hold, feedback reset          +1,803, STATE 2, 300 samples in    +2,703, STATE 2, 300 samples in
reset_host, host resets                       +2,032 to +2,184, STATE 1          +3,044 to +3,249, STATE 1
rf_hold, host reset inside a hold             +2,005, STATE 2                    +3,008, STATE 2
rf_hold, DFE reset in a held measurement      +4,408, STATE 3                    +5,793, STATE 3
new_result, DFE reset in the search           +4,407, STATE 3                    +5,793, STATE 3
new_result, core reset in mid-traffic         +3,902, STATE 3                    +5,284, STATE 3
strobes, strobes inside a measurement         STATE 1, 1, 2, 3 and 5             the same
============================================  =================================  =================================

A DFE reset reaches the core only every other clk_core cycle, since it is
synchronized on clk_dfe, so the end-of-search point lands 13 cycles before
the peak (14 at release 1.4) and the gain-step point 3 cycles into the step
(2 before). Both keep what the tests are for. All 12 runs pass on the grade's
RTL, workload FIGURE update_cycles 59,827 (1,613 cycles inside the slot) and
search_cycles 13,588; the rules of tb/clpc_rules.sv hold in every run; the
model's tests pass (100). With the core period of core_pulse_before_load left
at 3 ticks reset_core fails on COUNT_LOADS 1, as the review found.

The review's S1 case (the offset clamped up, the first feedback sample sent
with the old gain) is not caught by the locked bench's reset_dfe at the grade:
with OFFSET_MIN at 1,400 that run passes, because it writes the bench's own
2,100. The grade's own bench catches it in clamp, where a measurement at an
offset clamped up from 0 with a 1,000-sample loop delay must hold no sample
sent with the old gain. The review's S2 remark that an ordinary capture times
out at 2,048 cycles held only with clk_fb drifting against the slot: at a
fixed phase the captures filled on cycle 2,048 exactly, which the limit still
lets complete.

The grade's own bench
---------------------

tests/speed_grade_tb.sv (``make speed-grade-bench``) runs five cases at the
grade, scoring each result with the bench's arithmetic on the windows that
CAPTURE_STAMP locates:

==============  ===================================================================  ====
run             checks                                                               time
==============  ===================================================================  ====
back_to_back    four accepted measurements in full consecutive slots, offsets        1.1 s
                2,100 to 2,103, clk_fb drifting 15 periods a slot; each gain loaded
                on the second clk_dfe edge after its strobe
abandon         causes 7 (at and one above ENERGY, and the split compare's halves),  0.8 s
                0, 4 and 1, each counted, gain unchanged, no load
resets          clk_core resets on the access pulse and on the registered decode of  1.0 s
                a write, in the gain step; clk_host resets 2 to 5 cycles into a
                write; a clk_dfe reset and a clk_fb reset in the capture; each
                followed by a scored measurement
offset_max_gaps OFFSET_MAX read back as 43,015; gaps of 512 and 513 samples at       1.4 s
                OFFSET_MAX and OFFSET_MAX - 1, the first completing and the second
                timing out; the completing ones write the shadow before the next
                strobe and load on it
clamp           reset value 2,100; eleven writes read back clamped; the S1 case      0.3 s
==============  ===================================================================  ====

Nine hand-made faults in fast/bench_faults are each caught in the run they
name (``make speed-grade-bench-test``). Two one-cycle-late faults were caught
by no bench that drives the pins when the grade was first signed off:
energy_checked a cycle late, and the register file's write a cycle late, since
no document tied those events to a pin cycle. The interface now says that the
energy floor is judged in the first cycle of the gain step, and the
survivors' bench's energy_order run catches the floor judged a cycle late
(tests/survivors_faults/energy_late.patch, on releases 1.4 and 1.5). The edge
bench in the 2:1 frame, below, catches the counters' clear of COMMAND 3
performed a cycle after its write (fast/edge_faults/clear_late.patch). A
write a cycle late in the other registers is still caught by no bench.

New-result edges in the 2:1 frame
---------------------------------

The edge bench of the new-result flag (tests/new_result_edges_tb.sv), written
for the 4:3 frame of releases 1.3 and 1.4, takes ``+core_divide=2`` for the
grade: clk_core of two PLL periods, symmetric, and clk_dfe of four, 0.1 ns
late, so that every clk_dfe edge meets a clk_core edge and strobes have one
phase instead of three. Its latencies were placed again in simulation on
release 1.5's RTL (``make fast-edges``):

=============================================  ==========  ===========
figure                                         4:3 (1.4)   2:1 (1.5)
=============================================  ==========  ===========
result's cycle after strobe + UPDATE_CYCLES    1           2
access after the clk_host edge's cycle         3           4
access after the bridge's pulse                0           1
first cycle in reset after rst_core_n falls    3           3
clk_dfe edges from rst_dfe_n to the reset      4           4
=============================================  ==========  ===========

The access is performed a cycle after the bridge's pulse because of the
registered address decode, and the result comes a cycle later because of the
strobe's extra cycle in ref_tap. With these, all seven cases pass on release
1.5's RTL, each with its witness in the planned clk_core cycle (an abandon in
the result's cycle with NEW_RESULT 0 and 1, COMMAND 3 in the result's cycle,
a six-edge and a one-edge core reset in the result's cycle, and a core reset
in the cycle of ACK_RESULT). COMMAND 3 in the result's cycle reads
COUNT_UPDATES 1 and UPDATE_CYCLES_MAX 18,913, that result's UPDATE_CYCLES, as
the interface states. The four hand-made faults of the flag from release 1.3
apply to release 1.5's register file and are each caught there, and so is
the grade's own fault of the clear performed a cycle late
(``make fast-edges-test``). The 4:3 runs on releases 1.3 and 1.4 are
unchanged and pass.

met4 beside the reference SRAMs
-------------------------------

Release 1.4's map showed 33 met4 gcells over 100% of their tracks where
release 1.2 had none, along the west edges of reference SRAMs 3 and 0.
``make met4-trace`` (scripts/met4_trace.py) lists every net with met4 in a
band 60 um west of each SRAM, run 82 um past it so that the two bands meet,
by unit and kind, in the three routed layouts:

================  =======  =====  ========  ========  ====  =====
SRAM              release  nets   met4 um   peak use  >90%  >100%
================  =======  =====  ========  ========  ====  =====
u_mem.u_ref_ram3  1.2      179    16,756    1.000     21    0
u_mem.u_ref_ram3  1.4      184    21,081    1.143     22    6
u_mem.u_ref_ram3  1.5      161    22,716    1.100     20    2
u_mem.u_ref_ram0  1.2      124    13,039    1.000     13    0
u_mem.u_ref_ram0  1.4      192    19,674    1.255     35    14
u_mem.u_ref_ram0  1.5      229    24,111    1.414     119   72
================  =======  =====  ========  ========  ====  =====

Of release 1.4's 33 gcells, 20 lie in this column (13 beside the two SRAMs
and 7 in the gap between them); the rest are among the south arm's logic.
The growth is not the clock gates: their gated clocks carry no met4 in the
bands and their enables, the old csb0 nets from ring_select_n, add 287 and
335 um. It is u_mem's ring write data, placed anew. In release 1.2 ring_wdata
sat beside ref_ram0's upper half (median y 1,497 um), and in release 1.4 in
line with the DFE pins (y 1,137 to 1,193 um), so its 32 bits run north beside
ref_ram0 as well as south beside ref_ram3: 1,413 to 6,129 um in ref_ram0's
band. The reference read mux from ring_read[2] and [3] to out_ref grew from
3,643 to 5,474 um beside ref_ram3. Signals whose driver or loads moved by more
than 50 um account for all of the growth. Taking ring_wdata out of the bands
without rerouting leaves ref_ram3's band with no gcell over 90% and ref_ram0's
with one.

At release 1.5 the wires in the column carry the ring's write data, its
address and the read mux. The SRAM read stage itself (dout0 to the read
registers at the spine) has 1.847 ns of slack at ss (``make fast-read-stage``),
and the full-cycle stage from the read registers on is not among the 20 worst
paths, so the placement and channels were kept. Release 1.5's column is hotter still beside ref_ram0
(ring write data 10,859 um), and it routes with no violation. If a later
release needs the room, the trace points at ring_wdata: a copy for each
SRAM pair beside its data pins, or the bank kept beside ref_ram0 as in
release 1.2.

Layouts
-------

=============================================  =========  =========  =========  =====================
layout (development build)                     setup ss   hold ff    clk_core   core-DFE worst pair
                                               (ns)       (ns)       skew ss    at ss (ns)
=============================================  =========  =========  =========  =====================
release 1.4's sources, 12% synthesis margin    +0.248     +0.074     -          -
stages in regfile and sequencer                +0.582     +0.084     -          -
stages in gain_update, peak_search, refine     +0.311     +0.083     0.609      -0.283
the strobe's stage in ref_tap                  +0.363     +0.102     0.756      -0.439
clk_core leaves balanced, DFE tree aimed late  +0.642     +0.106     0.496      -0.206
=============================================  =========  =========  =========  =====================

Slack is the sign-off's, on its own extraction, and skew and the core-DFE
pair are our clock check on the same parasitics (``make fast-checks``).

Two layouts missed the clock check. The third read 0.609 ns of clk_core skew,
and the fourth, after the one-flop ref_tap change had moved the placement,
0.756 ns with the worst crossing pair at -0.439 ns against 0.4. A run with the
level's skew target lowered from 0.45 to 0.40 ns gave the same layout as the
run without it: the target is a setting that no stage of the scripted tree
reads. Reading the sink latencies by driver at ss showed the cause:

===============================  =====  =====  =====  =====
leaves of                        flops  min    mean   max
===============================  =====  =====  =====  =====
free clk_core leaves             1,734  2.419  2.692  2.899
u_corr gate                      2,618  2.776  2.891  3.113
u_ls gate                        781    2.913  2.972  3.054
u_regfile configuration gate     201    3.051  3.083  3.115
u_sequencer configuration copy   184    3.135  3.168  3.213
===============================  =====  =====  =====  =====

(derated arrivals, so above the clock check's figures). The tree balances the
latest sink of each head's branch, and the bank gates, which stand in the
place of regional buffers, end their branches 0.3 ns after the free leaves of
the same branch. The flow now lets a level balance the leaves as well: a leaf
whose latest register is earlier than the latest leaf by more than a step
gets a clkbuf_2 ahead of it, round by round. At 0.30 ns, 171 leaves were
delayed in five rounds (118, 29, 23, 1, 0), and the earliest leaf went from
2.362 to 2.793 ns on the placement estimate. The same layouts put the core
crossing flops 0.13 and 0.25 ns after the DFE ones on the sign-off's
extraction, where the flow had matched them on its placement estimate, so
the DFE tree now aims 0.15 ns later than clk_core there. The earlier levels
set neither, and their final DEFs are unchanged.

Clock trees of the last layout on the sign-off's parasitics, in ns:

======  ========  =====  =====  =====  =====
corner  clock     min    mean   max    skew
======  ========  =====  =====  =====  =====
ss      clk_core  2.580  2.808  3.076  0.496
ss      clk_dfe   2.713  2.736  2.788  0.074
ss      clk_fb    2.202  2.292  2.378  0.176
ss      clk_host  2.884  2.891  2.895  0.011
ff      clk_core  0.992  1.049  1.116  0.124
======  ========  =====  =====  =====  =====

The core-DFE crossing flops average 2.840 and 2.740 ns at ss, with the worst
pair at -0.206 ns. The SRAM clock pins lie at 2.575 to 2.886 ns. Hold-fix
cells take 999 cells and 1.08% of standard-cell area, and no hold path is
negative in any mode at ss, tt or ff.

Power
-----

``make fast-power-table`` against release 1.4's sign-off, in mW in the func
workload at tt:

======================  ===========  ===========  =======
figure                  release 1.4  release 1.5  change
======================  ===========  ===========  =======
power_mw                77.707       88.187       +10.481
clock_power_mw          9.024        13.004       +3.979
sequential_power_mw     11.655       15.712       +4.057
combinational_power_mw  6.124        8.363        +2.239
macro_power_mw          50.903       51.109       +0.206
======================  ===========  ===========  =======

===================  ============  ============  ===========  ===========  ======
class                cells 1.4     cells 1.5     release 1.4  release 1.5  change
===================  ============  ============  ===========  ===========  ======
SRAM macros          8             8             2.903        3.109        +0.206
SRAM stated power                                48.000       48.000       0
clock gates          15            15            0.044        0.062        +0.018
clock buffers        609           808           8.962        12.923       +3.961
flops and latches    7,339         7,589         11.655       15.712       +4.057
combinational cells  36,359        45,373        6.143        8.382        +2.239
===================  ============  ============  ===========  ===========  ======

The plan expected 12 to 16 mW more. It lands at 10.5 mW because the gated
units do the same work per slot in cycles: the correlator (+0.05 mW), the
Farrow interpolator, the least-squares accumulator, the divider and the SRAMs
(+0.21 mW) are clocked only while they work, and a slot is the same 0.5 ms.
What runs on the free clock pays for the rate: the trees (+3.96 mW, with 199
more buffers, 171 of them the leaf delays), the flops (+4.06 mW, 250 more of
them in the stages) and the logic (+2.24 mW, 9,000 more cells, most of them
the faster cells that the synthesis margin took). By unit, the peak search
(+1.05 mW, its stages on the free clock) and the sequencer (+0.75 mW) rose
most.

Pictures
--------

runs/fast-placed.png and runs/fast-layout.png are the placed and routed
layout, and runs/fast-congestion.png the signal wire use by layer
(``make fast-congestion``): met4 reaches 1.41 of its tracks beside the west
SRAM column, where 74 gcells are over 100%, and met1 to met3 stay under 0.85.

Mutants
-------

The sign-off's draw on the grade's sources, with the locked bench alone as at
a release, catches 25 of 30 (control 20 of 20, one set aside). Survivors 5, 19,
21 and 22 are release 1.0's survivors 5, 18, 21 and 22, in code the grade
leaves as it was. Survivor 16 (bit 5 of each imaginary term stuck at 0 in the
least-squares accumulator's low sum) changes LAST_RATIO only when the sum's
imaginary part is large and the feedback weak, which the locked bench's radio
never makes. The grade's own bench now turns the radio by a quarter in two
back-to-back slots and runs the last at a tenth of the loop gain, and a
hand-made copy of the mutant fails there (LAST_RATIO 0xa58c against 0xa589);
an extra bench does not count at a release, so the row stays in
signoff/pending.

``make fast-mutants`` counts the default draw and seeds 1 and 2 with the
locked bench and both of our benches (fast/function.toml):

=======  ====================  =====================  ==============================
draw     over all modules      control                survivors
=======  ====================  =====================  ==============================
default  26 of 30              20 of 20 (1 set aside)  5, 19, 21, 22 (release 1.0's)
seed 1   26 of 30 (2 proved    16 of 20               1, 2, 21, 23; 90, 94, 103, 106
         equivalent)
seed 2   29 of 30 (2 proved    20 of 20               22 (the correlator taking the
         equivalent)                                  least-squares beats)
=======  ====================  =====================  ==============================

These are the counts after the survivors' bench gained its runs energy_order,
count_updates and divider_phase (below), which kill seed 1's survivors 29,
100 and 102: seed 1 caught 25 of 30 and 14 of 20 before them, and 24 of 30
before the neighbours case of the grade's bench. The default draw and seed 2
are unchanged. The three draws ran side by side at four threads each, in
732, 1,077 and 604 s.
Seed 1's survivors in code that the grade's stages changed:

* 9, peak_search's previous_mag[1] inverted: killed by the new neighbours
  case, weak peaks (QUANT_SHIFT 0x0D08, PEAK_THRESHOLD 16) at fractions 8, 24
  and 40/64 whose neighbours near 100 make bits 0 and 1 of L and R reach the
  fraction; a hand-made copy fails on LAST_DELAY 0x194a against 0x1949.
* 90, the right neighbour's take condition stuck at 0, and 106, valid_4 stuck
  at 1 in the right neighbour's load: worked cases. Both change right_mag
  only while need_right is 1, and refine reads right_mag in one cycle, at
  refine_start. An interior peak has its right neighbour loaded, and
  need_right cleared, by the next lag in both versions; a peak on lag 255 is
  abandoned with cause 5 before refine starts. A side-by-side proof of
  peak_search (SymbiYosys, in a scratch folder, not in the project) gave the
  two right_mag values equal whenever need_right is 0, and need_right 0 at
  done for an interior peak, assuming a search starts with the pipeline
  empty, which the sequencer gives.

The other survivors of the extra draws are release 1.4's (finding P2), each
with its worked case: SRAM address bits inverted at every access, lane 9's
local_load reset, an abandon raising ls_start, ls_mode's reset, ls_hold
draining in 31 cycles, and the correlator taking least-squares beats.

The three that had no test now have runs of the survivors' bench
(tests/survivors_tb.sv, ``make survivors-bench`` on releases 1.4 and 1.5),
and a hand-made copy of each mutant fails its run on both releases
(``make survivors-bench-test``):

* 29, energy_checked inverted, judges the energy floor from the second gain
  cycle on. energy_order measures the 8-PSK design with the floor at 0 for
  its UPDATE_CYCLES (18,913 at 2:1) and ENERGY, sets the floor one above
  ENERGY, and places a DFE reset so that the sequencer first sees it in a
  planned cycle: one cycle before the gain step, in its second cycle and in
  its fourth at 2:1, where only one parity is in reach, and in its first,
  second and third at 4:3, where one cycle in four is out of reach. The
  interface now states the outcome: cause 3 up to the first gain cycle, cause
  7 from the second on. The copy reads ABANDON_CAUSE 0x8 against 0x80 with
  the reset in the second gain cycle, and so does a copy that judges the
  floor a cycle late. The latencies were placed in simulation: the result's
  cycle comes 2 cycles after strobe + UPDATE_CYCLES at 2:1 (1 at 4:3), the
  gain step's first cycle 89 cycles before the result's, and the sequencer
  sees the reset 6 cycles (4 at 4:3) after the clk_core edge that follows the
  clk_dfe edge after the pin falls.
* 100, COUNT_UPDATES bit 7 stuck at 0: count_updates makes 130 results and
  reads the count after each, in 7.5 s at 2:1; the copy reads 0x0 after the
  128th.
* 102, the divider's busy stuck at 1 once set. The divider's clock gate takes
  busy into its enable, so the clock stays on and the step count runs on
  between divisions, raising done every 64 cycles. The gain division starts
  1,117 cycles after the refine division in every measurement (the step reads
  28 there, on a probe of the copy at both grades), but the refine division
  starts wherever the gap since the last measurement leaves the count, and a
  done in its first two cycles ends it early with a wrong fraction.
  divider_phase measures the impulse design (fraction -11) 70 times, each
  strobe one clk_dfe edge later than the last relative to the measurement
  before and CAPTURE_OFFSET stepping through four values, since at 4:3 the
  capture ends on the feedback samples' grid; the copy fails on LAST_DELAY
  6400 at the third measurement at 2:1, and 6529 at the 34th at 4:3.

What failed or went unchecked
-----------------------------

* The mutant score at a release, above.
* No stage was put in the correlator, the Farrow interpolator, the
  least-squares accumulator or the divider; the one correlator stage tried
  placed worse and was dropped.
* The met4 column beside reference SRAM 0 is hotter than in release 1.4 (72
  gcells over 100% in our map); it routes with no violation and was left.
* The grade's synthesis margin is a figure of the synthesis tool (tools/); another tool
  would need its own way to keep 12% of the period free.
* A strobe on the clk_dfe edge where a DFE reset takes effect: fixed for the
  grade; releases 1.0 to 1.4 keep the 4:3 behaviour (one phase in three
  accepts it), and their locked bench does not reach that phase. Since then
  tested on releases 1.4 and 1.5 (run record "Testbench: the turned radio",
  R1; release notes erratum E1).
