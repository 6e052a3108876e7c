New-result flag in metal only
=============================

Release 1.3 adds the new-result flag (interface, "New-result flag") to release
1.2's layout by reconnecting 14 of its 510 spare cells. No cell was added,
removed, moved or resized, and the routing changed only on the 28 nets that
the patch touches. The figures below come from the layout of commit e43a5a3
(``make new-result-layout``, final DEF b2b8ddcedee84748de18b0549cac523d) and
from the whole sign-off of ``make new-result-signoff`` on a clean checkout of
353fa0e, which built the same DEF:

::

    SIGNOFF OPEN clpc_new_result (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The first release run, from e43a5a3, signed the level off without its patched
sources, which nothing in a clean tree had built: design, bench, coverage,
gatesim, size, equiv, rtl, macros, power and ir stopped on missing files.
353fa0e makes the level's sign-off build them first.

Spares used
-----------

Each gate was placed at the mean of the pins it joins and took the nearest
free spare of its type (eco/new_result/plan.py). The acknowledge decode and
VERSION's bit took group 03, beside the address decode of the register file;
the flag and STATUS's bit took group 07, beside the sequencer's LAST_GAIN
enable and the answer mux. Places are the lower left corners from the DEF.

.. list-table::
   :header-rows: 1

   * - spare
     - type
     - x, y (um)
     - new function
   * - spare_03_nand2_1
     - nand2_2
     - 546.02, 280.16
     - address bits 1:0 not 11
   * - spare_03_or2_0
     - or2_2
     - 551.08, 282.88
     - address bits 3:0 not 0011
   * - spare_03_nand2_0
     - nand2_2
     - 545.56, 277.44
     - not (write and data bit 1)
   * - spare_03_nor2_0
     - nor2_2
     - 546.02, 282.88
     - write of bit 1 to an address ending 0011
   * - spare_03_mux2_0
     - mux2_2
     - 565.80, 282.88
     - ACK_RESULT: the above with address bits 7:4 zero
   * - spare_03_nor2_1
     - nor2_2
     - 548.78, 282.88
     - address bits 3:0 are 0001
   * - spare_03_a21oi_0
     - a21oi_1
     - 557.52, 282.88
     - not VERSION (0x01)
   * - spare_03_and2_0
     - and2_2
     - 552.46, 285.60
     - read word bit 8, inverted, with VERSION's 1
   * - spare_07_mux2_0
     - mux2_2
     - 576.38, 408.00
     - flag kept unless acknowledged
   * - spare_07_o21ai_0
     - o21ai_1
     - 570.40, 410.72
     - next flag, inverted (set, kept, core reset)
   * - spare_07_inv_0
     - inv_2
     - 569.48, 408.00
     - next flag
   * - spare_07_flop_1
     - sdfxtp_1
     - 576.84, 405.28
     - NEW_RESULT (chain as in release 1.2)
   * - spare_07_a21oi_0
     - a21oi_1
     - 568.56, 410.72
     - read word bit 9, inverted, with the flag at STATUS
   * - spare_07_inv_1
     - inv_2
     - 570.86, 408.00
     - read word bit 9

.. image:: new-result.png
   :width: 450

The used spares and the touched nets highlighted over the die, and around the
change (new-result-zoom.png), from ``make new-result-image``.

Wire and nets
-------------

The 28 touched nets hold 3,245 um of wire against 2,091 um in release 1.2, so
the change adds 1,154 um; the congestion map (new-result-congestion.png, from
``make congestion BUILD=build/new_result``) reads 1,932.6 mm of signal wire
against 1,931.4 mm, with no gcell over 100% and met4 at 100% in 45 gcells
against 41. The longest new nets are ACK_RESULT from group 03 to group 07
(150 um) and the two read-word bits back to the answer mux (121 and 84 um).
Every other net keeps its wires: the DEF's net entries differ from release
1.2's in exactly the touched nets, and met5 fill, the components, pins,
blockages and supply nets are unchanged. The sign-off's frozen check counts
29 rerouted nets against its limit of 56 (twice the touched nets); which net
it counts beyond the 28 was not traced.

Timing on the sign-off's extraction
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - worst setup, func at ss
     - +0.599 ns
     - +0.5993 ns
   * - worst hold, all modes at ff
     - +0.081 ns
     - +0.0813 ns
   * - worst setup through a touched net, ss
     - -
     - +2.413 ns (VERSION's bit 8 into access_rdata[8])
   * - worst hold through a touched net, ff
     - -
     - +0.251 ns (the flag's flop)
   * - max slew, capacitance, fanout
     - pass
     - pass
   * - static IR drop, power at tt
     - 8.8 mV, 96.756 mW
     - 8.8 mV (0.49%), 96.756 mW

The per-net slacks come from ``make new-result-paths`` on the sign-off's SPEF.

Slew: what failed on the way
----------------------------

Setup and hold were met from the first layout; slew was not. Each new branch
runs 50 to 150 um, since the nearest spare group to the register file's
decode is 50 um or more away, and a weak driver does not carry that within the
0.5 ns limit at ss:

.. list-table::
   :header-rows: 1

   * - layout
     - worst slew at ss
     - cause and next step
   * - one group, address decode from the nets that have it
     - 0.663 ns on an or3_1 (not VERSION), 0.628 on an inv_1, 0.605 on a nand3_1
     - decode built again from drive-2 and buf_4 nets (address bits,
       bits 7:4 zero, bits 3:2 not zero)
   * - two groups, nor2 driving 135 um to group 07
     - 0.625 ns on the nor2_2
     - spare buf_4 after the nor2, then dropped by the next step
   * - decode in group 03, flag in group 07
     - 0.532 ns on the buf_1 of bit 8, 0.622 on a buf_2 of the core reset
     - core reset from the buf_2 nearest group 07 (21 um); bit 8 by an and2
   * - bit 8's AND in a mux2, then an and2
     - 0.550 ns, then 0.507 ns on the buf_1
     - the buf_1's branch ran 111 um; routed alone first: 0.5005 ns
   * - that branch with double spacing
     - 0.540 ns (126 um)
     - the wire back from the and2 instead routed first, with the clock
       trees' rule of double spacing
   * - final
     - pass
     -

The buf_1 that drives bit 8's new branch is the tightest driver left. Its
slew passes, but the margin was not read out of the report.

Our own checks on the sign-off's extraction
-------------------------------------------

``make new-result-checks`` reads the sign-off's parasitics, not the flow's
(the integration notes, section "Release 1.3", give why). Floorplan, chains
(the flag's flop in its chain, as in release 1.2), scan shift, four-state reset
with the flag's flop watched, ADC paths, the hold table (no negative slack in
any mode and class, hold-fix cells 1.28%), views read back and the spare table
(14 in use) pass. ``make new-result-test-reset`` shows the reset check failing
when the flag's flop holds its own output.

The clock check fails: the clk_core to clk_dfe match at the crossing flops is
0.405 ns at ss (u_ref_tap.toggle to u_ref_tap.toggle_seen) against our limit of
0.4 ns, and clk_core's skew reads 0.579 ns against 0.548 ns on the flow's
extraction. The trees are release 1.2's, which the frozen check holds as they
are, and release 1.2 met both limits on the flow's extraction; the miss is the
extraction gap, not the change. It stays listed.

Rerouted nets and the bit 8 slew
--------------------------------

The sign-off's frozen check counts 29 rerouted nets against the 28 that the
change touches. ``make new-result-rerouted`` compares the wiring of every net
of release 1.2's final DEF with release 1.3's, net by net, and on the check's
own inputs (``frozen/start.def`` and ``frozen/final.def`` of the release run of
353fa0e) exactly the 28 touched nets differ: the 13 new nets and 15 existing
ones. No other net was moved by the router, and VDD and VSS are unchanged.
The 29th item is the metal fill, which the check reads as one more net and
which the final stage draws again. Every changed fill shape lies within
32 um of a touched net's wire on its layer, and met5's fill is unchanged.

============  ==================  ==================  =======  =====
layer         fill shapes, 1.2    fill shapes, 1.3    removed  added
============  ==================  ==================  =======  =====
met2          193,289             193,298             125      134
met3          217,404             217,414             354      364
met4          255,609             255,434             450      275
met5          146,629             146,629             0        0
============  ==================  ==================  =======  =====

The bit 8 branch of the read word is load_slew4202, a buf_1 driven by the
nor4 _57216_, on net4194. The change moved its only load to the spare
spare_03_and2_0, and its wire grew from 11.6 to 103.4 um. The sign-off's
electrical items do not name the pin, so ``make new-result-slew`` measures it
on the sign-off's own layout and parasitics at ss (OpenSTA, the three modes'
SDCs, whose max transition of 0.5 ns is the limit):

===============================================  ===============  =======  ========
pin                                              slew rise/fall   limit    margin
===============================================  ===============  =======  ========
load_slew4202/A                                  0.366 / 0.083    0.5 ns   0.134 ns
load_slew4202/X and spare_03_and2_0/A            0.492 / 0.297    0.5 ns   7.9 ps
_34507_/X and spare_03_nand2_0/A (net _01309_)   0.480            0.5 ns   20 ps
===============================================  ===============  =======  ========

The bit 8 branch is the tightest slew of any standard-cell pin in the layout
at ss, and the register write's net _01309_, also touched, comes next;
untouched nets peak at 0.479 ns. The load is 26.0 fF against the buf_1's
81.5 fF. Neither was read at tt or ff.

Not checked
-----------

The change's own slacks before the change, for the existing nets that
it touches. The flag's logic in the bench on the routed netlist, beyond the
sign-off's gate-level runs.
