Power recovery
==============

Release 1.4 lays out release 1.3's function again in release 1.2's outline,
with clock gates on the eight SRAM clocks and on three register banks, and
draws 77.707 mW in the func workload at tt against release 1.3's
96.756 mW. The goal of the level's configuration is 80.0 mW. The figures of
this record come from the release run, ``make signoff`` on a clean checkout
of 3409c23, unless a row names a trial; the trials were layouts of the
development build with the settings named in their rows.

Where the power went
--------------------

The table is ``make low-power-power-table`` (scripts/power_table.py), which
sums the sign-off's power/instances.tsv by class of cell and by unit and sets
the sign-off's own figures beside it. Release 1.3's column is its release
run (a clean checkout of 353fa0e). The 48 mW of stated SRAM power are the
6 mW per macro that the limits add, and the design does not change them.

======================  ===========  ===========  =======
figure                  release 1.3  release 1.4  change
======================  ===========  ===========  =======
power_mw                96.756       77.707       -19.049
internal_power_mw       38.137       19.951       -18.185
switching_power_mw      10.477       9.613        -0.864
leakage_power_mw        0.142        0.142        -0.000
clock_power_mw          10.840       9.024        -1.815
sequential_power_mw     13.492       11.655       -1.837
combinational_power_mw  6.165        6.124        -0.040
macro_power_mw          66.260       50.903       -15.357
======================  ===========  ===========  =======

===================  =================  =================  ===========  ===========  =======
class                cells release 1.3  cells release 1.4  release 1.3  release 1.4  change
===================  =================  =================  ===========  ===========  =======
SRAM macros          8                  8                  18.260       2.903        -15.357
SRAM stated power                                          48.000       48.000       -0.000
clock gates          4                  15                 0.011        0.044        +0.033
clock buffers        646                609                10.810       8.962        -1.848
flops and latches    7336               7339               13.492       11.655       -1.837
combinational cells  37177              36359              6.183        6.143        -0.040
physical cells       264648             264652             0.000        0.000        +0.000
===================  =================  =================  ===========  ===========  =======

=========================  ===========  ===========  =======
unit                       release 1.3  release 1.4  change
=========================  ===========  ===========  =======
u_mem                      68.231       52.895       -15.337
clock trees                10.810       8.962        -1.848
logic without a unit name  6.144        6.104        -0.041
u_corr                     3.726        3.754        +0.028
u_sequencer                2.046        1.450        -0.596
u_regfile                  1.110        0.461        -0.648
u_peak                     0.958        0.958        +0.000
u_gain                     0.915        0.297        -0.618
u_fb_fifo                  0.815        0.820        +0.005
u_ref_tap                  0.572        0.572        -0.000
u_host_bridge              0.387        0.387        +0.000
u_refine                   0.257        0.257        +0.000
spare cells                0.222        0.228        +0.007
u_fb_capture               0.178        0.177        -0.001
u_farrow                   0.123        0.123        -0.000
u_gain_out                 0.117        0.117        +0.000
u_ls                       0.099        0.099        -0.000
u_reset_core               0.010        0.010        +0.000
u_reset_fb                 0.009        0.009        +0.000
u_reset_dfe                0.007        0.007        +0.000
u_reset_host               0.006        0.006        +0.000
u_corr_gate                0.004        0.004        -0.000
u_divider                  0.003        0.003        -0.000
u_farrow_gate              0.002        0.002        +0.000
u_ls_gate                  0.002        0.002        +0.000
u_divider_gate             0.002        0.002        -0.000
physical cells             0.000        0.000        +0.000
=========================  ===========  ===========  =======

Release 1.3 spent 18.26 mW at the SRAMs' clock pins, since the macro's view
charges 13.8 pJ on every clk0 edge whether the macro is selected or not
(2.26 mW a macro), 10.8 mW in the clock trees, 13.5 mW in flops and latches,
most of it at their clock pins (an idle sdfxtp_1 draws 3.3 uW), and 6.2 mW in
combinational cells. The plan's savings were taken in that order.

Savings and their credit
------------------------

