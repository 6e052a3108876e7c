Release 1.1: RF step hold
=========================

Bench run rf_hold
-----------------

The bench patch brings the testbench of release 1.0 to release 1.1. Every run
now expects VERSION revision 2, at power-up, in the reset image of the
registers run and in the reads after a host reset. The registers run treats
RF_HOLD (0x0E) as a read-write register with reset value 0, all ones reading
0xF, and a distinct value of 9, and 0x3F takes its place among the unmapped
addresses. The reset values checked after a core reset include RF_HOLD.

The scoreboard's gain update follows the CLPC specification, section
"Measurement arithmetic", with step 2 skipped inside a hold. The bench keeps its
own count of the results left in a hold, by the rules of the CLPC interface,
section "RF step hold". RF_HOLD is copied at each accepted strobe. A result
inside a hold uses one up, with or without OPEN_LOOP, and a written result
whose step differs from the one read back starts a hold of the copied count.
A DFE or core reset clears the count, and an abandoned measurement leaves it
alone.

The run rf_hold sets a signal on which the step rule fires on every result
unless a hold keeps the step. The loop converges in one update with
GAIN_STEP_LIMIT at 0xFFFF, so the new gain word is::

    g = TARGET_GAIN x 65536 / (L x 2^step)

where L is the radio's loop gain in Q16 and step is the step read back. With
TARGET_GAIN = 0x100 and L = 1365, g is about 0x3000 at step 0 and 0x1800 at
step 1. RF_HIGH is 0x2000 and RF_LOW 0x1C00, so the rule steps up from 0 and
down from 1, and the step would change on every result. In the sign-off run
of the run times below, the gain words came out between 0x31F1 and 0x326A at
step 0 and between 0x18FF and 0x192D at step 1, at least 10% clear of both
thresholds.

Each result is checked three ways. The scoreboard compares LAST_GAIN, gain
word and step, with its own arithmetic. The pins dfe_gain and dfe_rf_step must
show the planned word on the edge after the load, and GAIN_READBACK the word
at the pins. The run also checks its own plan: the step of every result, that
the bench held exactly the results planned as held, and that the rule would
have changed the step of each of those. If the signal drifts until the rule
no longer fires, the run fails rather than passing without testing a hold.

.. list-table::
   :header-rows: 1

   * - result
     - RF_HOLD copied
     - step read back, then result
     - what it shows
   * - open loop, new step
     - 2
     - 0, 1 (OPEN_LOOP)
     - a step change that is not written starts no hold
   * - hold of two starts
     - 2
     - 0, 1
     - the step changes, so the OPEN_LOOP result started no hold. RF_HOLD
       is written to 3 during the measurement
   * - hold of two, first
     - 3
     - 1, 1 held
     - a host reset during the measurement leaves the hold running
   * - (abandoned)
     - 3
     - cause 2
     - a clk_fb reset during the capture, which is not a result
   * - hold of two, second
     - 3
     - 1, 1 held
     -
   * - after the hold of two
     - 3
     - 1, 0
     - the hold lasted exactly two results, not three, and a hold of three
       starts
   * - hold of three, first
     - 3
     - 0, 0 held
     - RF_HOLD written to 0 during the measurement does not shorten the hold
   * - hold of three, second
     - 0
     - 0, 0 held (OPEN_LOOP)
     - an OPEN_LOOP result keeps the step and uses up one
   * - hold of three, third
     - 0
     - 0, 0 held
     -
   * - no hold, step up
     - 0
     - 0, 1
     - the hold lasted exactly three results
   * - no hold, step down
     - 3
     - 1, 0
     - the step changes on consecutive results after one taken with RF_HOLD
       at 0. This result starts a hold, and a DFE reset cancels it (cause 3)
   * - after the cancelled start of a hold
     - 3
     - 0 (0x1000 read back), 1
     - the cancelled result left no hold
   * - hold after the first DFE reset, first
     - 3
     - 1, 1 held
     - a DFE reset cancels it (cause 3) inside the hold
   * - after the DFE reset inside a hold
     - 3
     - 0 (0x1000 read back), 1
     - the DFE reset ended the hold, and RF_HOLD kept 3
   * - (abandoned)
     - 3
     - cause 3
     - the next measurement is held, and a DFE reset during its search
       abandons it
   * - after the DFE reset during a held measurement
     - 3
     - 0 (0x1000 read back), 1
     - the hold ended with no pending result to cancel
   * - hold after the third DFE reset, first
     - 3
     - 1, 1 held
     - a core reset drops it inside the hold
   * - after the core reset inside a hold
     - 0
     - 1, 0
     - RF_HOLD reads 0 and the hold is over

