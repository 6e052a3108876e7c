Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below came
with a failing case, and the plan was changed as shown. A second reading of
the plan and the requirements added the cases S1 to S6; nothing was run for
those, so each was checked here against the design with the test named in
its row. The plans for the compact outline of release 1.2 and the
metal-only change of release 1.3 were reviewed in the same way, which gave
D1 to D3 and M1 to M3, and so was the power recovery of release 1.4, which
gave L1 to L5. N1 to N5 are findings of the review of release 1.3's results.
The plan for the faster speed grade of release 1.5 gave S1 to S3 of its own
section (not the first reading's S1 to S6), and the review of release 1.4's
results gave P1 to P3. The plan for the testbench's turned radio was reviewed
in the same way and gave B1 to B5, beside R1 and R2 of the review of release
1.5's results; B6 was found when CI's early sign-off failed on that plan's
lock. The plan for the 1 KB SRAM of release 1.6 gave M1 to M6 of its own
section (not release 1.3's M1 to M3), and its trial gave C1. The state column
says where each stands at the commit that last changed this file.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - R1
     - With no limit on the capture offset, a late capture at 12 lanes writes
       the shadow after the next strobe, so every gain is a slot late; if the
       update scales the shadow rather than the gain in force, a 1 dB droop
       becomes a steady oscillation.
     - breaks the loop
     - offset clamped to OFFSET_MAX; the update starts from the gain read back
       at the capture start
     - bench run workload (largest offset, several slots, gain converging);
       register clamp in bench run registers; model check of both update
       rules
     - bench passes: five slots at the largest offset (23,561), one
       update each, gain settling without oscillation; model check of
       both update rules passes
   * - R2
     - A slot with the transmitter off divides 0 by 0; a delay outside the lag
       range puts the peak on the edge lag; a window filled by count never
       ends if valid stays low.
     - breaks function
     - abandon checks (energy, threshold, edge lag, curvature, time-out, zero
       magnitude); the divider is never started on zero; gain saturated and
       its change limited
     - bench run abandon; model cases edge and zero reference
     - bench run abandon passes (causes 4, 5, 1, 7); the divider asserts
       a nonzero divisor
   * - R3
     - A strobe crossed as a toggle is created by a reset of either side; a
       core reset on the load edge shows a mixture of two gain words.
     - breaks function
     - strobe as a one-cycle pulse; crossing launch flops and the shadow reset
       synchronously; gain_out loads only a new accepted result
     - bench runs reset_core and reset_dfe, at odd and even strobe counts
     - bench runs reset_core and reset_dfe pass
   * - R4
     - A strobe during a measurement captured against a reference ring
       written after its release.
     - breaks function
     - strobes accepted only when idle, others counted; freshness checked at
       the capture start
     - bench run strobes
     - bench run strobes passes
   * - R5
     - A short core reset cleared the read pointer while the writer kept its
       old one, and old samples were read again.
     - breaks function
     - FIFO reset from either side with a four-phase handshake; empty until
       the writer's release has crossed
     - bench runs reset_fb and reset_core, with windows read back and checked
       for repeats and order
     - bench runs reset_fb and reset_core pass; the read-back checks the
       first and last 16 words of each window, not all 1,024
   * - R6
     - A notch band kept clear of all routing left the ADC pins unroutable.
     - blocks sign-off
     - the band holds no cells, fill or met1; met2 to met4 signals and met5
       straps may cross
     - floorplan check; sign-off routing
     - floorplan check passes (no cell or met1 in the band, ADC pins on
       the notch edges); sign-off routing passes with no open, every ADC
       pin routed
   * - R7
     - Port budgets written as raw delays with propagated clocks counted
       from the port, hiding a 0.24 ns DFE hold miss.
     - hidden from sign-off
     - port delays through at_mean_arrival; hold buffers expected on the 22
       DFE outputs
     - sign-off sdc, clocks and output_hold at ff in func
     - sign-off sdc and slack pass, output hold at ff in func included,
       with the port budgets at the mean clock arrival
   * - R8
     - Port 1's tie pins on the SRAMs' north and east edges had no row or
       track next to the core edge.
     - blocks sign-off
     - a 20 um channel with rows between the SRAMs and the core edges
     - floorplan check of the channel; sign-off routing and lvs
     - floorplan check passes (tie channels 22.6 um south, 20.2 um east);
       sign-off routing and lvs pass with no open on any SRAM pin
   * - R9
     - The SRAM address and mask pins' 0.04 ns transition limit can't be met
       from logic hundreds of microns away.
     - blocks sign-off
     - a 16x inverter within about 25 um of each such pin; a pin that still
       misses is listed with its figure
     - sign-off electrical at ss
     - 72 of the 104 address and mask pins miss the 0.04 ns of the SRAM
       view at ss, at 0.058 to 0.083 ns (worst u_ref_ram1 addr0[5]); they
       stand as macro pin exceptions, and sign-off electrical passes
   * - R10
     - A lane that used reference words of the previous pass summed fewer
       products, shifting a peak at a pass boundary.
     - minor
     - each pass fills the delay line first
     - model cases with the peak on the first and last lanes of a pass
     - bench run cases passes with the peak on lag 100 (first lane of
       pass 5) and 159 (last lane of pass 7)
   * - R11
     - The update figure counted to the shadow write, not to the gain at the
       DFE pins.
     - minor
     - the bench checks every new gain at the pins within 4 clk_dfe cycles
       of the strobe
     - every bench run
     - checked in all nine bench runs, which pass
   * - R12
     - A rate buffer read through a mux was not a single flop-to-flop path in
       the 3.769 ns from clk_dfe to clk_core.
     - minor
     - samples cross flop to flop with a toggle flag
     - STA of clk_dfe to clk_core paths at ss in func
     - sign-off slack passes at ss in func, the clk_dfe to clk_core paths
       included
   * - R13
     - The placer's and the sign-off command's utilization figures don't
       measure the plan's 45%.
     - minor
     - utilization defined over the L and computed from the DEF
     - floorplan check, seen to fail on a bad input
     - floorplan check passes (45.7% over the L) and fails on three
       broken layouts
   * - S1
     - Asynchronous reset assertion reaches the synchronously reset crossing
       flops and the shadow in one edge's setup window, so gain_out can load
       a mixture.
     - breaks function
     - reset of clk_core and clk_dfe synchronized in assertion as well as
       release, all their flops reset synchronously and timed; minimum reset
       pulse width given in the interface
     - bench run reset_core at the load edge; STA of the reset paths
     - bench run reset_core passes; the reset paths are ordinary timed
       paths
   * - S2
     - clk_core from a divide-by-3 may be high for two PLL periods, leaving
       4.069 ns, not 6.10, for SRAM read data.
     - breaks function
     - clk_core defined with its falling edge at 8.138 ns; SRAM reads closed
       against it
     - STA of the SRAM read registers at ss
     - sign-off slack passes at ss with clk_core falling at 8.138 ns;
       SRAM figures are estimates on a typical-only model
   * - S3
     - At the largest legal offset the ring is released too close to the next
       strobe, so strobes are ignored and the gain updates every second slot.
     - costs a target
     - a strobe is accepted whenever the sequencer is idle; freshness is
       checked at the capture start, after the offset
     - bench run workload requires one update per slot at the largest offset
     - bench run workload passes
   * - S4
     - A DFE reset during a measurement resets the gain, but the update
       computed from the old gain is still applied.
     - breaks function
     - a DFE reset from the read-back to the shadow load abandons the
       measurement or cancels the pending result
     - bench run reset_dfe, during the search and after the shadow write
     - bench run reset_dfe passes
   * - S5
     - With no lower limit on the offset, a window mixes samples sent with
       the old and the new gain.
     - costs accuracy
     - offset clamped from below to 1,400 cycles
     - bench run registers
     - bench run registers passes (a 1,000-sample delay with the offset
       written below its minimum)
   * - S6
     - Host window reads and the correlator compete for the same SRAM port.
     - breaks function
     - the host window is the bank the current measurement does not use,
       switched at capture start, with bank and sequence number in STATUS
     - bench run registers (host window bank switching)
     - bench run registers passes

Compact outline (release 1.2)
-----------------------------

Release 1.2 is signed off as SIGNOFF OPEN, with every check passing except
the mutant score, so the sign-off runs named below pass on its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - D1
     - Two SRAMs side by side in the west arm take 1,366.2 of the 1,399.1 um
       that the ADC band leaves, so 33 um remain for three channels. Each
       macro has pins on both short edges and blocks met1 to met3, so the
       address drivers would sit over 140 um from their pins, and clk0,
       csb0 and web0 could not be reached.
     - blocks sign-off
     - the two stand as one column with a spine between their data edges
       and channels on both short edges, so every macro edge with pins has
       rows beside it
     - floorplan check that every macro edge with pins has at least 20 um
       of rows; sign-off electrical at ss on the SRAM pins; sign-off routing
       with no open
     - closed. ``make check-floorplan`` passes, and fails on the bad
       floorplans of ``make test-check-floorplan``, the two SRAMs side by
       side in the west arm among them
   * - D2
     - Spare flops with every input tied have a tied clock and sit in no
       chain, so the chain check fails on the placed design. A flop taken
       into use by a metal-only fix would be untested, because a metal
       change can't make it scannable.
     - breaks test
     - spare flops are scan flops with D tied, clocked from the nearest
       clk_core leaf and stitched into the eight chains within 5%; spare
       gates keep tied inputs
     - chain check and shift simulation with the spares in; cells by cause
       lists the spares as a class of their own
     - closed. The chain check and the scan shift pass with the 68 spare
       flops in the eight chains of 916 and 917 flops, and cells by cause
       lists the spares on their own (run record "Compact outline")
   * - D3
     - The crossing entry for scan_out names chain 7's tail in release 1.0's
       layout (u_host_bridge.addr_held). The derivative stitches by location
       on a new placement, so its tails differ and the entry points at the
       wrong flop.
     - blocks sign-off
     - the scan step writes each chain's head and tail, and the derivative's
       crossing entries are generated from that list
     - sign-off crossings on the derivative; the generator of the entries
       seen to fail on a stale list
     - closed. The entries are generated from the chain list and
       ``make scan-crossings-check`` compares them with it; it was seen to
       fail on a stale list, and the crossings pass in release 1.2's
       sign-off

Metal-only change (release 1.3)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - M1
     - Software reads STATUS (NEW_RESULT = 1), then LAST_GAIN (result k).
       Result k+1 is recorded 10 cycles later, with the flag already 1. The
       ACK_RESULT write lands about 20 cycles after that with no set in its
       cycle, so the flag clears and result k+1 is never reported. The
       same-cycle rule covers only one cycle.
     - breaks function
     - the interface gives the order: acknowledge first, then read the
       results. A result in between leaves the flag set and is read again,
       a repeat but never a loss. "Never lost" is claimed only for that
       order
     - bench case of a result recorded between the acknowledge and the
       result reads, and one in the acknowledge's own cycle; the order in
       the interface, section "New-result flag"
     - closed. The interface gives the order; the bench run new_result
       lands acknowledges 2 and 1 cycles before a result, in its cycle and
       one after, and reads the flag 1, 1, 1 and 0, with the result read
       again at the next poll; the model checks both orders
   * - M2
     - Every bench run's power-up fails on VERSION's revision check (expects
       2, reads 3), and the registers run's host-reset expectations fail
       likewise, on the RTL and both netlists. No run sets or clears the
       flag, so its mutants survive.
     - blocks sign-off
     - model and bench patches on top of release 1.1's: revision 3 at
       power-up and in the register checks, and cases for a set, an
       acknowledge, a set and a clear in one cycle, OPEN_LOOP, COMMAND with
       bits 0 and 1, and a clk_core reset alone in mid-traffic
     - the release 1.3 bench patch, with revision 3 and the flag cases, on
       the RTL and both netlists; three hand-made faults (clear wins, flag
       kept through a core reset, revision 2), each of which must fail it
     - closed. The bench passes on the RTL and, in the sign-off's gate
       runs, on both netlists (12 runs, 19.4 s); ``make new-result-faults``
       fails it on each of the three faults; the mutants drawn from the
       patched RTL leave release 1.2's five survivors and no new one
   * - M3
     - Release 1.2's final masks carry density fill on met1 to met5. A new
       met2 route needs a 0.42 um gap, so it either merges with fill or
       breaks spacing, and the plan allowed no change to fill. A spare's
       open li1 output also needs a new mcon.
     - blocks sign-off
     - the change is made on release 1.2's database before fill (end of its
       ECO stage), and the final stage runs again. Filler cells return to
       the same places and metal fill is drawn again on met1 to met4. The
       frozen layers are met5 and via4 with their fill; mcon to via3 and
       met1 to met4 may change
     - the change made before fill and the final stage run again; the
       sign-off's frozen check (base_layers, with met5 and via4 as frozen
       layers) and DRC with density on the new GDS
     - closed. The sign-off's frozen check passes (no cell added, removed,
       moved or resized, 29 nets rerouted), and DRC with density, LVS and
       antenna are clean on the new GDS

