Second whole sign-off, from a clean build
=========================================

``make signoff`` rebuilt every result from the RTL of commit 902c14d and the
flow of commit df01b45 (synthesis to GDS in about 8 minutes on 8 cores), ran
the whole sign-off in every mode at ss, tt and ff (53 minutes, ``-j 8``) and
then our own checks. The verdict::

    SIGNOFF FAIL clpc (not signed off): 26 passed; failed: antenna, clocks;
    open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Against the first sign-off ("First routed layout and sign-off"), crossings, drc, sdc and the
clock-pin slew now pass: the crossings are listed with their schemes, the
and2_0 cells are padded like the tie cell, the scan ports have a budget in
func mode, and each SRAM clock pin has its own copy of the nearest leaf
buffer. The run was made with ``--record``, which wrote runs/signoff.csv.

What failed
-----------

::

    FAIL  antenna  4 nets break an antenna rule: net11395 on met4 at
          u_mem.u_cap_ram0.u_macro/din0[10] (ratio 2973.73, at most 2952.08),
          net14845 on met4 at hold17005/A (3877.21, at most 3843.08),
          net5052 on met4 at u_mem.u_cap_ram0.u_macro/web0 (3449.33, at most
          3308.48) and 1 more
    FAIL  clocks   port_skew/shift/ss_100C_1v60/clk_scan: 2.4231 ns (at most
          1.2), u_fb_capture.fall_valid/CLK_N at 1.212, mean 3.635; 128 of
          1594 port registers over (also capture at ss, and both modes at tt
          with 1.3497 ns)
    OPEN  mutants  83.3%, 25 of 30 caught (85% needed)

The antenna nets pass the router's own check, which credits a diode on each
that OpenROAD's check does not count, so the router's repair leaves them.
The port skew comes from the test modes, where one clock reaches the short
clk_fb and clk_host trees (1.2 to 1.4 ns at ss) and the long clk_core tree
(3.6 to 4.1 ns). Delay at the roots of the short trees would bring them
within 1.2 ns of the mean, inside clk_fb's 3.0 ns limit; that is the next
step. The mutant survivors are explained in signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff
     - +0.796 / +2.114 / +2.214 ns
   * - hold slack, func, ss / tt / ff
     - +0.319 / +0.149 / +0.077 ns
   * - hold slack, shift and capture, ss / tt / ff
     - +0.485 / +0.210 / +0.099 ns
   * - cells from synthesis (logic)
     - 37,085
   * - placed cells (no taps, fill or decap)
     - 50,175
   * - standard-cell area
     - 516,477 um^2
   * - router violations, DRC markers
     - 0, 0
   * - power at tt in the workload
     - 95.2 mW, 66.3 of it in the SRAMs
   * - static IR drop
     - 0.06% (1.08 mV)
   * - wire length
     - 1.94 m (met1 0.66, met2 0.66, met3 0.41, met4 0.22)

The IR figure is fed over every met5 strap of the block, since the power grid
makes each whole strap a block pin; with only the strap ends on the outline
as feed points, as the plan intends, the drop would be higher. It has not
been run that way.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains traced in the layout
     - pass: eight chains of 906 and 907 flops (0.06% from the mean), four
       lockup latches, falling-edge flops at the head of chain 0
   * - scan shift simulation
     - pass: every bit of every chain out unchanged and in order
   * - four-state reset check
     - pass: host_ack, host_rdata, dfe_gain and dfe_rf_step known after
       each reset alone and all four together
   * - clock trees
     - fail: clk_core insertion 4.106 ns at ss (3.5 allowed), SRAM clock
       pins 4.069 ns, core-DFE match 0.426 ns at ss (0.4 allowed); skew
       0.402 ns at most (0.6 allowed); clk_fb 1.306 ns (3.0 allowed)
   * - hold table
     - pass: no negative hold slack in any class; hold-fix cells 1.49% of
       standard-cell area (8% allowed)

Clock latency at the flops, without OCV derates and the clk_dfe source
offset::

    corner clock    flops    min   mean    max   skew
    ss     clk_core  6777  3.704  3.807  4.106  0.402
    ss     clk_dfe    119  3.456  3.464  3.473  0.017
    ss     clk_fb     276  1.215  1.286  1.306  0.091
    ss     clk_host    80  1.415  1.420  1.425  0.010
    ff     clk_core  6777  1.319  1.360  1.453  0.134

Hold by path class (worst slack in func and shift mode; hold-fix cells by
the class of their path):

.. list-table::
   :header-rows: 1

   * - path class
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - hold-fix cells
     - area (um^2)
   * - intra-domain
     - 0.338
     - 0.158
     - 0.088
     - 268
     - 2,359.9
   * - core-DFE
     - 0.907
     - 0.287
     - 0.042
     - 156
     - 1,253.7
   * - SRAM
     - 0.568
     - 0.291
     - 0.190
     - 0
     - 0.0
   * - scan
     - 0.523
     - 0.219
     - 0.102
     - 132
     - 639.4
   * - ports and other
     - 0.420
     - 0.176
     - 0.080
     - 381
     - 3,463.4
   * - all
     -
     -
     -
     - 937
     - 7,716.4

Timing at the SRAM pins rests on the typical-only SRAM view with a 10%
derate, so those figures are estimates. The block is flat, so flat timing
across a hierarchy does not apply.
