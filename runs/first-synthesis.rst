First synthesis and the lane count
==================================

The whole RTL was synthesized at ss (1.60 V, 100 C) with the correlator at
12, 16 and 20 lanes, every register kept under its RTL name. The plan allowed
12 to 20 lanes, to be chosen so that the block comes nearest 38,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area incl. SRAMs (mm^2)
     - search cycles
   * - 12
     - 27,991
     - 5,707
     - 2.580
     - 22 x 1,035 = 22,770
   * - 16
     - 30,585
     - 6,167
     - 2.610
     - 16 x 1,039 = 16,624
   * - 20
     - 33,625
     - 6,627
     - 2.640
     - 13 x 1,043 = 13,559

Each lane adds about 760 cells. The plan's estimate of 1,100 cells per lane,
and of 39,800 cells in all at 16 lanes, was high: the datapath units came out
smaller than estimated (one lane about 700 cells, the divider 500 against
1,200). Even at 20 lanes the block stays under 38,000 cells, so LANES is set
to 20, the setting nearest the target. Scan, tap cells and the repair
buffers of the layout come on top of these figures.

The synthesis tool's own estimate of the layout met 12.207 ns at all three
settings, with 0.02 to 0.05 ns to spare. The first placement at 16 lanes
showed otherwise (see the placement record).