Power recovery (release 1.4)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - L1
     - Every clk_core gate of release 1.2 starts a trunk of its own from a
       buffer on the clk_core pin's net. The port's buf_4 driving cell
       reaches the 0.5 ns slew limit at ss at about 0.114 pF, so a seventh
       trunk fails the electrical check, and a trunk costs about 0.085 mW
       against about 5 uW for an idle flop's clock.
     - blocks sign-off, costs the power goal
     - a bank gate starts no trunk. It stands in the free tree in the place
       of a regional buffer (registers with leaves and middle buffers under
       the gate) or of a leaf buffer, and a bank is gated only where the
       power table shows a credit. The clk_core pin drives release 1.2's
       trunks and no more
     - sign-off electrical at ss; sign-off clocks (port skew) and our clock
       check on the sign-off's parasitics; power by class against release
       1.3's
     - closed. The sign-off's electrical and clocks checks pass at every
       corner; the first layout, with leaves only under a bank gate, put
       its registers 0.55 ns after the mean and failed port skew, which the
       middle buffers under the gate cured; clock power 10.84 to 9.02 mW
   * - L2
     - Gating the shadow, ref_tap's held samples or gain_out's outputs puts
       clk_core and clk_dfe crossing flops on branches of different delay,
       so no clk_dfe delay centres every pair within the 0.4 ns match.
     - costs a target
     - the crossing flops and the port registers stay on the free clock;
       the three gated banks (configuration registers, configuration copy,
       gain datapath) hold none of them
     - our clock check of the crossing pairs on the sign-off's parasitics;
       sign-off slack of both crossing directions at ss and ff in func
     - closed. Our clock check reads the match at +0.217 ns on the
       sign-off's parasitics (limit 0.4), and setup and hold pass in both
       directions
   * - L3
     - Dropping every delay cell beyond skew and the match removes the
       clkbuf_4 chains at the roots of clk_fb and clk_host, which keep the
       test modes' port registers within the sign-off's 1.2 ns window.
     - blocks sign-off
     - the root chains of clk_fb and clk_host stay; the test modes' port
       window is named beside skew and the match
     - sign-off clocks (port skew) in shift and capture at ss and ff
     - closed. Port skew in shift and capture 0.634 ns at ss (limit
       1.2), with both root chains
   * - L4
     - A mutant that holds an SRAM gate open changes no output when csb0 is
       still the select, so no bench can catch it, and the command's proof
       or its rule for a RAM's idle pins stopped at their limits before.
     - costs a target
     - both forms were built and the sign-off's mutant check was run on each
       with three draws; csb0 held low (the gate as the only select) left
       no survivor on the new gates and is taken. A hand-made fault holds
       one SRAM gate open
     - ``make low-power-form-mutants`` (run record "Power recovery",
       section "Mutants of the two forms"); ``make low-power-faults``
     - closed. Held low: 26, 21 and 26 of 30 caught, every one of the
       12 mutants drawn on the gates caught; kept: 25, 20 and 26, with three
       of them surviving; the fault fails the workload run
   * - L5
     - The plan called the saving a third, which gives 80.5 mW, where
       80.0 mW needs 16.8 mW of the design's 48.8 mW.
     - minor
     - the saving is stated as 16.8 mW, and the goal power_mw at most 80.0
       stands in the level's own configuration
     - ``signoff validate`` of signoff/clpc_low_power.toml; the README's
       targets table
     - closed. ``signoff validate`` reads the configuration; 77.7 mW
       against the goal of 80.0, in the README

