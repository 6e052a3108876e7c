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

Not checked
-----------

The hold is run with counts of 2 and 3 only, and the upper bits of
RF_HOLD_UPDATES are seen by read-back alone. Steps 0 and 63, where the rule
cannot step further, are not run inside a hold. With the hold kept through a
DFE reset the run fails at the first of its three DFE cases, so the second was
not seen to fail on its own. The third fails alone when the hold ends only
with a cancelled result.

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
