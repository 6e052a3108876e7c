RF step dwell ECO
=================

Release 1.1 adds the RF_HOLD register (0x0E), its copy and a 4-bit hold counter
in the sequencer, and a hold input to the RF step rule. We made the change as a
functional ECO on release 1.0's routed database (before fill), so that the
frozen layout keeps every cell that the change does not touch in its place. The
RTL, constraints and layout scripts of release 1.0 are unchanged. The ECO lives
in eco/rf_hold/ and runs with ``make eco-layout``, which builds release 1.0 first
where it is missing. The stage figures below come from ``make eco-layout`` with
the scripts of commit c63c8c1, on release 1.0 rebuilt by ``make eco``. A second
run from an empty build/rf_hold, after the patch stage's last changes, wrote
the same patch, the same routed database and the same final DEF byte for byte,
in 5 min 36 s, and so did ``make eco-layout`` at commit 4262682 on release
1.0's own build. The sign-off figures come from ``make signoff`` run from a
clean checkout of commit 4262682, which built release 1.0, then the ECO, and
signed off both (section "Whole sign-off").

How the ECO works
-----------------

The patched RTL is synthesized with release 1.0's script. The comparison then
reads the netlist that the layout itself writes (release 1.0's ECO stage output)
and the patched netlist. Every register, SRAM input pin and output port is
matched by name, and each of its input pins by the function of its fan-in cone
down to register outputs, ports, macro outputs and constants. Flat resynthesis
rebuilds much unchanged logic in another shape (a first, purely structural
comparison called 5,986 of 7,256 registers changed), so each net gets a random
simulation signature, and nets of equal signature are proven equal by one SAT
sweep over a miter of both netlists (ABC's ``fraig``). What the sweep does not
prove counts as changed. The patch is the patched netlist's cone of each changed
pin, cut wherever a net is proven equal to a net of the layout, which is then
reused.

The layout stages are OpenROAD Tcl on the database:

#. ``patch.tcl`` adds the cone cells (prefix ``eco_``) and the new flops as
   their scan twins, reconnects the changed pins, and removes every gate of the
   old cones that no longer drives anything. Each new cell goes to the centroid
   of its pins, the new flops hang on the nearest leaf of the clk_core tree and
   of the scan_en tree, and each joins the scan chain between the two
   neighbours of its domain that lie nearest to it. The legalizer then runs with
   every start cell locked.
#. ``route.tcl`` routes the touched nets again (incremental global route, old
   wires destroyed, detailed route on met1 to met4), and leaves the start cells
   locked for the stages that follow.
#. Release 1.0's own ECO stage (antennas, hold, slew and load on extracted
   wires), fill, GDS and views run unchanged in a make of their own with
   ``BUILD=build/rf_hold``. It rebuilt nothing before the ECO stage; its only
   other steps were the two SRAM view copies under build/rf_hold/lib.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - comparison
     - 12 registers added, none removed, 29 changed (29 D pins); 15,022 pins
       proven unchanged; 287 cells to add, 305 layout nets reused
     - 94 s
   * - patch
     - 287 cells added, 318 removed (317 gates and buffers, 1 diode), 29 pins
       reconnected, 681 nets touched, no start cell moved
     - 1 s
   * - route
     - 681 nets routed, 26 router violations (release 1.0: 26, all at the
       notch), 24 antenna nets left, no net open
     - 20 s
   * - release 1.0's ECO stage
     - 34 diodes, 346 repair buffers, 15 new cells resized, 727 nets rerouted;
       617 slew and load misses at ss cleared
     - 99 s
   * - fill, GDS, views
     - as release 1.0
     - about 2 min