Review of release 1.3's results
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - finding
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - N1
     - No single clean ``make signoff`` covered all four levels of release
       1.3: the three older levels came from e43a5a3 and the new one from
       353fa0e.
     - process
     - release 1.4's release run is one clean ``make signoff`` of all five
       levels, which now runs in three chains side by side (release 1.0
       with 1.1, release 1.2 with 1.3, and release 1.4)
     - the release run of release 1.4
     - closed. One ``make signoff`` of 3409c23 built and signed off all
       five levels in 69 minutes, and releases 1.0 to 1.3 rebuilt to their
       recorded final DEFs
   * - N2
     - Release 1.3's clock check on the sign-off's parasitics reads the
       core-DFE match at 0.405 ns on release 1.2's trees, so release 1.2
       has the same miss, while its README column shows the clock check
       closed.
     - wrong record
     - every level's own timing checks (clock trees, hold table, ADC paths)
       read that level's sign-off parasitics in ``make signoff``, and each
       miss is listed under its level
     - the release run of release 1.4
     - closed, with the misses listed. Releases 1.0, 1.1 and 1.4 pass;
       releases 1.2 and 1.3 miss the core-DFE match (0.405 ns), listed in
       signoff/pending under each level and in the README
   * - N3
     - The frozen check of release 1.3 counts 29 rerouted nets against 28
       touched, and the slew margin of the bit 8 buf_1 was not read out.
     - record
     - traced: the 29th is the metal fill, drawn again by the final stage;
       the bit 8 branch's slew measured on the sign-off's layout and
       parasitics
     - ``make new-result-rerouted`` and ``make new-result-slew`` (run record
       "New-result flag in metal only")
     - closed. Only the 28 touched nets and the fill differ; the bit 8
       branch ends at 0.492 ns against 0.5 ns at ss (7.9 ps), the tightest
       slew of a standard-cell pin in that layout
   * - N4
     - The placed picture of release 1.2 shows the logic packed into the
       middle and south of the west arm with voids inside it and the north
       empty.
     - question
     - explained from the placement's density: the 0.55 target density
       packs 0.21 of the free area's worth of cells to 0.55, and the empty
       north is where no net pulls. Spreading costs wire and power; release
       1.4 keeps the target and adds no blockage
     - ``make density`` and a global placement sweep (run record "Compact
       outline", section "Placement density")
     - closed
   * - N5
     - Release 1.3's bench does not produce an abandon, COMMAND 3 or a
       clk_core reset in a result's cycle, or a reset in an acknowledge's
       cycle.
     - gap
     - a bench of our own produces each, with the cycle alignment checked
       at the register port (the core reset cases by probes), and three
       hand-made faults
     - ``make new-result-edges`` and ``make new-result-edges-test`` (in CI)
     - closed: the interface now states the outcome of COMMAND 3 in a
       result's cycle (P3), and all seven cases pass on releases 1.3 and 1.4

Faster speed grade (release 1.5)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - failing case
     - severity
     - fix in the plan
     - test or run
     - state
   * - S1
     - OFFSET_MIN stayed at 1,400 cycles, 700 samples at 2:1. With a loop
       delay of 1,000 samples and the offset clamped up, the first feedback
       samples were sent with the old gain, and after a DFE reset the ring
       held too few fresh samples at the capture start.
     - high
     - OFFSET_MIN is 1,050 samples, 2,100 cycles at the grade, an RTL
       parameter set by the grade, with both grades' values in the interface,
       the bench and the model
     - the locked bench with the grade's patch (registers and reset_core read
       the reset value; hand-made fault caught, ``make fast-faults``); the
       grade's own bench, clamp case: a measurement at an offset clamped up
       from 0 with a 1,000-sample loop delay holds no sample sent with the
       old gain (``make speed-grade-bench-test``)
     - closed. The locked bench's reset_dfe passes with the old value, since
       it writes the bench's own 2,100; the registers run and our clamp case
       catch it instead
   * - S2
     - The capture limit and T_MAX were 4:3 figures. Scaled alone they broke
       the bench's OFFSET_MAX, and with T_MAX left a capture with gaps at
       OFFSET_MAX wrote the shadow after the next strobe.
     - high
     - capture limit 3,072 (1,536 samples), T_MAX with STAGE_CYCLES (2),
       OFFSET_MAX 43,015, all RTL parameters stated alike in the interface,
       bench and model
     - the workload's and registers' CAPTURE_OFFSET checks; the grade's own
       bench, offset_max_gaps: gaps of 512 and 513 samples at OFFSET_MAX and
       one below, one completing and one timing out each, the completing
       ones writing the shadow before the next strobe
     - closed. An ordinary capture timed out at 2,048 cycles only with clk_fb
       drifting (back_to_back); at a fixed phase it filled on cycle 2,048
   * - S3
     - The bench patch was to change clocks and the slot only, but
       core_pulse_before_load, SEARCH_TAIL, EARLY_LEAST_SQUARES and
       GAIN_STEP_RESET count cycles for a time, and the model kept 40,960,
       1,400 and a 1,370-cycle capture.
     - high
     - every figure that counts cycles for a time or a sample count derived
       again and placed again in simulation; no check removed or loosened
     - every bench run at the grade on the RTL and both netlists (sign-off
       bench and gatesim); each reset test's step read from a probe and
       listed in run record "Faster speed grade"; the model's tests
     - closed

