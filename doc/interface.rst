CLPC interface
==============

This document gives everything that can be seen at the block's ports: the
pins, the register port protocol, the register map, the DFE and ADC
protocols, what each reset does, and the outcome wherever two requests meet
on one register, window or SRAM. The measurement itself is defined in the
specification, section "Measurement arithmetic".

Ports
-----

All signals are active high unless the name ends in ``_n``. Widths are in
bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock: 81.92 MHz, PLL divided by 3; 122.88 MHz, divided by 2,
       in release 1.5 (see "Speed grades")
   * - clk_dfe
     - in
     - 1
     -
     - west
     - 61.44 MHz DFE clock, same PLL divided by 4
   * - clk_fb
     - in
     - 1
     -
     - notch
     - 61.44 MHz clock forwarded by the ADC
   * - clk_host
     - in
     - 1
     -
     - south
     - 40 MHz register port clock
   * - rst_core_n, rst_dfe_n, rst_fb_n, rst_host_n
     - in
     - 1 each
     - asynchronous
     - south
     - reset of one clock domain
   * - dfe_ref_valid
     - in
     - 1
     - clk_dfe
     - west
     - a reference sample is present
   * - dfe_ref_i, dfe_ref_q
     - in
     - 16 each
     - clk_dfe
     - west
     - reference sample, two's complement
   * - dfe_slot
     - in
     - 1
     - clk_dfe
     - west
     - slot strobe, high for one clk_dfe cycle
   * - dfe_gain
     - out
     - 16
     - clk_dfe
     - west
     - digital gain word, unsigned, 0x1000 is unity
   * - dfe_rf_step
     - out
     - 6
     - clk_dfe
     - west
     - RF gain step, unsigned
   * - fb_valid
     - in
     - 1
     - clk_fb
     - notch
     - a feedback sample is present
   * - fb_i, fb_q
     - in
     - 12 each
     - clk_fb
     - notch
     - feedback sample, two's complement
   * - host_req
     - in
     - 1
     - clk_host
     - south
     - request, four-phase
   * - host_we
     - in
     - 1
     - clk_host
     - south
     - write when high, read when low
   * - host_addr
     - in
     - 8
     - clk_host
     - south
     - register word address
   * - host_wdata
     - in
     - 32
     - clk_host
     - south
     - write data
   * - host_ack
     - out
     - 1
     - clk_host
     - south
     - acknowledge, four-phase
   * - host_rdata
     - out
     - 32
     - clk_host
     - south
     - read data, valid while host_ack is high
   * - scan_mode
     - in
     - 1
     - static
     - south
     - test mode: reset synchronizers bypassed
   * - scan_en
     - in
     - 1
     - clk_scan
     - south
     - scan shift; also enables every clock gate
   * - scan_in
     - in
     - 8
     - clk_scan
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - south
     - scan chain outputs

In functional operation scan_mode and scan_en are held low. Before the
chains are stitched by the layout flow, scan_in is unread and scan_out is
driven low.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - input valid window
     - output window
   * - dfe\_
     - mean clk_dfe arrival at the block's registers
     - 0.3 ns min, 6.5 ns max after the edge
     - valid at most 9.776 ns after the edge (16.276 - 6.5 ns, since the DFE
       takes the last 6.5 ns of the period), and no change before 0.5 ns
       after it
   * - host\_
     - mean clk_host arrival at the block's registers
     - 0.5 ns min, 13.0 ns max after the edge
     - valid at most 12.0 ns after the edge (25.0 - 13.0 ns). No minimum
       delay after the edge is held
   * - fb\_
     - rising edge of clk_fb at the pins
     - data changes 1.0 ns min, 5.7 ns max after the edge
     -

clk_dfe may arrive up to 0.3 ns after clk_core. The block samples fb_valid,
fb_i and fb_q on the falling edge of clk_fb.

clk_core is a divide-by-3 of a 245.76 MHz PLL, so its high time may be one or
two PLL periods (4.069 or 8.138 ns). The block is timed with the falling edge
at 8.138 ns, the latest it can be, and needs no duty-cycle correction. A
clock generator that gives a later falling edge breaks the SRAM read timing.

Every reset input must be held low for at least four cycles of its own
domain's clock to be sure of acting. A domain leaves reset on the third edge
of its clock after its reset pin rises, so inputs sampled on the first three
edges after the release are ignored, as during the reset. A shorter pulse either resets the domain
completely or not at all. The reset of clk_core and clk_dfe is synchronous
to that clock in both assertion and release, so those two domains need a
running clock to reset.

