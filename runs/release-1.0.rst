Release 1.0
===========

``make signoff`` ran once from a clean checkout of commit c0d094f (the RTL
of commit 902c14d): synthesis to GDS and the hand-off views in about 8
minutes on 8 cores, the whole sign-off in every mode at ss, tt and ff in 50
minutes (``-j 8``, DRC the longest at 45), then our own checks in 12. The run
was made with ``--record``, which wrote runs/signoff.csv, and beside the
shared limits, so the lock check compared them. The verdict::

    SIGNOFF OPEN clpc (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passes except the mutant score::

    OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught (0 others
          proved equivalent)
          survivor 5 (all): rtl/sync_bit.sv:16: u_host_bridge.u_ack_sync.stage
          is never reset
          survivor 18 (all): rtl/fb_capture.sv:17: u_fb_capture.fall_valid is
          never reset
          survivor 20 (all): rtl/clock_gate.sv:9: u_corr_gate.test_enable
          inverted at pin SCE of u_divider_gate.u_cell
    PASS  drc      3 of 3 items passed, 2678 s
          note: the kit's density deck bounds each metal from above, over the
          whole die; it has no minimum and no windows

The control draw catches 19 of 20. The five survivors of the main draw were
tried three ways: directed pin tests in the second pass, tests of exact
latencies, resets in mid-traffic and held outputs in this one, and checkers
bound into the units (``make rules``), which catch every survivor but which
the sign-off's bench refuses and its flattened mutant netlist would not
carry. The item stays in signoff/pending with that cause, and the block is
released as not signed off. ``signoff run --release`` was not run, because a
release run allows nothing open.

Figures
-------

From the sign-off's report and our own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off
     - release 1.0
   * - setup slack, func at ss / tt / ff (ns)
     - +0.796 / +2.114 / +2.214
     - +0.599 / +2.206 / +2.633
   * - worst hold slack (ns)
     - +0.077 (func, ff)
     - +0.057 (func, ff)
   * - clk_core insertion at ss, latest register / SRAM pin (ns)
     - 4.106 / 4.069
     - 3.370 / 3.216
   * - clk_core skew at ss (ns)
     - 0.402
     - 0.392
   * - clk_fb insertion at ss (ns)
     - 1.306
     - 2.636
   * - core-DFE crossing pair at ss (ns)
     - 0.426
     - 0.252
   * - port skew in shift and capture at ss (ns)
     - 2.423
     - within the window (0.519 reported)
   * - antenna nets
     - 4
     - 0
   * - static IR drop, VDD / VSS
     - 0.06% (fed over whole straps)
     - 10.3 mV / 10.1 mV, 0.57% (fed at the strap ends)
   * - standard cells without taps, and their area
     - 50,175, 516,477 um^2
     - 44,408, 493,336 um^2
   * - hold-fix cells
     - 937, 1.49%
     - 828, 1.12%
   * - power, func workload at tt
     - 95.2 mW
     - 95.5 mW
   * - wire length
     - -
     - 2.03 m

Our own checks all pass: the scan chain check (eight of 906 and 907 flops,
0.06% from the mean), the scan shift simulation (1,830 shifts at 40 ns, every
bit of every chain out in order), the four-state reset check (no control
output unknown after any reset), the clock check at ss, tt and ff, the paths
from the ADC pins, the hold table in every mode, the views' read-back (arcs
within 9.0 ps of the layout at ss, the abstract and the GDS as in the DEF)
and the cells by cause (none unclassified).

The hold table by mode and path class, from the same run:

.. include:: hold_table.rst

Worst paths
-----------

``make worst-paths`` times the layout of commit c0d094f once at ss and once
at ff, on the final DEF with the SPEF of the hand-off views, and takes the
worst paths apart. Its table is included at the end of this section.