The run starts with the read-back of RF_HOLD: 0 after reset, 0xF after
writing all ones, 0x5 after writing 0x123456A5, and RF_THRESHOLDS unchanged
beside it. The watchdog stops it at 4.2 ms of simulated time, below the end
of the bench's sample history (4.27 ms). The run takes 3.64 ms of simulated
time.

Run times
---------

The times are wall-clock seconds of each run, from the logs of
``signoff run signoff/clpc_rf_hold.toml --only design,bench -j 6`` on the
patched RTL, with the bench patch of commit deeeb96. All eleven runs pass,
and the sign-off reports rtl_simulation_s = 28.6 for all eleven together,
against the limit of 40. The same runs pass with the bound rules
(``make rules DESIGN_JSON=designs/clpc_rf_hold.json``).

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
   * - workload
     - 3.4
   * - reset_core
     - 2.5
   * - reset_dfe
     - 2.5
   * - reset_fb
     - 2.7
   * - reset_host
     - 1.8
   * - abandon
     - 2.5
   * - strobes
     - 1.3
   * - registers
     - 1.5
   * - cases
     - 2.5
   * - divider
     - 1.2
   * - rf_hold
     - 6.7

The runs share the machine, so a run's time varies by about a second from
one sign-off to the next.

Faults caught
-------------

Each fault below was made by hand in a copy of the patched RTL and run through
the sign-off's bench check, with the bench patch of commit deeeb96. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failure in rf_hold
   * - hold count loaded as RF_HOLD_UPDATES + 1
     - rf_hold
     - after the hold of two: LAST_GAIN is 0x11935, expected 0x326a
   * - hold count loaded as RF_HOLD_UPDATES - 1
     - reset_host, rf_hold
     - hold of two, second: LAST_GAIN is 0x3258, expected 0x1192c
   * - OPEN_LOOP results do not use up the hold
     - rf_hold
     - no hold, step up: LAST_GAIN is 0x3229, expected 0x11914
   * - OPEN_LOOP results start a hold
     - rf_hold
     - hold of two starts: LAST_GAIN is 0x320c, expected 0x11906
   * - hold count taken from RF_HOLD, not from the copy at the strobe
     - rf_hold
     - after the hold of two: LAST_GAIN is 0x11935, expected 0x326a
   * - hold not ended by a DFE reset
     - rf_hold
     - after the cancelled start of a hold: LAST_GAIN is 0x3242, expected
       0x11921
   * - hold ended by the cancel of a pending result, not by DFE_IN_RESET
     - rf_hold
     - after the DFE reset during a held measurement: LAST_GAIN is 0x3239,
       expected 0x1191c
   * - hold not ended by a core reset
     - rf_hold
     - after the core reset inside a hold: LAST_GAIN is 0x11911, expected
       0x3222
   * - abandoned measurements use up the hold
     - rf_hold
     - hold of two, second: LAST_GAIN is 0x3258, expected 0x1192c
   * - RF_HOLD not reset by a core reset
     - rf_hold
     - after the core reset inside a hold: register 0xe reads 0x3, expected
       0x0
   * - RF_HOLD reads five bits
     - registers, rf_hold
     - RF_HOLD written with all ones: register 0xe reads 0x1f, expected 0xf

Edge cases of the hold
----------------------

