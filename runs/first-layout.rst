First routed layout and sign-off
================================

The flow was taken from placement through scan stitching, clock trees,
repair at three corners, routing, fill and the GDS, and the whole sign-off
was run once on the layout of 16:50 (about 51 minutes on 8 cores). These are
the runs that decided something on the way, in order.

Scan chains across domains
--------------------------

The first stitching cut one location-ordered list of all registers into
eight chains, with the domains in the order clk_fb, clk_host, clk_dfe,
clk_core, so chain 0 crossed three domains. The scan flops' SCD checks are
unconditional, so in func mode the lockup paths are real paths, and clk_fb to
clk_host has no exception::

    u_reset_host.released[0]/SCD   setup after CTS at ss   -3.687 ns

Each chain now has a plan of domains in which every change goes to or from
clk_core, where the related clocks or a set_max_delay bound the path: clk_fb
leads chain 0 with the falling-edge flops at its head, clk_dfe sits inside
chain 6, and clk_host closes chain 7. Worst setup after CTS went to +0.215 ns.

Clock trees
-----------

The tree builder made about ten levels for clk_core's 6,700 sinks over the
whole L, at about 0.4 ns a level at ss. Cluster sizes, buffer distances,
gate cloning and -no_insertion_delay all left the latency between 3.8 and
4.5 ns, over the 3.5 ns limit, which stays open. clk_dfe (120 sinks) came out
at 1.5 ns, 2.1 ns ahead of clk_core at the crossing flops; a chain of delay
buffers ahead of its root now matches the two there.

.. list-table::
   :header-rows: 1

   * - crossing flops at ss, with the 0.3 ns source latency
     - clk_core (ns)
     - clk_dfe (ns)
   * - before the delay chain
     - 4.03
     - 1.94
   * - after
     - 4.03
     - 4.03

Congestion in the SRAM spine
----------------------------

The first global route overflowed on 5,695 gcell edges, at worst 141% of
what detailed routing can fill at (883, 483) um. Timing-driven placement had
pulled sequencer, register and gain logic into the spine between the SRAM
rows, up to 95% density in 40 um bins, where the SRAM data wires already
run. Lower layer adjustments alone left 1,493 edges over. A 50% density cap
over the spine during global placement cleared it: no overflow, and setup
after CTS went from +0.215 to +0.296 ns.

Slew after routing
------------------

The sign-off electrical check found scan_en's SCE pins and the ADC ports'
nets far over the 0.5 ns slew limit, which the flow had not repaired because
the SDC holds scan_en by case analysis. The repair now lifts the case
analysis, keeps a margin, and buffers every switching port.

.. list-table::
   :header-rows: 1

   * - run
     - pins over the slew limit at ss
     - worst (ns)
   * - first routed layout
     - 124
     - 1.621
   * - port buffers, scan_en repaired
     - 207
     - 1.515
   * - repair with margins, case analysis lifted
     - 3
     - 0.514

The whole sign-off
------------------

On the layout of 16:50, 23 checks passed, among them slack (setup +0.842 ns,
hold +0.085 ns), electrical, routing (0 router violations), lvs, ir, power,
grid, gatesim, equiv, rtl and coverage. These failed::

    crossings  296 crossings with no [[crossing]] entry (reset pins, FIFO
               pointers and flags, host bridge)
    antenna    net10337 on met4 at u_mem.u_ref_ram0.u_macro/din0[25]
               (ratio 3174.80, at most 3130.28)
    drc        6 of npc.2 where an o21ai cell abuts an and2_0
    clocks     clock-pin slew at tt 179.84 ps (150 allowed) on 28 pins;
               port skew in shift and capture 2.538 ns at ss (1.2 allowed)
    sdc        scan_in and scan_out with no budget in func mode
    record     no row yet in runs/signoff.csv
    mutants    24 of 30 (open, listed)

The crossings are now listed with their schemes, and the crossings check
passes on that layout. The SRAM clock pins hang on their own copies of the
nearest leaf buffer, and2_0 gets the same padding as the tie cell, and the
scan ports have a budget in func mode. The antenna nets are ones that the
router's own check passes, since it credits a diode that OpenROAD's check
does not; the repair therefore leaves them, and they stay open. The next
whole sign-off is recorded under "Second whole sign-off, from a clean build".