At ss in func mode our timing and the sign-off's put the same two Farrow
paths at the top, in the opposite order. We find +0.437 ns from
``u_farrow.g_part[1].t_copy[1][2]`` to ``u_farrow.g_part[1].h1[19]`` and
+0.465 ns from ``u_farrow.window_i[2][2]`` to ``u_farrow.g_part[0].k3[17]``,
where the sign-off gives +0.668 and +0.599 ns. The sign-off extracts its own
parasitics, while our checks read the router's extraction in the views. The
0.13 to 0.23 ns between the two was not traced further, so the +0.599 ns in
the README is the sign-off's figure and ours is the more pessimistic one. Run
record "Timing gap between our timing and the sign-off's" later traced it to
the two extractions.

The sign-off's worst path ends in k3, the cubic coefficient of the Farrow
interpolator. Of its 10.62 ns data path, eight full adders (fa_2) take
6.81 ns (64%), 0.76 to 1.20 ns each, the launch flop's clock-to-output takes
0.85 ns, and xor, buffer and nand cells the rest. Wire delay is under
0.01 ns, because the extracted load shows up in the cell delays. Both flops
sit behind the Farrow clock gate, whose branch carries four of the clock
tree's delay buffers (clkbuf_2, 0.71 ns at launch and 0.64 ns at capture).
These cancel apart from the derate. The launch clock reaches its flop
0.51 ns later than the capture clock reaches its own, through other region
and leaf buffers, and clock reconvergence pessimism gives 0.20 ns of that
back. Our worst path, the h1 sum of the other Farrow part, has three full
adders (2.48 ns) and a long carry chain of nand2 and o21ai cells instead.

So setup is limited by arithmetic depth in the Farrow products, not by wires
or by the clock tree. A product with its final carry fills 10.6 to 10.9 ns of
the 12.207 ns period at ss, because a sky130hd full adder costs about 1 ns a
stage there. The clock takes about 1.1 ns: 0.37 ns of uncertainty, 0.44 ns of
setup time and 0.31 ns of skew after pessimism removal. A shorter period would
need another pipeline stage in those products, which the frozen RTL rules out
for this release.

At ff the worst hold path in func is a core-to-DFE crossing, from
``u_gain.shadow_gain[13]`` (clk_core) to ``u_gain_out.gain_seen[13]``
(clk_dfe), at +0.046 ns. The capture clock arrives 0.31 ns after the launch
clock (1.406 against 1.097 ns), because clk_dfe carries its 0.3 ns source
latency and seven delay buffers (0.54 ns) that align its tree with clk_core.
The data path is the flop's clock-to-output (0.211 ns) and one hold repair
cell (clkdlybuf4s25, 0.154 ns). This is the core-DFE row of the hold table
above (0.045 ns there, from four digits).

In shift and capture the worst hold path is the same scan hop, from
``u_sequencer.gain_readback[0]`` to pin SCD of ``u_ls.den[16]``, at
+0.090 ns. Both test modes time all four trees as one clock (clk_scan), so
they find the same path. Its data path is the clock-to-output alone
(0.208 ns), with no hold repair cell, against a capture flop that is clocked
0.13 ns later through the branch of the LS clock gate.

.. include:: worst_paths.rst

Known weaknesses
----------------

* The crossing entry for scan_out names the tail of chain 7 that stitching
  by location picks in this layout (u_host_bridge.addr_held); a placement
  that moves the tail needs the entry changed with it.
* Our hold table reads the func core-DFE class at 0.045 ns at ff, where the
  sign-off's worst hold is 0.057 ns; the two extractions differ by that much.
* The timing views carry the 5% derate on setup and hold arcs but not on
  clock-to-output or the clock tree paths, so the chip must derate the clpc
  instance (integration notes, "Timing views").
* flow/settings.tcl is an input of every stage, so any change to it reruns
  the flow from the floorplan (about 8 minutes).
* The checkers of ``make rules`` run only in our own simulation: the
  sign-off's bench refuses binds.