SRAM clocks. Each clk0 comes through its own clock gate, opened by the
select register, and csb0 is held low (section "Mutants of the two forms").
The macros now draw 2.903 mW at their clock pins, 15.36 mW less: the
reference banks are clocked in 19.6 to 23.7% of the workload's cycles and
the capture banks in 10.1%, read from each macro's power against its
ungated 2.283 mW. The
eight gates draw 3 to 4 uW each. The gate stands beside the pin in the place
of the copy of a leaf buffer that release 1.2 put there, on the same leaf
input, so the SRAMs keep their registers' latency.

Register banks. A gate pays for itself where its registers idle: the
configuration registers (201 flops, loaded by a write or the reset), the
configuration copy (184 flops, loaded when a strobe is accepted) and the gain
datapath (191 flops, loaded from the start to the end of a gain update). Their
units' power fell by 0.65 mW (u_regfile), 0.60 mW (u_sequencer) and 0.62 mW
(u_gain), each gate drawing about 2 uW, and the clock trees' power by
1.85 mW; how that splits between the leaves under the bank gates and the
SRAM pins' former leaf copies was not measured. Each gate stands in the free tree in the place of a regional
buffer, with leaves and middle buffers of its own under it, and starts no
trunk (L1). Other banks were not gated: the port and crossing registers stay
free (L2), and the correlator, Farrow and least-squares registers already sit
behind their gates. Of the rest, release 1.3's table gives the peak search
0.48 mW of flop power, the FIFO storage on clk_fb 0.70, the host bridge 0.37
and refine 0.25, which bounds what a gate could save on each; with the goal
met they were left as they were.

Data held still. None: the lanes' registers are already behind the
correlator's gate, and the SRAM data registers change only with their
samples.

Clock tree. The tree keeps release 1.2's plan and leaf clusters (20 registers
within 200 um on 16x buffers). In the trials below, 8x leaves over smaller
clusters met the 150 ps slew limit at tt for the same power with 248 more
buffers, and larger clusters broke it. The
balancing delay buffers of clk_core's branches, clk_dfe's match chain and the
root chains of clk_fb and clk_host stay (L3).

.. list-table::
   :header-rows: 1

   * - tree
     - clock power (mW)
     - clock buffers
     - skew
     - worst clock slew at tt
   * - release 1.3 (release run)
     - 10.84
     - 646
     - 1.012 ns
     - 133 ps
   * - release 1.4 (release run)
     - 9.02
     - 609
     - 0.975 ns
     - 125 ps

The skew column is the sign-off's clock_skew_ns over all clocks and modes.

Trials
------

Each trial is a layout of the development build with the flow and level
settings of its row, judged by the sign-off's power, slack, electrical and
clocks checks; only trial 4's settings were committed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - result
   * - 1
     - bank gates in the place of middle buffers, with leaves only under the gate; leaves on 8x buffers over release 1.2's clusters
     - 77.180
     - port skew 0.546 ns at ss (limit 0.5): u_regfile.gain_max[10] 0.55 ns after the mean; 151 clock pins over 150 ps of slew at tt
   * - 2
     - bank gates in the place of regional buffers, with middle buffers under them
     - 77.707
     - port skew passes; the same 151 pins over the slew limit, since the stage defaults overrode the level's smaller clusters
   * - 3
     - as 2, with 8x leaves over 14 registers within 120 um, the level's settings now applied after the stage defaults
     - 77.699
     - passes; 857 clock buffers, skew 1.131 ns
   * - 4
     - as 2, with release 1.2's 16x leaves over 20 registers within 200 um
     - 77.707
     - passes; 609 clock buffers, skew 0.975 ns; taken, and the release run's layout is this one to the byte
   * - 5
     - as 4, with 28 registers a leaf
     - 77.254
     - 27 clock pins over the slew limit at tt (154.7 ps)
   * - 6
     - as 4, with the router's power recovery after routing
     - -
     - changed no cell (below)

