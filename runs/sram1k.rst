Derivative with other memories
==============================

Release 1.6 builds release 1.4's function with sixteen 256 x 32 macros
(sky130_sram_1kbyte_1rw1r_32x256_8), two behind each 512 x 32 wrapper, in an L
of its own at 45%, as level clpc_sram1k. This record gives the trial, the
macro plan as judged at placement and global route, the clock plan that the
trial led to, the first layout and its sign-off, and what is still open.
Figures come from the development build named with each table, on the
commits of the branch that this record lands with.

Trial
-----

Release 1.4's patched sources with the wrapper patch synthesize to 36,999
cells against release 1.4's 36,699 (``make sram1k-synth``). Only u_mem
changes: each memory gains 11 address and mask drivers, a clock gate and the
bit-8 register (112 named cells in all), and the read muxes fold into the
logic in front of the read registers (188 cells). Every other unit has the
same cell count. Synthesis estimates the clock met with 0.09 ns to spare
(release 1.4: 0.11 ns).

The trial was placed on the planned floorplan with scan flops, clock gates,
5% OCV and 0.37 ns of uncertainty in, then given clock trees and a global
route (build/clpc_sram1k, stages through 5_1_global_route):

==========================================  =============================
figure                                      trial
==========================================  =============================
utilization over the L, placed              44.7% (window 40 to 50%)
floorplan check                             pass, 16 macros, narrowest
                                            channel 30.36 um
setup at ss, ideal clocks after placement   +0.369 ns
setup at ss after global route              +0.436 ns, hold +0.084 ns at ff
SRAM read stage at ss after global route    +1.938 ns (u_ref_ram2.u_macro1
                                            to u_mem.ring_read[2][14]),
                                            224 paths
global route overflow                       none on any layer
busiest gcell                               107% of what detailed routing
                                            can fill, (1104, 511) um, at
                                            the capture spine's level
==========================================  =============================

The read stage has the 4.069 ns low phase. The worst read path takes 0.38 ns
from clk0 to dout0 and 1.19 ns through a buffer, the mux's a22o and a load
buffer to the read register, which leaves 1.94 ns, so the mux costs less than
the plan's 0.4 ns allowance took from the 1.6 to 1.9 ns of releases 1.2 to
1.5.

.. image:: sram1k-placed.png
   :width: 600

The placed trial at 3 um a pixel: the reference block in the west, the
capture block in the south-east, and the logic between them.

Clock plan
----------

With release 1.4's tree plan clk_core missed both of its targets on the tree
estimate. The clk_core pin is on the west edge, behind the reference block
and its strip (1.1 mm), and the east end of the capture spine is 4 mm away.
Each step below was kept; figures are on the placement estimate at ss,
without derate, as our clock check measures them, and "latest branch" is the
flow's own figure (late derate, every scene).

.. list-table::
   :header-rows: 1

   * - step
     - latest branch (ns)
     - clk_core max, mean, skew (ns)
     - clk_fb (ns)
   * - release 1.4's plan: two capture branches with regional, middle and
       leaf levels, 900 um trunk stages, trunks down the strip or through the
       port-1 channel
     - 4.513
     - -
     - -
   * - a branch for each capture column, leaves straight under each head,
       trunks through the nearest spine or channel
     - 3.946
     - -
     - -
   * - 1,300 um trunk stages
     - 3.723
     - 3.619, 3.390, 0.691
     - 2.786
   * - four free branches, clock pins at the foot of the west arm, level
       with the lower reference spine
     - 3.752
     - 3.628, 3.440, 0.679
     - 2.952
   * - a head, or a gate with its head, stands back along its trunk by up to
       700 um where that saves a stage
     - 3.479
     - 3.314, 3.120, 0.591
     - 2.743
   * - early leaves delayed to within 0.30 ns
     - 3.479
     - 3.314, 3.165, 0.301
     - 2.743
   * - a root buffer at the pin for the 15 trunks
     - 3.339
     - 3.181, 3.032, 0.300
     - 2.743

The worst branch at first was the correlator lanes' gate: 0.39 ns at the pin,
two trunk stages of 0.60 and 0.50 ns, then the gate and four levels of tree,
2.07 ns. Release 1.4 reached the same gate with one stage of 0.41 ns. The
trunk stage is mostly buffer delay (a clkbuf_16 driving 0.16 pF took 0.44 ns
at ss over 900 um), so longer stages and one stage fewer on each trunk gave
most of the gain. The pin's own driver gave 14 trunks 0.53 ns of slew, which
the root buffer removed at no cost in latency.

Tried and dropped: one level fewer in the free branches (latest 4.10 ns,
since the remaining levels then drive long stars), the gate alone standing
back along its trunk (its sdlclkp_4 took 0.76 ns over the rest of the way,
latest 3.87 ns), and a 500 um DFE strip (the logic stayed by the blocks,
max 4.17 ns).