The changed registers are the ones the change names: u_gain.new_step[5:0] and
u_gain.stepped[16:0] (the hold input of the RF step rule), and
u_regfile.access_rdata bits 0 to 3 (the RF_HOLD read) and 8 and 9 (VERSION goes
from 1 to 2). Three of the 29 pins (new_step[5], access_rdata[2] and [3]) agree
with the layout in 2,048 random patterns and are not proven equal by the sweep;
they are patched like the others. The new flops are
u_regfile.rf_hold_updates[3:0], u_sequencer.active_rf_hold[3:0] and
u_sequencer.hold_left[3:0], all on the clk_core tree and all in scan chain 1,
which grows from 906 to 918 flops (1.10% from the mean of 908).

Cells added by the patch, by master:

.. list-table::
   :header-rows: 1

   * - masters
     - cells
   * - a22oi_1 61, o22ai_1 31, nand2_1 20, a21oi_1 19, o21ai_0 19, inv_1 15,
       a22o_1 13, sdfxtp_1 12, nand4_1 12, o2bb2a_1 11, nor2_1 7, and2_1 6
     - 226
   * - nand3_1 5, xnor2_1 5, or4_1 4, xor2_1 4, a21o_1 3, a221oi_1 3,
       a2bb2oi_1 3, a221o_1 2, a32oi_1 2, and3_1 2, and4_1 2, inv_2 2,
       nor3_1 2, o21bai_1 2, o221ai_1 2, o31ai_1 2, o32ai_1 2, or2_1 2
     - 49
   * - a21boi_0, and2b_1, and2b_4, nand2b_1, nand4b_1, nor2_2, nor2b_1,
       nor4_1, o2111ai_1, o21a_1, o21ba_2, o22a_1, one each
     - 12

The removed cells are mostly the old read mux and step logic (a22oi 40, o22ai
31, a21oi 28, a22o 16) and 98 repair and hold buffers of the old cones. The
repair buffers of the ECO stage are buf_1 to buf_12 and clkbuf_1 to clkbuf_8.

Timing on extracted wires, from the ECO stage's report (setup / hold in ns,
release 1.0 as its own ECO stage left it, then the ECO before and after that
stage's repair). Capture mode reads as shift at every corner:

.. list-table::
   :header-rows: 1

   * - scene
     - release 1.0
     - ECO, before repair
     - ECO, after repair
   * - func ss
     - 0.451 / 0.275
     - -5.339 / 0.275
     - 0.451 / 0.275
   * - func tt
     - 2.161 / 0.130
     - 2.168 / 0.130
     - 2.175 / 0.130
   * - func ff
     - 2.604 / 0.037
     - 2.607 / 0.041
     - 2.611 / 0.072
   * - shift ss
     - 4.484 / 0.413
     - 4.477 / 0.414
     - 4.476 / 0.534
   * - shift tt
     - 6.833 / 0.190
     - 6.829 / 0.198
     - 6.828 / 0.217
   * - shift ff
     - 7.792 / 0.086
     - 7.790 / 0.091
     - 7.790 / 0.106

Sign-off's slack and electrical checks on the final ECO layout
(``--only frozen,slack,electrical``, 4 minutes) pass, with worst slacks in ns:

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - tt
     - ff
   * - setup, func
     - 0.596
     - 2.218
     - 2.639
   * - setup, shift and capture
     - 6.068
     - 7.711
     - 8.410
   * - hold, every mode
     - 0.517
     - 0.201
     - 0.097
   * - removal, func
     - 0.266
     - 0.128
     - 0.069

Release 1.0's sign-off read func setup +0.599 / +2.206 / +2.633 ns and a worst
hold of +0.057 ns. The block grows from 44,408 standard cells and 493,336 um^2
(without taps and fill) to 44,757 cells and 495,199 um^2.

Timing before and after, by sign-off
-------------------------------------

