Clock trees and supply pins
===========================

The second whole sign-off ("Second whole sign-off, from a clean build")
failed on the test modes' port skew, and our clock check missed three
targets. These runs rebuilt the clk_core tree, delayed the short trees at
their roots, and moved the block's supply pins to the met5 strap ends.

The failing lines
-----------------

::

    FAIL  clocks   port_skew/shift/ss_100C_1v60/clk_scan: 2.4231 ns (at most
          1.2), u_fb_capture.fall_valid/CLK_N at 1.212, mean 3.635
    own clock check, ss: clk_core insertion 4.106 ns (3.5), SRAM clock pins
          4.069 ns (3.5), core-DFE crossing pair 0.426 ns (0.4)

The builder's tree at ss
------------------------

``make clock-levels`` (scripts/clock_levels.tcl) walks the tree from the pin
and gives, for each level, the cells and the arrival at their inputs and
outputs, with the routed layout's parasitics at ss and no derate. On the
layout of the second sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - input (ns)
     - output (ns)
   * - 0, root at the pin
     - 1 clkbuf_16
     - 0.105
     - 0.455
   * - 1, trunk
     - 1 clkbuf_16
     - 0.465
     - 0.819
   * - 2, trunk
     - 1 clkbuf_8
     - 0.826
     - 1.203
   * - 3, first branching
     - 2 clkbuf_16
     - 1.206
     - 1.673
   * - 4
     - 2 clkbuf_16, 1 clkbuf_8, 2 clock gates
     - 1.662 to 1.684
     - 2.118 to 2.166
   * - 5
     - 5 clkbuf_16, 2 clkbuf_8, 1 clock gate
     - 2.119 to 2.173
     - 2.446 to 2.614
   * - 6
     - 12 clkbuf_16, 1 clkbuf_8, 1 clock gate
     - 2.448 to 2.623
     - 2.886 to 3.072
   * - 7
     - 27 clkbuf_16, 37 clkbuf_8
     - 2.890 to 3.091
     - 3.351 to 3.696
   * - 8, leaves
     - 668 clkbuf_8, 3 clkbuf_16
     - 3.354 to 3.703
     - 3.703 to 4.105
   * - registers / SRAM clock pins
     - 6,777 / 8
     - 3.704 to 4.106 / 3.907 to 4.069
     -

Three single buffers carried the clock 1,050 um from the pin to the tree's
centre (1.1 ns), and four levels of mostly binary branching with long
segments followed (0.4 to 0.5 ns each), over 668 leaves of about ten
registers. Each stage at ss costs at least 0.35 ns, so nine of them cannot
meet 3.5 ns. The builder's settings were tried first, judged at the clock
tree stage on its own estimate: a slew aim of 0.35 or 0.5 ns inside the tree
(3.93 and 3.88 ns, worse), and a wider leaf cluster (no change).

The tree by script
------------------

flow/cts.tcl now builds clk_core itself, as the specification's section
"Clock trees" derives: trunks from buffers at the pin, one to each clock
gate and to each head of the free registers, with a repeater every 900 um;
a head beside each gate; regional, middle and leaf levels over balanced
clusters with the same fanout at each level; the SRAM spine in two branches
of its own, fed down the west column; delay cells ahead of early heads. The
steps, each judged at the clock tree stage (estimates at ss, latest register):

.. list-table::
   :header-rows: 1

   * - step
     - latest (ns)
     - what it showed
   * - builder, as in the second sign-off
     - 4.27
     - the table above
   * - five levels from a root, clusters by count
     - 3.77
     - clock gates are weak and stood far from their registers
   * - gate heads, smaller clusters
     - 4.4
     - clusters reached across the SRAMs; leaves drove 0.5 to 0.9 ns slews
   * - spine apart, clusters limited in span, fanout by level
     - 3.64
     - a hub and a root cost a level each
   * - no hub, gates at their registers' centroid, branch balance
     - 3.50 (3.28 routed)
     - the single trunk buffer's star read 0.91 ns of slew at ss in
       sign-off, against 0.5
   * - a trunk for each gate and head, repeaters every 900 um
     - 3.43 (3.29 routed)
     - every clock slew within its limit

A separate hub after a single trunk (3.74 ns) left the hub's star with the
same slew, so each gate and head got its own trunk instead.

The short trees
---------------

In shift and capture one test clock drives all four ports. clk_fb's root now
gets clkbuf_4 delay cells until its mean is 0.6 ns below clk_core's, and
clk_host's until it reaches clk_core's mean. clk_dfe's chain matches clk_core
at the crossing flops counted from the pin: the match had counted the DFE's
0.3 ns source offset as tree delay, so the routed trees stood 0.40 ns apart
at the crossing flops' means and 0.478 ns at the worst pair. The chains are
legalized one cell at a time, so that each estimate sees the real wire.

With clk_fb's tree at 2.5 ns the ADC inputs still close in func
(``make fb-paths``): setup at ss has 3.434 ns of slack (fb_valid into the
falling-edge capture flop), and hold at ff is met with the 1.0 ns minimum
data delay at the pins.

Supply pins
-----------

The block's supply pins had been whole met5 straps, so the IR check fed every
strap along its length and read 0.06%. flow/pdn.tcl now makes the pins the
last 3.2 um of each met5 strap at the outline (69 for each net), and the
sign-off's IR check, fed only there, reads 10.2 mV (0.57%) on VDD at
u_ref_ram2's vccd1 and 10.0 mV on VSS at u_ref_ram3's vssd1, with 6 mW in
each SRAM, against 3%.

Results
-------

Our clock check (``make clock-check``) on the routed layout with the ECO
stage, at ss, without derate or the DFE's offset:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - second sign-off
     - now
   * - clk_core insertion, latest register
     - 3.5 ns
     - 4.106
     - 3.286
   * - clk_core skew
     - 0.6 ns
     - 0.402
     - 0.464
   * - SRAM clock pins, latest
     - 3.5 ns
     - 4.069
     - 3.168
   * - clk_dfe insertion
     - 3.5 ns
     - 3.473
     - 2.913
   * - clk_fb insertion
     - 3.0 ns
     - 1.306
     - 2.594
   * - crossing flops, worst launch-capture pair
     - 0.4 ns
     - 0.426
     - 0.277
   * - clk_core tree cells
     -
     - 755
     - 507, with 14 delay cells
   * - port registers in the test modes (sign-off)
     - 1.2 ns of the mean
     - 2.423
     - within

Sign-off's antenna, slack, electrical, routing and clocks groups pass on that
layout. The tree at ss by level (``make clock-levels``) now has seven to
eleven cells on a path, among them up to four delay cells on early branches:
trunk buffers 0.20 to 0.64 ns, gates and heads to 1.54 ns, regional and
middle buffers to 2.88 ns, leaves 2.86 to 3.29 ns at the registers.
