Placement at 81.92 MHz
======================

Each run below went from the RTL through synthesis, floorplan, scan flop swap,
power grid and placement, and was timed at ss (1.60 V, 100 C) in func with
ideal clocks, 5% OCV and 0.37 ns of setup uncertainty.

First placement
---------------

At 16 lanes with the first RTL, the worst setup slack was -2.757 ns, with 602
failing clk_core endpoints (545 in the correlator, 53 in the Farrow
interpolator, 4 in the least-squares sums)::

    Startpoint: u_sequencer.farrow_t[2]   (T, static during a pass)
    Endpoint:   u_farrow.g_part[1].h0[18]
    ... 4.4 ns of buffers on T, then one Horner step ...   -2.757 slack (VIOLATED)
    Startpoint: u_corr.fb_i[1]            (the broadcast feedback sample)
    Endpoint:   u_corr.g_lane[15].u_lane.product_im[11]     -1.981 slack (VIOLATED)
    Startpoint: u_corr.load_2             (920 pins)
    Endpoint:   u_corr.g_lane[5].u_lane.unload_re[21]       -1.93  slack (VIOLATED)

Two causes stood out. The broadcast feedback sample and the lanes' load
enable each reached all lanes through a buffer tree of about 3.5 ns in the
same cycle as the multiply or the accumulate, and the Farrow interpolator
read T from one sequencer register through 4.4 ns of buffers. The netlist
also held 1,916 enable flops, which have no scan twin and had been left out
of the scan swap.

Fixes
-----

- Synthesis no longer uses enable flops.
- Each lane registers its own copy of the feedback sample and of its
  controls, and its accumulator adds every cycle with no enable.
- Each Horner step of the Farrow interpolator reads its own copy of T.
- The least-squares sums are split into two stages of two-input adds, with
  the carry between the halves registered.
- The energy-floor compare is registered before it can abandon the
  measurement.
- Placement repairs setup at ss after design repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - first RTL
     - 16
     - -2.757
     - -400.1
     - 602
   * - no enable flops
     - 20
     - -0.855
     - -51.3
     - 233
   * - pipelined lanes, Farrow and sums
     - 20
     - -0.244
     - -1.57
     - 16
   * - same, after the sequencer change
     - 20
     - -2.195
     - -13.9
     - 5 groups
   * - with setup repair in placement
     - 20
     - +0.923
     - 0
     - 0

The fourth row shows how far a small RTL change moves the result: synthesis
spends all spare time on area, so every datapath stage reaches placement
with about zero slack, and the wire estimate decides the sign. Setup repair
after placement resized 18,108 cells and added 5,755 buffers, and left
0.92 ns. Utilization over the L is 45.7%, with 45,348 cells besides 50,262
tap cells and the eight SRAMs, and the placer's final overflow is 0.12.