Review of release 1.4's results
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - finding
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - P1
     - met4 along the west edges of reference SRAMs 3 and 0 went from no
       gcell over 100% in release 1.2 to 33 in release 1.4, untraced.
     - gap
     - traced by unit and kind: the growth is u_mem's ring write data
       (ring_wdata) and the reference read mux, placed anew, not the clock
       gates, whose gated clocks carry no met4 there and whose enables add
       under 1,000 um. Of the 33 gcells, 20 lie in that column. At the grade
       the column carries the write data and the read mux, not the SRAM read
       stage, which has 1.8 ns of slack at ss, so the placement was kept
     - ``make met4-trace`` (scripts/met4_trace.py, with its test in CI),
       run record "Faster speed grade", section "met4 beside the reference
       SRAMs"
     - traced; no layout change. Release 1.5's column is hotter still and
       routes clean, listed as a weakness
   * - P2
     - Release 1.4's extra mutant draws (seeds 1 and 2) left survivors in
       release 1.3's code with no test.
     - gap
     - a bench of our own, tests/survivors_tb.sv, kills 12 of them: 9 with
       its first three runs, and energy_checked inverted, COUNT_UPDATES bit 7 stuck
       and the divider's busy stuck with the runs energy_order, count_updates
       and divider_phase, for which the interface now states that the energy
       floor is judged in the gain step's first cycle. The others have worked
       cases in run record "Faster speed grade"
     - ``make survivors-bench`` and ``make survivors-bench-test``, each fault
       on releases 1.4 and 1.5 (in CI); the sign-off's mutant check with the
       bench as an extra bench: on release 1.4, seed 1 21 to 25 of 30 and
       seed 2 26 to 28; on release 1.5's sources with both of our benches
       (``make fast-mutants``), seed 1 26 of 30 and 16 of 20, seed 2 29 of
       30 and 20 of 20
     - closed
   * - P3
     - The interface did not say what COUNT_UPDATES and UPDATE_CYCLES_MAX
       read when COMMAND 3 is written in a result's cycle.
     - gap
     - the result wins in every register that records it, as it already
       wins NEW_RESULT: COUNT_UPDATES reads 1 and UPDATE_CYCLES_MAX that
       result's UPDATE_CYCLES, since both take a result a cycle after the
       flag; a clear in the next cycle clears all three
     - ``make new-result-edges`` (release 1.3) and ``make low-power-edges``
       (release 1.4), with a new hand-made fault that drops the count;
       ``make fast-edges`` and ``make fast-edges-test`` (release 1.5), with the
       edge bench's latencies placed again in the 2:1 frame, the flag's four
       faults applied to release 1.5's register file and a fifth that performs
       the clear a cycle late (run record "Faster speed grade", section
       "New-result edges in the 2:1 frame"; all in CI)
     - closed for releases 1.3, 1.4 and 1.5