The run rf_hold holds with counts of 2 and 3 only, and never near the ends of
the RF step range. We cover the rest with a bench of our own,
``tests/rf_hold_edges_tb.sv``, which ``make eco-edges`` runs on the patched
RTL in build/rf_hold/src. It stays out of the sign-off's bench, which is left
as the bench patch makes it: its eleven runs took 28.6 s alone and 39.4 s on a
loaded machine, against the sign-off's limit of 40 s, and the edge cases need
another 20 ms of simulated time. CI runs the two side by side, the sign-off's
bench in step eco-function and ours in steps eco-edges and eco-edges-test.

The bench drives the block as clpc_tb does, with the same clocks, reference
noise and radio delay, LAG_BASE 40, QUANT_SHIFT 0x0905 and GAIN_STEP_LIMIT
0xFFFF. Its radio scales each sample by the gain word alone and ignores the RF
step, so the loop settles on a gain word near 0x2170 (0x2134 to 0x21A0 in the
run below) at every step, and the step can be walked from 0 to 63 without
clipping the ADC. RF_THRESHOLDS then decides which way the rule moves. At
0x1800_0400 it steps up on every result that no hold keeps, and at
0x3000_2C00 it steps down. The settled word stays more than 20% clear of the
threshold that fires: 0x2134 is 38% above 0x1800, and 0x21A0 is 24% below
0x2C00.

Each result must match the gain update of ``clpc_arith`` (steps 1 to 3 in
the CLPC specification, section "Measurement arithmetic"), fed with the
block's own LAST_RATIO and GAIN_READBACK, with the step held while the
bench's own count of the hold says so. GAIN_READBACK, and the pins after the load edge, must show the previous
result. The result must also follow the case's plan: its step, whether it is
held, and for a held result a step that the rule would have changed. A loop
that drifts off the thresholds therefore fails a case rather than passing it
untested. RATIO itself is scored bit for bit by the sign-off's bench only.

.. list-table::
   :header-rows: 1

   * - case
     - results
     - what it shows
   * - step0_hold
     - 6
     - a result that moves the step from 1 to 0 starts a hold of 3, which
       keeps step 0 against a rule that steps up. The fourth result after it
       steps to 1
   * - step0_end
     - 3
     - at step 0 with the gain word below RF_LOW and RF_HOLD at 3, the step
       stays and no hold starts, so the next result steps up at once
   * - count_1
     - 3
     - RF_HOLD_UPDATES 1 holds exactly one result
   * - count_15
     - 17
     - RF_HOLD_UPDATES 15 holds exactly 15 results, and the sixteenth steps
   * - climb
     - 57
     - with RF_HOLD at 0 every result steps up by one, from 5 to 62
   * - step63_hold
     - 5
     - a result that moves the step from 62 to 63 starts a hold of 3, which
       keeps step 63 against a rule that steps down. The fourth result after
       it steps to 62
   * - step63_end
     - 3
     - at step 63 with the gain word above RF_HIGH and RF_HOLD at 3, the step
       stays and no hold starts, so the next result steps down at once

Each hold case writes RF_HOLD back to 0 as soon as its hold has started, which
the hold in progress ignores. A block that ends a hold early then starts no
second one, and the failure stays in its own case. A fault that starts a hold
where none is due still spills into the cases after it.

Every case prints a ``CASE`` line with PASS or FAIL, and the run ends in one
verdict line, ``EDGES PASS`` or ``EDGES FAIL`` with the failed cases.
``make eco-edges`` fails unless the simulator exits with 0 and the log holds
``EDGES PASS`` and no ``EDGES FAIL``, so a run without a verdict fails (seen
with the cases taken out of a copy of the bench). A watchdog stops the run at
50 ms of simulated time with ``EDGES FAIL``. The run on the patched RTL
printed::

    CASE step0_hold: PASS (6 results)
    CASE step0_end: PASS (3 results)
    CASE count_1: PASS (3 results)
    CASE count_15: PASS (17 results)
    CASE climb: PASS (57 results)
    CASE step63_hold: PASS (5 results)
    CASE step63_end: PASS (3 results)
    EDGES PASS 7 of 7 cases passed, 94 results in 20.41 ms