The first layout's regfile gate drove ten leaves spread over its bank, and
its registers came 0.55 ns after the mean clock arrival at ss; one of them,
gain_max[10], is among the 14 that the sign-off counts as clk_core's port
registers. With middle buffers under
each bank gate and the gate in the place of a regional buffer, their arrival
matches the free registers'. Smaller leaf buffers saved nothing: the leaf
nets' switching power stays with the registers and the wire, and 8x buffers
need smaller clusters, so 248 more buffers drew what the 16x buffers saved.

Downsizing after routing. The plan asked for a scripted stage that makes
cells smaller where their paths keep their margin. A trial stage in the ECO
step ran the router's own power recovery (``repair_timing -recover_power``)
on the extracted wires with a setup margin of 0.3 ns: it resized no cell. A
second try on the routed database with placement estimates and no margin
rebuilt four cones of logic, resized nothing and took the detailed wires off
4,057 nets. The stage was not kept,
and no other tool was tried for it. Release 1.4 has no downsizing step.

Mutants of the two forms
------------------------

``make low-power-form-mutants`` runs the sign-off's mutant check on both forms
of the SRAM gates, with the default draw and seeds 1 and 2, and
scripts/mutant_forms.py counts the verdicts (build/low_power/forms). The
column of the new gates lists the drawn mutants that lie on them.

===========  =======  ===========  ========  =========  ==========  ===============  ========  =========  ==========  =========================================================
form         draw     all: caught  survived  set aside  equivalent  control: caught  survived  set aside  equivalent  on the new gates
===========  =======  ===========  ========  =========  ==========  ===============  ========  =========  ==========  =========================================================
select_kept  default  25           5         0          0           18               2         2          0           6 caught, 15 caught, 18 survived, 95 survived, 100 caught
select_kept  1        20           10        0          2           14               6         0          0           1 survived, 18 survived, 21 survived
select_kept  2        26           4         0          1           19               1         2          0           10 caught, 20 caught, 24 caught, 109 caught
select_low   default  26           4         0          0           19               1         2          0           6 caught, 15 caught, 18 caught, 95 caught, 100 caught
select_low   1        21           9         0          2           14               6         0          0           1 survived, 18 caught, 21 survived
select_low   2        26           4         0          1           19               1         2          0           10 caught, 20 caught, 24 caught, 109 caught
===========  =======  ===========  ========  =========  ==========  ===============  ========  =========  ==========  =========================================================

With csb0 kept as the select, a gate that opens in a wrong cycle changes
nothing at the pins, and three drawn mutants of the gates survived (18 twice,
the test enable of one gate inverted; control 95, one gate held open). With
csb0 held low, the same mutants read or write the bank and the bench catches
them, and every mutant drawn on the new gates (12 in three draws) is caught.
Over the three draws the held-low form caught 73 of 90 and the kept form 71.
The held-low form is taken. In its default draw, which the sign-off uses, it
leaves four survivors (5, 19, 21 and 22: release 1.3's 5, 18, 21 and 22,
renumbered), and release 1.3's survivor 20, a gate's test enable inverted,
is no longer drawn. The command's rule for a RAM's idle pins, unused reads,
word order and scan mode set aside the same mutants in both forms (control
91 and 105 in the default draw, 101 and 102 in seed 2, none in seed 1), so
holding csb0 low changed nothing that the rule reads. Release 1.3's default
draw had set aside control 103 by the same rule.

The extra draws leave survivors in code that release 1.3 already had: seed
1's in the divider, ref_tap, refine, sequencer, FIFO, correlator and the SRAM
address drivers (an address bit inverted at every access, which the rule for
RAMs would set aside had its analysis finished), and seed 2's in mem_ctrl's
host read select, gain_update and the correlator's input valid. They are
weaknesses of the locked bench against other draws, not of the new gates,
and no bench of our own was written for them in this release.

``make low-power-faults`` holds reference SRAM 2's gate open in a copy of the
RTL: the workload run fails (``LAST_DELAY is 0x1990, expected 0x198d``) and
the unchanged RTL passes it.

Equivalence to release 1.3
--------------------------