Testbench: the turned radio, and the review of release 1.5's results
----------------------------------------------------------------------

The plan: a radio turned by a quarter and a weak loop gain in the testbench,
run on every level, so that release 1.5's survivor 16 is caught by the bench
that a release counts; R1 and R2 came from the review of release 1.5's
results. One premise of R1 was false: the interface already stated an
outcome, so R1 became a test of that statement.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - finding
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - R1
     - Releases 1.0 to 1.4 take a strobe that arrives on the clk_dfe edge
       where the DFE reset asserts in one phase of the 4:3 frame, and no bench
       placed the strobe there.
     - gap
     - a run of the survivors' bench places it in each phase with a result
       pending. Release 1.4 accepts it in one phase, and its measurement
       goes ahead from 0x1000 when the reference runs on, where the interface
       said cause 0 in every case: an erratum (release notes, E1), with the
       interface corrected; release 1.5 ignores it in all three phases
     - ``make survivors-bench`` (strobe_at_reset on releases 1.4 and 1.5) and
       ``make survivors-bench-test`` with a fault that takes strobes beside
       the reset state (in CI); run record "Testbench: the turned radio"
     - closed
   * - R2
     - A clock-tree skew target in the flow settings reached the trees only as
       a figure that the tree builder compares for a warning.
     - minor
     - removed, with its hook and the other settings that no stage reads (the
       supply layers, and an unused list in release 1.0's SRAM placement);
       wiring a target in would move all six trees
     - all six layouts rebuilt from a clean clone and their final DEFs held to
       runs/final-defs.md5 (``make def-check``)
     - closed
   * - B1
     - count_updates and divider_phase need about 28 ms and 15 ms of
       simulated time, against each run's 2 ms watchdog (2.4 ms for workload)
       and a reference history of about 4.3 ms.
     - blocks the bench
     - folding is gated on each run's simulated time as well as on the 40 s;
       count_updates and divider_phase stay in the survivors' bench, and
       energy_order goes into strobes, which had room (0.52 ms before, 1.18 ms
       after at 4:3)
     - every run on the RTL and both netlists at each level; the run record's
       table of runs
     - closed
   * - B2
     - Levels 1.1 to 1.5 read their bench from patched copies under build/,
       made with a patch that accepts fuzz silently.
     - misleads the record
     - the copies are rebuilt before every run, and each patch was checked
       against the new file with ``patch -p1 -F0 --dry-run``
     - the dry runs in the run record; the function runs of every level from
       the rebuilt copies
     - closed
   * - B3
     - Once the new bench catches survivor 16, the row clpc_fast:mutants:all
       has nothing under it.
     - blocks sign-off
     - the row is removed when release 1.5's mutant run with the new bench
       passes; the README says that the release run of the old bench gave 25
       of 30; the rows of releases 1.0 to 1.3 stay
     - release 1.5's mutant run with the new bench: 26 of 30 and 20 of 20
       (run record "Testbench: the turned radio")
     - closed; the row is removed
   * - B4
     - Wiring the unread skew target into the tree stage would change all six
       trees and their final DEFs.
     - breaks the job's rule
     - unread settings are only removed
     - the six final DEFs against runs/final-defs.md5
     - closed
   * - B5
     - The 43 s bench time of release 1.2 was taken on a loaded machine.
     - misleads the record
     - each level's bench is timed alone on an idle machine, before and after
     - the run record's bench time table
     - closed
   * - B6
     - CI's early sign-off always runs the lock check, takes no ``--only``,
       and refuses a pending row for it, so with the fixed testbench not yet
       renewed it fails at every landing.
     - blocks landing
     - until the renewal CI ran the early sign-off's other checks (sdc,
       constrained, exceptions, placement) as a whole run on release 1.0's
       routed layout, ``make early-checks``; after it CI runs ``make early``
       again, and the stand-in is removed
     - ``make early`` in CI on release 1.0's placed DEF: 5 of 5 groups
       passed, lock included (run record "Testbench: the turned radio",
       section "Lock")
     - closed