The run took 7.3 s and 9.7 s of wall-clock time in the first two runs, with
the machine lightly loaded, and 17 to 22 s with a load of 10 to 12 on its 15
cores, the build of the simulation included. The sign-off's bench is not
changed by it and keeps the times of the table above.

Faults of the edge cases
~~~~~~~~~~~~~~~~~~~~~~~~

The faults are patches in eco/rf_hold/faults, each with the cases that must
catch it, in the bench's order, before the colon of its first line.
``make eco-edges-test`` applies each one to its own copy of the patched RTL
under build/rf_hold/edges/faults and runs the bench up to the last case named.
It fails unless the run ends in ``EDGES FAIL`` with every named case failed,
and also where a patch does not apply. Both were seen: a patch that changes a
comment only was reported as not caught, and a file without a diff as not
applying. CI runs two faults at a time (``make -j2 eco-edges-test
THREADS=4``), which took 39 s with a load of about 12, against 64 s for one
at a time.

The eleven runs of the sign-off's bench, run in the simulator as
``make rules`` runs them but without the bound rules, pass on each of the five
faulty copies, so none of these faults is caught there. The same harness
fails rf_hold on the fault "OPEN_LOOP results start a hold" of the table
above, at the first failure given there.

.. list-table::
   :header-rows: 1

   * - fault
     - cases that fail in a full run
     - first failure
   * - hold_bit3: the hold count is loaded without bit 3, so a count of 15
       holds 7 results
     - count_15
     - held at step 4, 8 of 15: LAST_GAIN is 0x510b9, expected 0x42172
   * - hold_14: a count of 15 is taken as 14
     - count_15
     - held at step 4, 15 of 15: LAST_GAIN is 0x510ba, expected 0x42174
   * - step0_wrap: no limit at step 0, so the step wraps from 0 to 63
     - step0_end and every case after it, as the step has wrapped to 63
     - step 0 below RF_LOW with RF_HOLD 3: LAST_GAIN is 0x3f42e4, expected
       0x2172
   * - step63_wrap: no limit at step 63, so the step wraps from 63 to 0
     - step63_end
     - step 63 above RF_HIGH with RF_HOLD 3: LAST_GAIN is 0x10d0, expected
       0x3f21a0
   * - end_starts_hold: a hold starts where the step rule fires, even where
       the step is at its end and stays
     - step0_end and step63_end, and count_1 and count_15, into which the
       hold from step 0 runs on
     - step 0 to 1, not held: LAST_GAIN is 0x216b, expected 0x110b5

The first two need a count above 7 or of exactly 15, and the last three a
result at step 0 or 63, so none of them can show in the run rf_hold.

Not checked
-----------

The run rf_hold holds with counts of 2 and 3 only. Counts of 1 and 15 and
holds at steps 0 and 63 run in our edge-case bench, on the RTL alone and with
a radio that ignores the RF step. Counts from 4 to 14 are not run. With the
hold kept through a DFE reset the run fails at the first of its three DFE
cases, so the second was not seen to fail on its own. The third fails alone
when the hold ends only with a cancelled result.

Layout
------

The change goes onto release 1.0's routed database as an ECO, and
``make eco-layout`` builds it in build/rf_hold. compare_netlists.py matches the
layout's netlist with the patched netlist endpoint by endpoint and proves the
unchanged ones equal. patch.tcl adds the changed cones and the new flops,
removes the dead gates, and places, clocks and stitches the new cells with the
start cells locked. route.tcl routes the touched nets again, and release 1.0's
own ECO stage, fill, GDS and views follow unchanged. The run record "RF step
dwell ECO" gives the figures and checks. The frozen table of sign-off
(signoff/clpc_rf_hold.frozen.toml) is
generated from the patch report by ``make eco-frozen``.
