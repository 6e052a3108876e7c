Timing gap between our timing and the sign-off's
================================================

The review of release 1.0 found our setup slack on the two worst Farrow paths at
ss 0.13 to 0.23 ns below the sign-off's (run record "Release 1.0", section
"Worst paths"). We traced it on release 1.0, commit c0d094f layout, with the
sign-off's own output of that layout: its parasitics, its setup report, the
constraints as its timer held them and its slack list, at ss and at ff. The
sign-off timed the same final DEF as our build, byte for byte.

How the comparison works
------------------------

``make timing-gap`` times one setup path in func mode at one corner, in two
sessions of our own timer that read the same DEF, constraints/func.sdc and the
set-up of scripts/load_layout.tcl. The first reads the flow's SPEF (the views'
``clpc_ss.spef``), and the second the sign-off's, held to exactly the points and
edges of the first session's path. scripts/timing_gap.py then sets both beside
the sign-off's own report of the path. Column A below is our timing on the
flow's SPEF, B our timing on the sign-off's SPEF, and C the sign-off's report,
so B - A is what the extraction moves and C - B what the two timers and their
set-up move. The script also lists each stage's cell, arc, delays, slews, net
capacitance (wire and pin) and net resistance, every endpoint's slack on all
three, both SPEF files over every net, and the clock and derate settings that
each timer held. It fails on a missing file, an unparsed line, a path that is
not in the sign-off's report, a netlist that differs from the timed cells, a
SPEF without a net of the path, and a stage that cannot be matched between the
timings (``make test-timing-gap``, 10 passed).

Result
------

The whole gap is the extraction. Our timer on the sign-off's SPEF lands within
1 ps of the sign-off's report on both paths.

.. list-table:: Setup slack at ss in func (ns)
   :header-rows: 1

   * - path
     - A flow SPEF
     - B sign-off SPEF
     - C sign-off report
     - B - A
     - C - B
   * - ``u_farrow.window_i[2][2]`` to ``u_farrow.g_part[0].k3[17]`` (the sign-off's worst)
     - +0.4655
     - +0.5988
     - +0.5992
     - +0.1333
     - +0.0004
   * - ``u_farrow.g_part[1].t_copy[1][2]`` to ``u_farrow.g_part[1].h1[19]`` (our worst)
     - +0.4369
     - +0.6669
     - +0.6679
     - +0.2300
     - +0.0010

On the k3 path the data path is 0.140 ns shorter on the sign-off's SPEF. Both
clock latencies are 0.053 ns shorter and cancel, and the reconvergence credit
drops by 0.005 ns along with the shared clock path's delay. The h1 path has 36
data stages against 22, so it gains 0.232 ns. Wire delay is 7 and 15 ps on the
two data paths in both timings. The gain is in the cell delays, 3 to 18 ps a
stage, because every net is lighter in the sign-off's SPEF. The 22 data nets of
the k3 path carry 56.0 fF of wire in ours and 44.5 fF in the sign-off's, a net
taking 0.63 to 0.88 of our figure, on 151.0 fF of pins that both count alike.
One stage from the two reports (A, then B):

.. code-block:: text

         2   13.6377    0.1688    1.1961    7.4290 ^ _45541_/SUM (sky130_fd_sc_hd__fa_2)
         2   12.6589    0.1610    1.1867    7.3108 ^ _45541_/SUM (sky130_fd_sc_hd__fa_2)

Why the extractions differ
--------------------------

The flow extracts with the place-and-route tool's own engine, and the sign-off
with OpenROAD's OpenRCX. Both read the kit's rules.openrcx.sky130A.max.calibre
at ss, and both SPEF files hold every one of the 47,728 nets. OpenROAD's own
extraction of our final DEF reproduces the sign-off's SPEF with every net's
resistance and capacitance equal, from these commands:

.. code-block:: tcl

    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    read_lef build/clpc/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_def build/clpc/6_final.def
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef openrcx_ss.spef

.. list-table:: Both SPEF files at ss over every net
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - ground capacitance (pF)
     - 283.68
     - 220.05
   * - coupling capacitance (pF)
     - 108.76
     - 129.90
   * - wire capacitance (pF)
     - 392.44
     - 349.95
   * - resistance (kohm)
     - 4672
     - 4866
   * - met1 / met2 / met3 / met4, aF per um
     - 161 / 147 / 166 / 159
     - 144 / 148 / 161 / 149
   * - met1 / met2 / met3 / met4, ohm per um
     - 1.662 / 1.663 / 0.232 / 0.233
     - 1.670 / 1.668 / 0.233 / 0.232
   * - mcon / via / via2 / via3, ohm each
     - 9.12 / 4.23 / 3.24 / 0.36
     - 9.50 / 4.83 / 3.58 / 3.49

The per-um and per-via rows are least-squares fits over all routed nets, from
each net's length by layer and vias by cut in the DEF (table "Wire capacitance
and resistance by layer and via" in the included table below). They give this
picture:

* Capacitance. Our extraction puts 12% more wire capacitance on the layout
  and makes the median net 25% heavier. Short nets take most of it. The
  sign-off's figure is 0.68 of ours on the median net under 5 um, 0.79 from 5
  to 20 um, 0.85 from 20 to 100 um and 0.95 over 500 um. Per um, met1 is 12%
  and met4 7% heavier in ours and met2 and met3 agree within 3%, and the rest
  sits at the pins and the met1-met2 vias.
* Coupling. The sign-off keeps 37% of the wire capacitance as coupling to
  other nets, ours 28%, and grounds the rest. Both timers count coupling as
  grounded capacitance, so only the total moves the delays here.
* Resistance. Per um the two agree within 0.5%. Our vias are lighter: the
  met3-met4 via is 0.36 ohm in ours against 3.49 in the sign-off's (the
  technology LEF gives 3.41), and mcon, via and via2 are 0.3 to 0.6 ohm lower.
  That is 4% of the total resistance, and on these paths worth under 1 ps.
