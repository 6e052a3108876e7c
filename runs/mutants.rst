Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules of the RTL and
20 more in control logic, and runs the ten bench runs on each. Release 1.0
caught 25 of the 30 (26 needed) and 19 of the 20 (14 needed), so the main
draw is the one open item of the release. This record takes the six
survivors one by one: where each sits, what it changes, what the command
made of it, why no pin shows it under the rules of the interface
specification, and what ``make rules`` catches.

Runs
----

We compare two runs on the RTL of commit 902c14d:

* the whole sign-off of release 1.0 (commit c0d094f, run record
  "Release 1.0"), at the configuration's patience of 3;
* ``signoff run signoff/clpc.toml --only mutants`` with ``patience = 20``,
  on a clone of release 1.0 with that one line changed. It took 334 s.

Both drew the same mutants and gave every one the same verdict: 25 of 30
caught in the main draw, 19 of 20 in the control draw (103 set aside there and
redrawn), and the same six survivors. A survivor is first given to an
equivalence proof, and if that does not end, to a second check of whether it
changes only a RAM's pins or shows only while a clock gate's test pin is
high. The command lines of both checks were the same in the two runs, with
``prlimit --cpu=20`` on the proof and ``--cpu=15`` on the second check, so the
larger patience did not reach them::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof5.blif; strash;
        miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put;
        dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The proof's log is empty for 5, 18, 21, 22 and 97 in both runs, which means
it was stopped at its limit with no answer. For 20 it ended at once::

    The network has no latches. Running CEC.
    SATISFIABLE    Time =     0.00 sec

since the mutant's only change is combinational, at one clock gate's pins.
The second check found that 5 and 97 change more than a RAM's pins (a
difference in frame 9 and frame 12) and was stopped without an answer for
18, 20, 21 and 22.

.. list-table:: Survivors
   :header-rows: 1

   * - survivor
     - place
     - change
     - release run
     - patience 20
     - our checks
   * - 5
     - rtl/sync_bit.sv:16, u_host_bridge.u_ack_sync.stage
     - the two stages of the host acknowledge synchronizer lose their reset
     - survived, proof undecided
     - the same
     - fails in reset_host (sync rule)
   * - 18
     - rtl/fb_capture.sv:17, u_fb_capture.fall_valid
     - the falling-edge valid flag of the ADC capture loses its reset
     - survived, proof undecided
     - the same
     - fails in reset_fb and strobes (capture rule)
   * - 20
     - rtl/clock_gate.sv:9, SCE of u_divider_gate.u_cell
     - the divider gate's test enable (scan_en) is inverted
     - survived, proof found a difference at the gate, second check undecided
     - the same
     - fails in all ten runs (gate rule), and the netlist's scan shift fails
   * - 21
     - rtl/sequencer.sv:451, u_sequencer.pass
     - bit 3 of the pass count is cleared in the least-squares setup cycle
     - survived, proof undecided
     - the same
     - fails in all ten runs (sequencer rule)
   * - 22
     - rtl/sequencer.sv:326, u_sequencer.refine_start
     - an abandon raises refine_start
     - survived, proof undecided
     - the same
     - fails in six runs (sequencer rule)
   * - 97 (control)
     - rtl/host_bridge.sv:114, u_host_bridge.rdata_core
     - the read data register loads access_rdata in every clk_core cycle
     - survived, proof undecided
     - the same
     - passes, no rule covers it

The last column comes from hand-made copies of the RTL, one for each
mutant, run through ``make rules``. The sync rule, for example, stops
the first of them with::

    BENCH FAIL rule: clpc_tb.dut.u_host_bridge.u_ack_sync.u_rule: stages 10
    in the reset (at 266778.7 ns)

What the pins show
------------------

The arguments rest on four rules of the interface specification. A reset pin
is held low for at least four cycles of its domain's clock. A domain leaves
reset on the third edge after its pin rises, which reset_sync gives with
three stages. scan_mode and scan_en are held low in functional operation.
The host holds host_req until host_ack rises and starts the next request
only after it sees host_ack low.

**5.** Without its reset the synchronizer keeps shifting ack_core during a
host reset. ack_core is a clk_core register that clears one edge after
req_seen falls, and req_seen falls two clk_core edges after the host reset
clears req_held, so ack_core is low within three clk_core cycles (37 ns)
of the reset pin falling. The host side then stays in reset through at least
three more clk_host edges after the pin rises, and those edges fill both
stages with that low ack_core. When the host side leaves reset the stages
therefore hold 00, as they would with the reset, and host_ack is held low by
its own reset until then. The bench's reset_host run shows stage 10 during
the reset, which the sync rule reports, but the value is gone before it can
reach host_ack.