Worst setup and hold slack in ns from the whole sign-off of each level:
release 1.0's of commit c0d094f and release 1.1's ECO level. Hold improves
at ff in func because the ECO stage's hold repair, which runs once the patch
has given it misses to mend, works to its margin on every path and so also
added 44 hold cells on release 1.0's closest paths.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func
     - ss
     - +0.599
     - +0.596
     - +0.413
     - +0.517
   * - func
     - tt
     - +2.206
     - +2.218
     - +0.183
     - +0.201
   * - func
     - ff
     - +2.633
     - +2.639
     - +0.057
     - +0.097
   * - shift and capture
     - ss
     - +6.082
     - +6.068
     - +0.440
     - +0.517
   * - shift and capture
     - tt
     - +7.718
     - +7.711
     - +0.203
     - +0.201
   * - shift and capture
     - ff
     - +8.414
     - +8.410
     - +0.098
     - +0.097

The worst setup path at ss is release 1.0's (u_farrow.window_i[2][2] to
u_farrow.g_part[0].k3[17]); the new logic is not on any of the worst paths.

Pictures
--------

The patch's cells (``eco_*``) are green and the ECO stage's repair cells
yellow, over the whole die and around the patch (``make eco-image``, from the
ECO layout of commit 4262682):

.. image:: eco-rf-hold.png

.. image:: eco-rf-hold-zoom.png

The patch sits above the SRAMs u_ref_ram1 and u_ref_ram3, beside the register
file and the sequencer. The repair buffers follow the long nets of the new read
mux across the logic. The picture script fails, and make with it, when the ECO
stage's report has no list of repair cells (tried on release 1.0's build).

Whole sign-off
--------------