* Pin capacitance. Neither file includes the pins (``PIN_CAP NONE``), and both
  timers add the same Liberty pin capacitance, equal on every net of the path.

The place-and-route tool's extraction settings tried (coupling threshold,
neighbour reach, context depth, resistance from the LEF, older engines) do not
bring its figures to OpenRCX's. With the closest, the sign-off's figure is
still 0.88 of its own on the median net (tools/README.rst, section
"Extraction").

Other differences at the path level
-----------------------------------

Both timers hold the same settings from the SDC: the 5% early and late derate
on cells and nets, 10% on the SRAM, 0.37 ns of setup uncertainty, propagated
clocks and no source latency on clk_core. The late over early delay of the
clock cells that launch and capture share is 1.105 to 1.106 in all three
timings, so the derate acts alike. The sign-off reads the kit's SRAM view and
we read a copy without its 0.04 ns pin limit. The two views have the same arcs,
and neither Farrow path passes an SRAM. The clock reconvergence credit (0.202
against 0.198 ns on the k3 path) follows the shared clock path's delay and is
the same in B and C.

The one set-up difference found is in the port budgets that the constraints
count from the mean clock arrival. The helper picks a reference register when
the SDC is read, and our session and the sign-off's pick different ones for
clk_core (``u_corr.fb_i[0]`` in ours, ``u_farrow.g_part[0].h0[18]`` at 3.035 ns
in the sign-off's). That moves the scan port paths by up to 0.33 ns, the
sign-off's way on scan_out and 0.08 ns against us on the hold of scan_in at ff.
Reading the SPEF before the SDC moved scan_out by 0.025 ns only, and the cause
was not traced further.

Over every endpoint
-------------------

The table gives the sign-off's slack minus ours (C - A) over every endpoint in
func mode, split into register paths and port paths. Near endpoints are those
under 1 ns of slack in our timing.

.. list-table:: C - A in func (ns)
   :header-rows: 1

   * - check, corner
     - paths
     - endpoints
     - least
     - near endpoints
     - near, least to most
   * - setup, ss
     - registers
     - 14,782
     - -0.042
     - 181
     - +0.011 to +0.231
   * - setup, ss
     - ports
     - 186
     - -0.022
     - 0
     -
   * - hold, ss
     - registers
     - 14,812
     - -0.114
     - 7,586
     - -0.056 to +0.034
   * - hold, ss
     - ports
     - 131
     - -0.152
     - 34
     - -0.086 to -0.004
   * - hold, ff
     - registers
     - 14,814
     - -0.034
     - 14,548
     - -0.034 to +0.080
   * - hold, ff
     - ports
     - 129
     - -0.076
     - 43
     - -0.076 to +0.022

On register paths the timers agree to 5 ps on the least side, so these
figures are the extraction's. The setup paths that the sign-off finds tighter
than we do are SRAM read data with long met3 and met4 routes (for example
``u_mem.ring_read[0][3]``, 3.03 ns in ours and 2.99 in the sign-off's), where
our light met3-met4 vias show. The worst hold path at ff is +0.046 ns in ours and
+0.057 ns in the sign-off's, which is the 0.011 ns that the release 1.0 record
put down to the two extractions.

Margin for closure on our own timing
------------------------------------

* Setup. Near the limit our timing is 0.01 to 0.23 ns more pessimistic than
  the sign-off's, so a setup closure on our own timing needs no margin for the
  extraction, and the Farrow paths carry up to 0.23 ns that the sign-off does
  not ask for. Paths made mostly of long upper-metal routes lose up to
  0.05 ns in the sign-off, so they need 0.05 ns of margin if they come near
  the limit.
* Hold. The sign-off takes up to 0.034 ns (ff) and 0.056 ns (ss) from register
  paths near the limit, and up to 0.086 ns from scan port paths. The ECO stage
  repairs hold to 0.02 ns on our extraction (``eco_hold_margin``), which does
  not cover that. A closure on our own timing must keep 0.06 ns of hold margin
  on register paths and 0.09 ns on port paths, or 0.1 ns for both.

These margins hold for this layout and the kit's max and min rules. A new
layout must be measured again with the same target.

Not checked
-----------

* Only func mode. Shift and capture and the tt corner were not compared.
* The sign-off's report holds five paths a group, so a path named with
  GAP_FROM and GAP_TO must be one of those. The stage-by-stage comparison ran on
  the two Farrow paths at ss and on our worst setup path at ff.
* The endpoint lists hold each endpoint's worst path on each side. Where the
  two sides take different startpoints into one endpoint the difference mixes
  two paths.
* A few register endpoints are up to 0.20 ns better in the sign-off's hold
  timing than in ours on the same SPEF. That is in the sign-off's favour and
  was not traced.
* The per-layer figures are fits that share out each net's totals (root mean
  square misfit 2.0 to 2.3 fF and 0.3 to 0.7 ohm a net), not the extraction's
  own values.

Commands
--------

The inputs are release 1.0's build in build/clpc (final DEF and netlist, the
views' SPEF at each corner, the SRAM views) and the sign-off's output of it in
build/signoff/full. Each run takes about 45 s with four threads.

.. code-block:: sh

    make timing-gap THREADS=4 GAP_FROM='u_farrow.window_i[2][2]$_DFFE_PP_' \
        GAP_TO='u_farrow.g_part[0].k3[17]$_DFF_P_/D' GAP_SOURCE='release 1.0 (commit c0d094f layout)'
    make timing-gap THREADS=4 GAP_OUT=build/checks/timing_gap_ss_worst.rst
    make timing-gap THREADS=4 GAP_CORNER=ff GAP_SIGNOFF_CORNER=ff_n40C_1v95
    make test-timing-gap THREADS=4

Another level's layout takes ``BUILD`` and ``GAP_SIGNOFF`` (for example
``BUILD=build/clpc_compact``). The table of the first command follows.

.. include:: timing_gap_ss.rst