**18.** Without its reset fall_valid follows fb_valid at every falling edge
of clk_fb, also in the reset. Its only load is valid, which keeps its reset
through the rising edge where the domain is released. The first falling edge
after that samples fb_valid in both designs, so valid, the FIFO and every
pin behind them see the same sequence. Power-up values before the first reset
are outside what the interface promises.

**20.** With scan_en low in functional operation the inverted pin holds SCE
high, so the divider's gated clock runs in every cycle. The divider's
registers load only on start or while busy, and start comes from refine and
gain_update in the REFINE and GAIN states, at least one cycle after the
sequencer has opened the gate. The gate stays open while the divider is busy
and for 63 cycles after those states, against 34 cycles for a division and
its done pulse, so whenever the original gate is closed the divider is idle
and an extra edge changes none of its registers. A difference shows only with
scan_en high, where the inverted pin closes the gate while the divider is
idle and its flops stop shifting. The RTL has no scan chains, so no pin of
the simulated RTL shows it, but the stitched layout does. With the SCE pin of
u_divider_gate.u_cell inverted in a copy of the release netlist, ``make
scan-sim`` fails, where the unchanged netlist passes::

    chain 2: first wrong bit at shift 907, sent 1 at shift 0, read x
    ERROR: tests/scan_shift_tb.sv:141: scan shift FAILED on 3 of 8 chains

So survivor 20 is a real fault of the test mode, which our scan shift
simulation of the netlist finds and the sign-off's RTL bench can't. The gate
rule of ``make rules`` also catches it, on the first edges of every run.

**21.** The pass count is read only while the correlator passes run
(``!ls_mode``), to step it and to end the last pass. It is 13 when the search
ends, and the mutant makes it 5 in the least-squares setup cycle. From then
on ls_mode is high, and the next capture clears the count before ls_mode
falls again, so the changed value is never read. No register of the host
map carries it. The sequencer rule reports the move from 13 to 5 outside the
search.

**22.** An abandon sends the sequencer to IDLE, and the mutant then starts
refine as well. refine may run a division and raise its done pulse, but the
sequencer takes refine_done only in REFINE and last_delay only there too.
An abandon in GAIN may also cut short gain_update's own division, whose
result the sequencer drops in any case. A division ends within 34 cycles,
while the next measurement needs an offset of at least 1,050 samples and a
full capture and lag search before it can reach REFINE, so the stray
division is over long before. The sequencer
rule reports a refine start in state 0.

**97.** access_rdata is a register of the register file that changes only
when an access is issued or a WINDOW_DATA read completes, and access_done
rises with the final word. The original takes it into rdata_core one edge
later, and the mutant in every cycle, so the two differ only between an
access's issue and one edge after its completion. host_rdata takes
rdata_core only after ack_core has crossed to clk_host, which is after that
completion, and a new access needs the host to drop and raise host_req
first. The host therefore reads the same word. No rule of ``make rules`` covers the host bridge, and
the control draw passes without this mutant.

Not checked
-----------

* The arguments above are ours and were not proved. The proof works over all
  inputs, including reset pulses and handshakes that the interface rules
  out, and it gave no answer within its limit in either run.
* Survivor 20 was applied to the netlist by hand, at the one cell pin that
  the RTL change reaches. The other survivors were not tried on the netlist.
* ``make rules`` runs only in our own simulation, so its rules count for no
  mutant of the sign-off, whose bench refuses a bind.

Survivors on the patched RTL
----------------------------

Releases 1.1 and 1.2 draw the same five survivors from the patched sources.
``make eco-survivors`` applies each, as a patch in eco/rf_hold/survivors, to
a copy of the patched RTL and runs ``make rules`` on it; the unchanged
patched RTL passes. On commit e19e79a's sources plus this target, all five
were caught: 5 in reset_host, 18 in reset_fb and strobes, 20 and 21 in all
eleven runs, 22 in seven (reset_dfe, reset_fb, abandon, strobes, cases,
divider, rf_hold). Survivor 5 is applied to u_ack_sync alone, through a
parameter of that one instance. A patch that only adds a comment was seen
to give "NOT caught, make rules passes" and fail the target. It runs in CI.
