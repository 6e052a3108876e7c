Added cells by cause
====================

The second whole sign-off's layout held 50,175 standard cells (without taps
and fill) against 37,085 logic cells from synthesis. ``make cell-causes``
(scripts/cell_causes.py) sorts every cell of each stage's database by the
step that added it, by master and by the names that each step gives. On that
layout it showed where the 13,000 extra cells came from:

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area (um^2)
   * - setup repair (8,851 in placement, 1,796 at the clock tree)
     - 10,647
     - 58,869
   * - slew, capacitance and fanout buffers
     - 2,647
     - 17,898
   * - hold cells
     - 937
     - 7,716
   * - clock tree and clk_dfe delay chain
     - 825
     - 12,301
   * - SRAM clock copies, port buffers, lockup latches, antenna cells, diodes
     - 188
     - 1,216

Placement
---------

At placement 16 endpoints missed the repair's 0.1 ns setup margin. For them
the repair sized all cells together, as it does before routing: it resized
22,238 cells, removed 2,380 buffers and added 6,840, and left 0.72 ns of setup
slack at ss after the clock tree, which no limit asks for. With
``-few_cells`` it changes only the cells of the failing paths (110 resized,
none added) and leaves 0.22 ns after the clock tree.

Without those cells the placement differs, and global routing put one
vertical gcell edge a track over the capacity that the 15% reduction on met2
leaves, at the east edge of the west SRAM column where the spine's nets turn
up through the first column gap. met2 now gives up 10% there. A lower
placement density (0.50, tried once) moved the hot spot without removing it.

Global route
------------

The repair on global routes kept 30% of each slew limit and 20% of each load
limit in hand, because extraction at ss had read slews on long nets far above
the global-route estimate. The ECO stage now checks slew and load again on
extracted wires at every corner, so that margin only bought buffers: 5,112 of
them against 1,026 at 10%. With 10%, on the same clock tree database, the
ECO stage found no slew or load miss.

An area recovery after the placement's full repair (``-recover_power`` with a
0.3 ns margin) was tried instead of ``-few_cells``: it removed 342 buffers
and gained 0.7% of area, so it was dropped.

Results
-------

From the clean build of release 1.0, commit c0d094f (``make cell-causes``),
at the final stage:

.. list-table::
   :header-rows: 1

   * - cause
     - second sign-off
     - now
   * - synthesis cells kept
     - 34,687
     - 36,981
   * - setup repair
     - 10,647
     - 0
   * - slew, capacitance and fanout buffers
     - 2,647
     - 5,475
   * - hold cells
     - 937
     - 828
   * - clock tree, delay cells and SRAM clock copies
     - 833
     - 616
   * - ports, ties, lockups, antenna cells and diodes
     - 320
     - 404
   * - SRAM address and mask drivers
     - 104
     - 104
   * - standard cells without taps
     - 50,175
     - 44,408
   * - standard-cell area without taps (um^2)
     - 516,477
     - 493,336

On timing and power the effect is small: setup slack in func at ss went from
+0.796 to +0.599 ns and the worst hold slack from +0.077 to +0.057 ns, both
together with the new clock tree, and the power of the func workload at tt
from 95.2 to 95.5 mW, where the clock tree's delay cells add 0.8 mW of clock
power and the removed buffers take back most of it (run record "Release
1.0").

The whole table by stage is below. The global-route repair now sizes more of
the synthesized cells up (their area grows from 415,451 to 429,701 um^2),
where the placement's repair had replaced them.

.. include:: cell_causes.rst
