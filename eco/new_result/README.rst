Release 1.3: new-result flag
============================

Release 1.3 adds NEW_RESULT (STATUS bit 9) and ACK_RESULT (COMMAND bit 1) to
release 1.1's function, and VERSION reads revision 3. The function is given in
the CLPC interface, section "New-result flag". The layout is release 1.2's,
changed in metal only with its spare cells.

Patches
-------

The patches apply to a copy of the frozen sources after release 1.1's
(``make new-result-src``, in build/new_result/src):

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - rtl.patch
     - the flag in the register file, set by the sequencer's ``result_write``
       (the cycle that writes LAST_GAIN), and revision 3
   * - model.patch
     - VERSION's value and the flag's rule in the model, with its tests
   * - bench.patch
     - revision 3 and the flag in every run's checks, and the run new_result

The RTL is written as the spares build it: the register file's resets are
synchronous, so the flag is a plain register whose next state is reset over
set over clear.

Bench run new_result
--------------------

Every run expects VERSION 0x0314 at power-up and NEW_RESULT in each STATUS it
checks: 1 after a result until acknowledged, 0 after a clk_core reset. The run
new_result then takes the flag through its cases:

* a result sets it, also with OPEN_LOOP, and an abandoned measurement leaves it
  alone;
* COMMAND = 2 clears the flag and not the counters, COMMAND = 1 the counters
  and not the flag, COMMAND = 3 both; a read of COMMAND and bit 1 written to
  the addresses one bit away from 0x03 leave it set;
* a clk_host reset leaves it at 1 and at 0, read in the first clk_host cycle
  after the reset;
* a DFE reset that cancels a pending result leaves it at 1;
* a clk_core reset during a measurement clears it, and a STATUS read raised
  during the reset is the first access after it and reads 0;
* acknowledges land 2 and 1 cycles before the result, in its cycle and one
  cycle after it, and the flag then reads 1, 1, 1 and 0. In the first two
  trials the result read right after the acknowledge is the new one, and the
  next poll reads it again, a repeat and never a loss.

The bench can't see inside the design on a netlist, so the sweep finds its
cycle from the pins: it counts clk_core edges to place each strobe and host
request, and a STATUS read that shows STATE 7 marks the cycle where the result
is recorded. The run fails when no acknowledge lands in that cycle.

Not produced by the bench: an abandon in the cycle of the result itself, a
COMMAND of 3 in a result's cycle, and a clk_core reset in the cycle of a result
or an acknowledge. The read-first order that loses a result is shown by the
model's tests only.

``make new-result-faults`` puts three faults into copies of the patched RTL
(the acknowledge winning over a result in the same cycle, the flag kept through
a clk_core reset, and revision 2), and each must fail the runs named on its
first line, while the unchanged RTL passes them.

Metal-only change
-----------------

eco/new_result/patch.txt gives the change as gates of the spare types and the
nets that they join. The nets come from release 1.2's routed netlist, each
taken from a driver of drive 2 or more where one exists: the first layouts
tapped an or3_1, an inv_1 and a nand3_1 for the address decode, and the
sign-off read their slew at 0.61 to 0.66 ns at ss, over the 0.5 ns limit. The
stages, each a make target, are:

#. ``start``: release 1.2's database after its ECO stage, before fill, as DEF.
#. ``plan.py``: each gate goes to the mean place of the pins it joins, and
   takes the nearest free spare of its type; a net given as alternatives is
   taken where it comes nearest. It writes the edits, the touched nets and the
   table of used spares.
#. ``patch.tcl``: the spares are reconnected, and every touched net loses its
   wires.
#. ``route.tcl``: in a scratch database every other net becomes special, with
   its wires as special wires, so that the router holds them. The touched nets
   are routed on met1 to met4, with antennas cured by metal bridges alone.
#. ``splice.py``: the touched nets' wiring goes into the patched DEF. Nothing
   else in it changes.
#. ``load.tcl``: the spliced DEF is the change's database before fill, with its
   antenna check; release 1.2's final stage then places the same filler cells
   and draws the metal fill again.

``frozen.py`` writes the sign-off's frozen table from the touched nets.