1 KB SRAM (release 1.6)
-----------------------

The plan: release 1.4's function with sixteen 256 x 32 macros, two behind
each wrapper, in a new L at 45%. M1 to M6 were found in the plan before any
work and fixed in it; C1 was found at the trial.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 20 10

   * - id
     - finding
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - M1
     - No arm holds a window of eight macros: four side by side take 1,919
       um against 1,875 um under the notch.
     - blocks the floorplan
     - the capture windows as one block of four columns and two rows from the
       south-east corner, the reference window as one block of two columns
       and four rows in the west, off the west edge by a strip
     - ``make sram1k-check-floorplan`` on the trial's placement (pass, 44.7%,
       16 macros, narrowest channel 30.36 um) and ``make sram1k-face-gcells``
       at global route; both in CI (the first) or on the trial (run record
       "Derivative with other memories")
     - closed
   * - M2
     - csb0 kept as the select beside a gate per macro, or a bit-8 register
       with an enable, hides mutants on the gates and on that enable, and a
       bench of the wrapper never counts for the score.
     - blocks sign-off
     - csb0 held low on both macros, each gate the only select; the bit-8
       register loads on every clk_core edge
     - the sign-off's mutant check on the level (``make sram1k-mutants``):
       default draw 26 of 30, survivors 5, 19, 21 and 22 (release 1.4's), of
       its mutants 15 (caught) and 18 (set aside, scan mode only) in the
       wrapper; seeds 1 and 2 give 23 and 25 of 30, and each draws one wrapper
       mutant that inverts an address bit into a macro, which only reorders
       its words and survives (run record "Derivative with other memories",
       section "Mutants")
     - closed for the default draw; the seeds' wrapper survivors can't be
       caught at any pin
   * - M3
     - The plan took the 2 KB macro's pin faces; the 1 KB macro has clk0,
       addr0[0] and port 1's addr1[7:4] among 74 pins on its south face and 9
       pins on its west face.
     - misplaces cells
     - the pin list corrected; each spine sized for two faces of 74 pins
       (specification, "1 KB SRAM (release 1.6)")
     - ``make sram1k-face-gcells`` on the trial's global route: every gcell
       along a pin face within its met3 and met4 tracks (worst 1.00), with
       the map; ``make sram1k-test-face-gcells`` shows the check failing on
       crowded routes
     - closed
   * - M4
     - The read stage was given half a period (6.10 ns); data after the
       falling edge has the 4.069 ns low phase.
     - misstates a budget
     - the budget is 4.069 ns less clock-to-output and the mux
     - the trial's worst read path at global route: +1.938 ns at ss; in the
       release run of 2e5a6e9 the worst setup path is a read,
       u_ref_ram3.u_macro1 to u_mem.ring_read[3][0], at +0.268 ns
     - closed
   * - M5
     - The SDCs' SRAM derates, the case analysis on port 1's clock and the
       floorplan check name the 2 KB macro and one instance per memory.
     - fails CI and sign-off
     - the level's own constraints (sram1k/constraints) and flow settings,
       the floorplan check counting the level's macros, the source patch
       touching only the wrapper
     - the sign-off's sdc (32 of 32), constrained (26 of 26) and exceptions
       groups on the level, ``make sram1k-diff`` and the floorplan check in
       CI
     - closed
   * - M6
     - The section strung facts with colons and semicolons, and said a bench
       proves the wrapper.
     - style
     - plain sentences; a bench tests
     - none needed
     - closed
   * - C1
     - With release 1.4's tree plan clk_core reached 3.63 ns and 0.68 ns of
       skew on the trial's tree estimate, against 3.5 and 0.6 ns: the pin lies
       1.1 mm from the logic behind the reference block, and 4 mm from the
       east end of the capture spine.
     - fails a limit
     - clock pins level with the lower reference spine, trunks through the
       spines, longer trunk stages, heads standing back along their trunks,
       a root buffer, leaf balancing (specification, "Clock plan")
     - the tree estimate (3.18 ns, 0.30 ns skew); our clock check on the
       sign-off's parasitics in the release run of 2e5a6e9: clk_core 3.371
       ns and 0.513 ns, clk_fb 2.554 ns, core-DFE match 0.267 ns
     - closed