Register port
-------------

The register port is a four-phase handshake on clk_host.

1. The host drives host_we, host_addr and (for a write) host_wdata, and then
   raises host_req. It holds all of them until host_ack rises.
2. The block performs the access and raises host_ack. For a read,
   host_rdata is valid from the edge where host_ack rises until host_ack falls.
3. The host lowers host_req.
4. The block lowers host_ack. The host may start the next request in the
   cycle after it sees host_ack low.

host_req may rise in the same cycle as the address and data. host_ack rises
at the latest on the fifth clk_host edge after the edge that samples host_req
high (the seventh for a read of WINDOW_DATA), and falls at the latest on the
fourth edge after the edge that samples host_req low, at either speed grade.
After a clk_host reset the port samples host_req from the fifth clk_host edge
after the release, one edge after the rest of the domain (from the fourth, with
the rest, in releases 1.0 to 1.3). Every request is acknowledged exactly once. A
request is never acknowledged while clk_core or clk_host is in reset; it
waits, and is performed once both are out of reset.

Register map
------------

All registers are 32 bits wide and word addressed. Bits not listed read 0
and ignore writes. Unmapped addresses read 0 and ignore writes, and are
acknowledged like any other access. Writes to read-only registers are
ignored. The reset values are those after a clk_core reset.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x434C5043
     - block identifier ("CLPC")
   * - 0x01
     - VERSION
     - RO
     - see fields
     - [7:0] number of correlator lanes, [15:8] revision (3, so 0x0314 at
       20 lanes; releases 1.1 and 1.2 read 2, release 1.0 reads 1)
   * - 0x02
     - CONTROL
     - RW
     - 0
     - [0] ENABLE: accept slot strobes; [1] OPEN_LOOP: measure and report,
       but never write the shadow
   * - 0x03
     - COMMAND
     - WO
     - 0
     - [0] CLEAR_COUNTERS: writing 1 clears the counters at 0x19 to 0x1D
       and UPDATE_CYCLES_MAX; [1] ACK_RESULT: writing 1 clears NEW_RESULT
       (see "New-result flag"; new in release 1.3). Reads 0
   * - 0x04
     - STATUS
     - RO
     - 0
     - [3:0] STATE (table below); [4] BUSY (STATE not idle);
       [5] SHADOW_PENDING; [6] DFE_IN_RESET; [7] FB_IN_RESET; [8] HOST_BANK;
       [9] NEW_RESULT: a result was recorded since the last ACK_RESULT (see
       "New-result flag"; new in release 1.3); [23:16] HOST_SEQ;
       [31:24] SEQ
   * - 0x05
     - CAPTURE_OFFSET
     - RW
     - OFFSET_MIN
     - [15:0] clk_core cycles from an accepted strobe to the capture start,
       clamped on write to OFFSET_MIN..OFFSET_MAX (the field's 16 bits are
       taken first); reads the clamped value
   * - 0x06
     - LAG_BASE
     - RW
     - 2
     - [10:0] first lag searched, in samples, clamped on write to 2..767
       (the field's 11 bits are taken first)
   * - 0x07
     - QUANT_SHIFT
     - RW
     - 0x0000_0600
     - [3:0] FB_SHIFT, [11:8] REF_SHIFT: right shifts ahead of the 6-bit
       quantizers
   * - 0x08
     - PEAK_THRESHOLD
     - RW
     - 0x0000_0100
     - [31:0] least accepted peak magnitude
   * - 0x09
     - ENERGY_FLOOR
     - RW
     - 0x0000_0100
     - [31:0] least accepted reference energy (ENERGY units)
   * - 0x0A
     - TARGET_GAIN
     - RW
     - 0x0100
     - [15:0] wanted loop gain, feedback over reference, 0x1000 is unity
   * - 0x0B
     - GAIN_STEP_LIMIT
     - RW
     - 0x0200
     - [15:0] largest change of the gain word in one update
   * - 0x0C
     - GAIN_LIMITS
     - RW
     - 0xF000_0400
     - [15:0] GAIN_MIN, [31:16] GAIN_MAX
   * - 0x0D
     - RF_THRESHOLDS
     - RW
     - 0x2000_0800
     - [15:0] RF_LOW, [31:16] RF_HIGH
   * - 0x0E
     - RF_HOLD
     - RW
     - 0
     - [3:0] RF_HOLD_UPDATES: results that keep the RF step after a change
       (see "RF step hold"; new in release 1.1)
   * - 0x10
     - LAST_GAIN
     - RO
     - 0x0000_1000
     - [15:0] gain word, [21:16] RF step, of the last result written to the
       shadow (or computed, with OPEN_LOOP)
   * - 0x11
     - GAIN_READBACK
     - RO
     - 0x0000_1000
     - [15:0] gain word, [21:16] RF step, in force at the last capture start
   * - 0x12
     - LAST_DELAY
     - RO
     - 0
     - [17:0] delay found, in 1/64 sample
   * - 0x13
     - LAST_PEAK
     - RO
     - 0
     - [31:0] peak magnitude P
   * - 0x14
     - LAST_ENERGY
     - RO
     - 0
     - [31:0] reference energy ENERGY
   * - 0x15
     - LAST_RATIO
     - RO
     - 0
     - [31:0] correction ratio RATIO, 0x1000 is unity
   * - 0x16
     - UPDATE_CYCLES
     - RO
     - 0
     - [31:0] clk_core cycles from the last accepted strobe to its shadow write
       (cycles of the grade's clk_core, see "Speed grades")
   * - 0x17
     - UPDATE_CYCLES_MAX
     - RO
     - 0
     - [31:0] largest UPDATE_CYCLES since the last clear
   * - 0x18
     - SEARCH_CYCLES
     - RO
     - 0
     - [31:0] clk_core cycles of the last lag search
   * - 0x19
     - COUNT_ACCEPTED
     - RO
     - 0
     - [15:0] strobes accepted
   * - 0x1A
     - COUNT_IGNORED
     - RO
     - 0
     - [15:0] strobes ignored
   * - 0x1B
     - COUNT_ABANDONED
     - RO
     - 0
     - [15:0] measurements abandoned, and shadow results cancelled
   * - 0x1C
     - COUNT_UPDATES
     - RO
     - 0
     - [15:0] results written to the shadow
   * - 0x1D
     - COUNT_LOADS
     - RO
     - 0
     - [15:0] shadow loads by the DFE side
   * - 0x1E
     - ABANDON_CAUSE
     - RO
     - 0
     - [8:0] causes of the last abandon (table below)
   * - 0x1F
     - CAPTURE_STAMP
     - RO
     - 0
     - [15:0] REF_STAMP, [31:16] FB_STAMP at the last capture start: the
       stamps of x[0] and y[0], the first reference and feedback samples at
       or after the capture start
   * - 0x20
     - WINDOW_ADDR
     - RW
     - 0
     - [9:0] sample index in the host window
   * - 0x21
     - WINDOW_DATA
     - RO
     - 0
     - [11:0] I, [23:12] Q of the host window's sample at WINDOW_ADDR; each
       read then increments WINDOW_ADDR, wrapping from 1023 to 0

The counters wrap. REF_STAMP counts reference samples received by the core
since the later of the last clk_core and clk_dfe resets, and FB_STAMP counts
feedback samples received by the core since the later of the last clk_core
and clk_fb resets, both modulo 65,536. The first sample received has stamp 0.

After a clk_core reset HOST_BANK is 0 (window A), and the first capture
fills window A, after which the host window is B.

With OPEN_LOOP set, UPDATE_CYCLES and UPDATE_CYCLES_MAX count to the cycle
where the shadow would have been written.

STATE values: 0 idle, 1 offset wait, 2 capture, 3 search, 4 refine,
5 least squares, 6 gain, 7 shadow write. SEQ counts capture starts, and at
each capture start HOST_SEQ takes the previous SEQ, which is the measurement
whose window the host now reads.

ABANDON_CAUSE bits:

.. list-table::
   :header-rows: 1

   * - bit
     - cause
   * - 0
     - stale reference: fewer than 1,024 reference samples written since the
       ring's release at the capture start. The ring is released when the
       least-squares pass ends, or at the abandon of a measurement whose ring
       hold had begun (1,024 samples written after its capture start). A
       ring that was not yet held is not released, and the samples written
       since the last release keep counting. For example, after a capture
       that times out with 450 reference samples after its start, a pause
       and then 400 samples before the next capture start, that measurement
       goes ahead
   * - 1
     - capture time-out: both windows not filled within the capture limit,
       1,536 clk_dfe samples from the capture start (2,048 clk_core cycles;
       3,072 in release 1.5). The capture start's cycle counts as 0, and a
       window filled in the cycle numbered by the limit still completes
   * - 2
     - lost feedback: a gap flag in the feedback window, or a clk_fb reset
       during the capture
   * - 3
     - DFE reset between the gain read-back and the shadow load
   * - 4
     - peak magnitude below PEAK_THRESHOLD
   * - 5
     - peak on the first or last lag searched
   * - 6
     - reserved
   * - 7
     - ENERGY below ENERGY_FLOOR
   * - 8
     - zero correlation magnitude in the gain step

A measurement stops at the first cause found, and exactly one bit is set;
where two causes appear in one cycle the lower bit is the one recorded.
The energy floor is judged in the first cycle of the gain step (STATE 6),
in every release: a DFE reset that clk_core first sees in that cycle or
before it is cause 3, and one first seen from the second gain cycle on finds
a measurement whose ENERGY is below the floor already ended with cause 7. A gap
flag on any sample of the feedback window, the first included, is cause 2.
A stale ring (cause 0) abandons the measurement before anything of the
capture start is recorded: GAIN_READBACK, CAPTURE_STAMP, SEQ and the host
bank change only when a capture starts.
Bit 3 is also set, with COUNT_ABANDONED incremented, when a pending shadow
result is cancelled. Bit 6 is reserved: the curvature condition holds by
construction (see the specification, "Measurement arithmetic").

LAST_DELAY, LAST_PEAK, LAST_ENERGY, LAST_RATIO and LAST_GAIN are each written
when the measurement computes that figure, so an abandoned measurement leaves
the figures it reached, and the others keep their earlier values.
SEARCH_CYCLES counts from the first beat of the first correlator pass to the
cycle where the peak is known.

RF step hold
------------

The RF front end settles slowly after a gain step, so the block can hold the
RF step for a number of results after it changes. RF_HOLD is new in release
1.1; release 1.0 reads it as 0 and ignores writes to it.

A result is a measurement that reaches the shadow write (STATE 7) without
being abandoned, so that LAST_GAIN takes its gain word and RF step. A result
written to the shadow whose RF step differs from the one read back at its
capture start starts a hold of N results, where N is RF_HOLD_UPDATES as
copied when that measurement's strobe was accepted. Each of the next N
results keeps the RF step read back at its own capture start. Where step 2
of the gain update (specification, "Measurement arithmetic") would step up
or down, the step and the gain word stay as step 1 left them, and step 3
then limits the gain word by GAIN_MIN and GAIN_MAX as for any other result.
With N = 0 no hold starts, as in release 1.0.

For example, with RF_HOLD_UPDATES = 2 and RF_HIGH = 0x2000, a result that
moves the step from 3 to 4 is followed by two results at step 4, even if
their gain words reach 0x2000 or more (within GAIN_STEP_LIMIT and GAIN_MAX),
and the third result after it may step again.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the hold
   * - result written to the shadow with a new RF step, no hold in progress
     - starts a hold of N results
   * - result during a hold, written to the shadow or with OPEN_LOOP set
     - keeps the step and uses up one of the N results
   * - result with OPEN_LOOP set, no hold in progress
     - none: it is not written, so the step in force does not change and no
       hold starts
   * - measurement abandoned, for any cause, or strobe ignored
     - none: it is not a result
   * - write to RF_HOLD
     - none on a hold in progress; the new value applies to holds started
       by results of measurements accepted after the write
   * - clk_core reset
     - RF_HOLD returns to 0 and a hold in progress ends
   * - clk_dfe reset
     - a hold in progress ends as soon as DFE_IN_RESET is set, and no hold
       runs while it stays set. RF_HOLD keeps its value
   * - clk_fb or clk_host reset
     - none

A written result that a clk_dfe reset then cancels (cause 3) may have started
a hold or used one up, but the same reset ends the hold, so it leaves none
behind. The next result follows the RF step rule from the step read back,
which is 0 after the DFE reset.

New-result flag
---------------

NEW_RESULT lets software poll one register for a new result rather than
compare the result registers from one poll to the next. It is set when a
result is recorded and stays set until software writes COMMAND with
ACK_RESULT set. NEW_RESULT and ACK_RESULT are new in release 1.3; earlier
releases read STATUS bit 9 as 0 and ignore COMMAND bit 1. Release 1.3
changes nothing at the pins: the ports, their timing and the register port
protocol are those of release 1.2.

A result (see "RF step hold") is recorded in the clk_core cycle where
LAST_GAIN takes it. That is the shadow write, or with OPEN_LOOP set the cycle
where the shadow would have been written.

COUNT_UPDATES and UPDATE_CYCLES_MAX take a result one clk_core cycle later
than NEW_RESULT does. A COMMAND write with bits 0 and 1 set in the result's
own cycle therefore clears them first, and the result is then counted, just
as it still sets NEW_RESULT. A write in the next cycle clears all three. So
after any clear and acknowledge, the flag and the count agree: a result
written to the shadow that the flag reports is also counted, and one that the
flag has dropped is not. This holds in every release that has NEW_RESULT.
With OPEN_LOOP set, a result sets NEW_RESULT and UPDATE_CYCLES_MAX but is
not counted in COUNT_UPDATES, which counts only results written to the
shadow.

.. list-table::
   :header-rows: 1

   * - event
     - effect on NEW_RESULT
   * - result recorded, written to the shadow or with OPEN_LOOP set
     - set
   * - measurement abandoned, for any cause, or strobe ignored
     - none: no result is recorded
   * - COMMAND written with ACK_RESULT set, with or without CLEAR_COUNTERS
     - cleared, unless a result is recorded in the same cycle, which wins
   * - clk_core reset
     - cleared. It reads 0 during the reset, and stays 0 until the next
       result
   * - clk_dfe reset
     - none. A pending result that the reset cancels (cause 3) has already
       set the flag, and the reset records no new result
   * - clk_fb or clk_host reset
     - none

On NEW_RESULT = 1, software must write ACK_RESULT first and then read the
result registers. A result recorded between the acknowledge and the reads
leaves the flag set, so software reads it at once and again at the next poll.
It sees the result twice but never misses it.

Reading first and acknowledging after can lose a result. For example,
software reads STATUS (NEW_RESULT = 1) and then LAST_GAIN (result k), and
result k+1 is recorded 10 clk_core cycles after that read while the flag is
still 1. The ACK_RESULT write reaches the core about 20 cycles later, with
no result in its own cycle, so it clears the flag and result k+1 is never
reported. The rule that a result wins over the acknowledge covers only the
one cycle. Every result is reported only when software acknowledges first.

Offset limits
-------------

OFFSET_MIN is 1,050 clk_dfe samples: 1,400 cycles, or 2,100 in release 1.5.
It covers the largest delay that can be searched (1,024 samples), the shadow
load two clk_dfe edges after the strobe, and the read-back of the loaded gain
into clk_core, so a window never holds samples sent with the old gain.

OFFSET_MAX is SLOT - T_MAX - 256 cycles, where SLOT is the 0.5 ms slot in
clk_core cycles and T_MAX bounds a measurement from capture start to shadow
write: T_MAX = CAPTURE_LIMIT + P x (1,023 + LANES) + STAGE_CYCLES + 1,536,
with P = ceil(256 / LANES) correlator passes, CAPTURE_LIMIT the capture limit
in cycles, and STAGE_CYCLES the cycles that release 1.5's pipeline stages add
to a measurement (0 in the earlier releases). At 20 lanes (13 passes):

================  ==============  ============
figure            releases 1.0    release 1.5
                  to 1.4
================  ==============  ============
SLOT              40,960          61,440
CAPTURE_LIMIT     2,048           3,072
STAGE_CYCLES      0               2
T_MAX             17,143          18,169
OFFSET_MIN        1,400           2,100
OFFSET_MAX        23,561          43,015
================  ==============  ============

At 16 lanes the earlier releases' T_MAX and OFFSET_MAX would be 20,208 and
20,496. The result is therefore written at least 256 cycles before the next
strobe.

Speed grades
------------

Release 1.5 is a faster speed grade of release 1.4: the clock generator
divides the 245.76 MHz PLL by 2 for clk_core (122.88 MHz, 8.138 ns, 50% duty)
instead of 3, and clk_dfe stays at the PLL divided by 4. The two clocks are
then synchronous at 2:1, every clk_dfe edge falls on a clk_core rising edge,
and clk_dfe still arrives 0 to 0.3 ns after clk_core. clk_fb, clk_host, the
scan clock, every pin and every budget are the same in both grades.

Every figure that stands for a time or a number of samples keeps that time or
count, so registers that count clk_core cycles read other values at the
grade: CAPTURE_OFFSET (its reset value OFFSET_MIN and its clamps, see "Offset
limits"), UPDATE_CYCLES, UPDATE_CYCLES_MAX and SEARCH_CYCLES. A measurement
also takes a few more cycles at release 1.5, since its pipeline stages add two
cycles to the search and the strobe waits one more cycle in the crossing. For
the same stimulus, every result in samples, every gain word, status bit and
count of events is the same in both grades.

At 2:1 a strobe that the DFE side samples on the clk_dfe edge where a clk_dfe
reset takes effect is ignored and not counted. At 4:3 releases 1.0 to 1.4 and
release 1.6 ignore it in two of the three phases of the clock frame and accept it in the
third, on the clk_dfe edge that comes two thirds of a clk_core period after a
clk_core edge. The measurement that it starts runs like the first one after a
DFE reset: it reads back 0x1000, goes ahead when the reference runs without
gaps after the reset, and is abandoned with cause 0 otherwise. In every phase
and both grades a pending result is cancelled with cause 3 and the gain pins
read 0x1000 from the reset on. Release 1.5's first edition of this section
gave that measurement as abandoned with cause 0 in every case; see the release
notes, "Errata".

DFE interface
-------------

dfe_ref_i and dfe_ref_q are sampled on every clk_dfe edge where
dfe_ref_valid is high. The reference may run with gaps, but a measurement
needs 1,024 samples after its capture start within the capture limit (1,536
samples, see ABANDON_CAUSE bit 1).

dfe_slot is high for exactly one clk_dfe cycle per slot. After a clk_dfe
reset the DFE may start its slots at any phase, so the first strobe after the
reset can come at any distance from the last one before it. When the block
holds a new accepted result (whether or not the strobe itself is accepted
for a measurement), dfe_gain and dfe_rf_step change together on the
second clk_dfe edge after the edge that samples dfe_slot high, and hold until
the next such load. With no new result they keep their value. They never show
a mixture of two words. After a clk_dfe reset they read 0x1000 and 0.

The load is decided from the shadow as the DFE side sees it one clk_dfe edge
after the strobe, and the strobe's acceptance from the sequencer's state two
to three clk_core cycles after the strobe (three to four in release 1.5). A
strobe sampled within that gap before a shadow write therefore loads
nothing, and is accepted if the sequencer is idle when it sees it. The result
stays pending for the next strobe. A result written while another is pending
replaces it, so each strobe loads the newest result. The replaced result is
counted in COUNT_UPDATES and has set NEW_RESULT, is never counted in
COUNT_LOADS, and has started or used up an RF step hold as any written
result does.

A strobe is accepted when ENABLE is set, the sequencer is idle, and neither
clk_core nor clk_dfe is in reset. Any other strobe is counted in
COUNT_IGNORED, except while clk_core is in reset, when nothing is counted.

ADC interface
-------------

fb_i and fb_q are sampled on the falling edge of clk_fb where fb_valid is
high, and pass through an 8-entry FIFO into clk_core. The core reads the FIFO
whenever it is not empty, so it can't fill at 61.44 Msps. If it is full a
sample is dropped and the next one written carries a gap flag.

Reset of one domain
-------------------

Each domain's reset clears that domain's logic and nothing else. The other
domains see that it is in reset and act as below. "Mid-traffic" means with
strobes, samples and register accesses running.

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after it ends
   * - rst_core_n
     - registers return to their reset values, and any measurement is lost
       without being counted. The shadow result is dropped and never loaded,
       so dfe_gain keeps its last value. Strobes are neither accepted nor
       counted. No host request is acknowledged; a request that is up waits.
       Feedback samples are discarded by the FIFO reset handshake.
       NEW_RESULT is cleared.
     - ENABLE is clear, so no strobe is accepted until software sets it
       again. A host request that waited, or one raised in the first cycle
       after the release, is performed once the core is out of reset and
       sees reset values, NEW_RESULT = 0 among them. The reference ring
       counts as stale until 1,024 new samples have been written.
   * - rst_dfe_n
     - dfe_gain reads 0x1000 and dfe_rf_step 0. Strobes and reference
       samples are ignored and not counted. A measurement between its gain
       read-back and its shadow load is abandoned with cause 3, and a
       pending shadow result is cancelled with cause 3. An RF step hold in
       progress ends. NEW_RESULT keeps its value.
     - the next accepted measurement reads back 0x1000 and starts from it.
       The reference ring counts as stale until 1,024 new samples have been
       written. A strobe in the first cycle after the reset ends is ignored
       and not counted (the domain is still in reset, see above). The first
       strobe after that is accepted, and since OFFSET_MIN spans 1,050
       samples its measurement goes ahead when the reference runs without
       gaps, and is abandoned with cause 0 otherwise.
   * - rst_fb_n
     - the FIFO is emptied on both sides; samples are dropped. A capture in
       progress is abandoned with cause 2. NEW_RESULT keeps its value.
     - the reader sees the FIFO empty until the writer's release has
       crossed; the first sample written after it is the first sample read.
       Up to three clk_core cycles of samples written before the reset can
       still reach the core, in order, before the core sees the reset (and
       abandons a capture with cause 2); no sample from before the reset is
       read after that.
   * - rst_host_n
     - host_ack is low and host_rdata is 0. A request that the core has seen
       is completed in the core (a write takes effect), but not acknowledged,
       and no other access is performed. Releases 1.0 to 1.3 can perform
       another access instead when the reset comes in the request's first
       clk_host cycle (release notes, erratum E2). NEW_RESULT keeps its value.
     - the host must start with host_req low. The first request after the
       release is acknowledged normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write to a configuration register during a measurement
     - CONTROL.OPEN_LOOP and the registers 0x05 to 0x0E are copied at
       strobe acceptance, so the write applies from the next accepted
       strobe
   * - CLEAR_COUNTERS in the cycle where a counter counts
     - the clear wins; that event is not counted
   * - shadow write and shadow load in the same clk_core cycle
     - with strobes one slot apart the shadow is written at least 256
       cycles before the next strobe. After a clk_dfe reset a strobe can
       come just before a shadow write: a strobe sampled within the gap
       between the load decision and the acceptance (see "DFE interface")
       loads nothing and is accepted if the sequencer is idle, and the
       result stays pending. A result written while another is pending
       replaces it
   * - host read of WINDOW_DATA and the correlator
     - never on one SRAM. The host window is the capture bank that the
       current measurement does not use. It switches at each capture start,
       so during a measurement the host reads the previous window. HOST_BANK
       and HOST_SEQ (SEQ of the measurement that filled it) let software see
       a switch during a readout.
   * - host read of WINDOW_DATA and a capture write
     - never on one SRAM, as above
   * - reference sample write and correlator read of the ring
     - never together: the ring holds from 1,024 samples after the capture
       start until the least-squares pass ends, and samples arriving then
       are not stored
   * - two strobes within one measurement
     - the second is ignored and counted
   * - host write to CAPTURE_OFFSET or LAG_BASE outside the limits
     - the value is clamped on write and reads back clamped
   * - result recorded in the clk_core cycle where ACK_RESULT is written
     - the result wins: NEW_RESULT stays 1 and the result is reported
   * - result recorded after the ACK_RESULT write and before software's
       result reads
     - NEW_RESULT stays 1. Software reads the result now and again at its
       next poll, a repeat and never a loss
   * - result recorded after software's result reads and before its
       ACK_RESULT write
     - the acknowledge clears NEW_RESULT and the result is never reported.
       This is why software must acknowledge first (see "New-result flag")
   * - COMMAND written with bits 0 and 1 set
     - the counters and NEW_RESULT are cleared. A result recorded in that
       cycle still sets NEW_RESULT
   * - COMMAND written with bits 0 and 1 set in the cycle where a result is
       recorded
     - the result wins in every register that records it. NEW_RESULT stays
       1, COUNT_UPDATES reads 1 (0 with OPEN_LOOP) and UPDATE_CYCLES_MAX
       reads that result's UPDATE_CYCLES
   * - COMMAND written with bits 0 and 1 set in the cycle after a result is
       recorded
     - the clear wins. NEW_RESULT, COUNT_UPDATES and UPDATE_CYCLES_MAX
       read 0
   * - clk_core reset in the cycle of a result or an ACK_RESULT write
     - the reset wins and NEW_RESULT is cleared. An access performed in the
       first cycle after the reset reads NEW_RESULT as 0