``make signoff`` ran once from a clean checkout of commit 4262682 (``-j 8``,
with ``--record``): release 1.0 to GDS in about 4 minutes, its sign-off in 38
and our own checks, then the ECO in 6 minutes, its sign-off in 43 (DRC the
longest at both) and our own checks on it. Its final DEFs equal, byte for byte,
release 1.0's of commit c0d094f and the ECO's of the partial runs above. The
verdicts::

    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN clpc_rf_hold (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

For the ECO level, frozen, equiv, rtl and goals read::

    PASS  frozen   7 of 7 items passed
          cells_added=633 cells_removed=317 cells_resized=0 cells_moved=0
          nets_rerouted=2248
    PASS  equiv    6 of 6 items passed
    PASS  rtl      7 of 7 items passed
    PASS  goals    4 of 4 items passed
          bench_update_cycles 39689 (at most 40960), die_area_um2 8.3603e+06
          (at most 8.3604e+06), cells_moved 0 (at most 0), cells_added 633
          (at most 698)
    OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught

The mutant draw of the patched RTL is the same as release 1.0's, with the
same five survivors (run record "Mutant survivors"), and the row stands in
signoff/pending. The bench's eleven runs took 39.4 s together in this run,
with other jobs on the machine, against 28.6 s alone and the 40 s the
sign-off asks the bench to keep under.

Checks
------

The whole sign-off above ran every check of the command on the ECO level.
Before it, while the ECO was made, the partial runs below had each group in
turn, on the same layout, and our own checks ran with ``make eco-checks``:

* Our own checks, ``make eco-checks`` in the run of commit 4262682: the scan
  chain check, the start cells' places, scan shift and four-state reset of
  the netlist, the clock trees (clk_core 3.371 ns at ss, skew 0.382 ns, SRAM
  clock pins 3.213 ns, crossing pairs within 0.280 ns), the ADC paths, the
  hold table in every mode (no negative slack, 872 hold-fix cells, 1.15% of the
  standard-cell area, 44 more than release 1.0) and the views read back by
  other tools all pass.
* Sign-off, ``--only frozen``: 7 of 7 items pass, with 317 removed cells and 12
  added flops excepted (signoff/clpc_rf_hold.frozen.toml, generated from the
  patch report by ``make eco-frozen``). Its figures: 633 cells added, 317
  removed, none resized or moved, 2,248 nets rerouted.
* Sign-off, ``--only equiv``: the routed netlist equals the patched netlist
  (6 of 6 items, 43 s, scan_en and scan_mode held low).
* Sign-off, ``--only structure,crossings,placement,routing,antenna,clocks,rtl``
  (11 min): all seven pass. The rtl check compares the final netlist with the
  patched RTL, and 934 of its 22,319 compare points (the correlator lanes'
  products) rest on 20,000 random cycles, not on a proof.
* Sign-off, ``--only drc,lvs,grid,macros,corners,parasitics,sdc,constrained,exceptions``
  (38 minutes, DRC the longest): all nine pass, the SRAMs as black boxes.
* Sign-off, ``--only gatesim,power,ir`` (8 minutes, with the bench patch of
  release 1.1): the bench passes in all eleven runs on the synthesized and on
  the final netlist (22 of 22 items), power in the func workload is 95.6 mW at
  tt (release 1.0: 95.5 mW), and the static IR drop is within its limit. A first
  run of these three checks with release 1.0's bench failed every run on the
  bench's VERSION revision check alone.
* ``make eco-check-placement``: no start cell moved, and only the 318 cells
  that the patch lists were removed.
* Scan chains: scripts/check_chains.py on the final DEF passes (eight chains,
  largest deviation 1.10%), and ``make scan-sim`` with the ECO's netlist and
  chain report shifts every bit of every chain out in order (1,852 shifts).
* ``make reset-check`` on the ECO's netlist: no control output unknown after any
  reset.
* ``make eco-compare-test``: the comparison fails on a netlist with a register
  left out (``FAIL: ... 1 nets have loads and no driver, such as
  dfe_rf_step[0]``), and with one NAND made a NOR it finds 22 changed registers
  and no added one.
* ``make eco-stage-test``: the patch stage stops on a patch that names a net the
  layout lacks (``layout net no_such_net not found``), and the placement check
  fails on a start cell moved by one site and on one removed that the patch
  does not list.

Problems met
------------

The first route stage left the start cells PLACED. Release 1.0's ECO stage then
resized 95 of them and its legalizer, which locks only PLACED cells that the
repair did not touch, moved 15 (up to 10 um). The route stage now locks every
start cell. The repair then resizes none of them and adds buffers instead, and
timing came out as before. As a side effect the final DEF lists 43,986 start
cells as FIXED where release 1.0 has PLACED.

The first stitching put each new flop where it added the least wire. For
u_regfile.rf_hold_updates[0] that was the middle of a long hop of chain 5
between u_mem.out_ref[25] and its successor, and the ECO stage gave up on an
antenna violation at the new flop's SCD pin after four rounds of diodes (ratio
9,589 against 7,482 on side area). Each new flop now goes between the two
neighbours nearest to it, at most 23 um away in total.

Before repair, func at ss misses by 5.3 ns with 617 slew and load misses. The
new read mux gathers u_mem.host_data and the other readable registers from
across the die, and its centroid placement puts size-1 gates on long wires
(6 ns slew on eco__57216_). The ECO stage's repair clears this with 346
buffers, against 98 buffers removed with the old cones. The legalizer moved 11
of the new cells over 12 rows, eco__57217_ by 134 um, where no site was free
nearer.

Release 1.0 was rebuilt here to its ECO stage (``make eco``, 2 min 52 s). A copy
of an earlier build, made with the global-route margins of 30 and 20% that
commit ecd4e05 replaced, held 48,511 cells and was not used. The rebuild has
44,416 cells with the eight SRAMs, as release 1.0's record gives 44,408
standard cells, and the same 26 router violations.

Not checked
-----------

The three pins that the sweep leaves unproven are patched, and the
equivalence check proves the result. The rtl check rests 934 compare points on
random cycles. The ECO stage's repair was not asked to size the patch's cells
before buffering, so the cells added lie 65 under the target of 698. No
spare cells were placed in release 1.0, so the patch needed new sites, and a
later metal-only change would need spares first.