The locked bench passes on the RTL and, in the sign-off's gate runs, on both
netlists (12 runs), and the model is release 1.3's. ``make
low-power-equiv-release`` proves release 1.4's synthesized netlist equal to
release 1.3's RTL (exit 0) with scan held off, with the three bank gates read
as the enables of their flops, and with the SRAMs compared at their pins. No
option of the equivalence check leaves a macro pin out, so the script ties
every clk0 low in copies of both designs and, in release 1.4's copy, drives
each csb0 with the gate's enable, which is low exactly in the cycles where
the macro acts. The eight clk0 pins are therefore not compared, and that a
clk0 edge with csb0 high does nothing, and that dout0 holds without an edge,
are assumed from the macro's model, not proved. The check fails when one
SRAM gate's enable is tied high (exit 1 at u_ref_ram2's csb0); with the copy
gate's enable tied high it gave no answer after 633 s. The routed netlist is
proved against release 1.4's RTL by the sign-off's own equiv and rtl checks.

Pictures
--------

.. image:: low-power-placed.png

The placed layout at 3 um a pixel (``make low-power-image``).

.. image:: low-power-layout.png

The routed layout, drawn the same way.

.. image:: low-power-congestion.png

Signal wire usage per gcell and layer of the routed DEF (``make
low-power-congestion``). The logic sits where release 1.2's did, at the same
target density (run record "Compact outline", section "Placement density").
met4 carries the same column of wires along the west edges of ref_ram3 and
ref_ram0, now hotter: 86 gcells over 90% and 33 over 100% of the preferred
tracks (release 1.2: 41 and none); which nets add the load there was not
traced. The router left no violation there, and the sign-off's routing and
DRC checks pass.

.. image:: low-power-density.png

Cell density of the placed and final DEFs (``make low-power-density``).

Worst paths
-----------

From ``make low-power-checks`` on the sign-off's parasitics (worst_paths.tcl,
5% derate): setup at ss in func +0.547 ns, u_ls.fb[7] to u_ls.high_ii[20] in
the least-squares accumulator, then +0.702 ns in a correlator lane's product;
hold at ff +0.090 ns in func, shift and capture, u_ref_tap.sample[31] into
the scan input of u_ref_tap.held_seen[6]. Release 1.3 read +0.599 ns and
+0.081 ns. The gated banks are not on either list.

Sign-off
--------

The release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of 3409c23 with the lock copied in, built and signed off all five levels in
69 minutes, in three chains side by side, and gave for this level::

    SIGNOFF PASS clpc_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off took 1,157 s. Setup +0.548 ns at ss in func, hold +0.090 ns at
ff; slew, load and fanout within; router, DRC with density, LVS and antenna
clean; IR drop 6.9 mV (0.38%); bench 12 runs in 22.5 s, coverage 99.6% of
lines and 99.5% of branches; mutants 26 of 30 and 19 of 20 in control; power
77.707 mW against the goal of 80.0. Its final DEF
(c2fc9ffc29a99d14f0759b0bb7d91e63) equals the development build's, from
another thread count, to the byte.

On the flow's own extraction the ECO stage ends with hold +0.099 ns at ff in
every mode, above the 0.06 ns margin that a later ECO must keep (integration
notes, section "Release 1.3").

Our own checks on the sign-off's parasitics (``make low-power-checks``) all
pass: floorplan (59.3% over the L, window 55 to 65%), chains with the spare
flops (largest deviation 0.10% from the mean), scan shift, four-state reset,
clock trees (clk_core insertion 2.966 ns and skew 0.540 ns at ss, clk_fb
2.130 ns, the core-DFE match +0.217 ns at the crossing flops against 0.4),
ADC paths, the hold table (no negative slack in any mode and class, hold-fix
cells 1.16%), the spare table (525 spares, 0.93%), views read back and cells
by cause. The earlier levels' results in the same run are in the release
notes.

Not checked
-----------

Downsizing after routing (above). A tree with fewer levels than release
1.2's (head, regional, middle and leaf buffers under each trunk) was not
tried; only the leaves' size and cluster were. The SRAM clock pins in the equivalence
proof. The extra draws' survivors in release 1.3's code. The SRAMs' contents
through a scan test, which the gates do not keep (integration notes, section
"Release 1.4").
