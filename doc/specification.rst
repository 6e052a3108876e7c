CLPC specification
==================

The closed-loop power calibrator (CLPC) sets the transmit power of an LTE
radio once per 0.5 ms slot. In each slot it captures 1,024 feedback samples
from the ADC of the feedback receiver and the matching stretch of reference
samples from the transmit DFE, finds the loop delay between them with a
256-lag correlator, refines it to 1/64 sample, and forms a least-squares
estimate of the loop gain. From that estimate it computes a new digital gain
word and RF gain step, which the DFE applies at the next slot boundary.

There is one CLPC per chip. It is one flat block, ``clpc``, in sky130hd,
with about 38,000 standard cells and eight 512 x 32 SRAMs. The ports,
registers and reset behaviour are given in the CLPC interface document;
this document gives the function, the clocking, the floorplan and the
budgets that the implementation is held to.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
     - insertion delay limit
   * - clk_core
     - 12.207 ns (81.92 MHz)
     - PLL (245.76 MHz) divided by 3
     - master
     - 3.5 ns
   * - clk_dfe
     - 16.276 ns (61.44 MHz)
     - same PLL divided by 4
     - synchronous, arrives 0 to 0.3 ns after clk_core
     - 3.5 ns, within 0.4 ns of clk_core at the crossing flops
   * - clk_fb
     - 16.276 ns
     - forwarded by the ADC
     - asynchronous
     - 3.0 ns
   * - clk_host
     - 25.0 ns (40 MHz)
     - host bus
     - asynchronous
     - none given
   * - clk_scan
     - 40.0 ns (25 MHz)
     - tester, on all four clock ports
     - test modes only
     -

Four clk_core periods equal three clk_dfe periods (48.828 ns). Within that
frame the clk_core rising edges fall at 0, 12.207, 24.414 and 36.621 ns and
the clk_dfe edges at 0, 16.276 and 32.552 ns. The closest pairs are
16.276 - 12.207 = 4.069 ns (core to DFE) and 36.621 - 32.552 = 4.069 ns (DFE
to core). The clk_dfe offset of up to 0.3 ns is modelled as source latency,
so a path from clk_dfe to clk_core has 4.069 - 0.3 = 3.769 ns in the worst
case, and one from clk_core to clk_dfe has 4.069 ns. Every crossing between
the two is therefore one flop driving one flop, with no logic between.

clk_core comes from a divide-by-3, which may hold the clock high for two of
the three PLL periods. Its falling edge is then at 8.138 ns rather than
6.104 ns, and the SRAM read data, which leaves the macro after the falling
edge, has 12.207 - 8.138 = 4.069 ns to reach its register. The SDC sets the
falling edge at 8.138 ns.

Setup is signed off at ss (1.60 V, 100 C) with 5% OCV and 0.37 ns of setup
uncertainty. Hold is signed off at ss, tt (1.80 V, 25 C) and ff (1.95 V,
-40 C) with 50 ps of hold uncertainty, in every mode. Hold figures come from
propagated clocks with no latency estimate left in the SDC after the clock
tree is built; the clk_dfe offset stays, as source latency.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core, clk_dfe, clk_fb, clk_host
   * - shift
     - 1
     - 1
     - clk_scan on all four clock ports
   * - capture
     - 1
     - 0
     - clk_scan on all four clock ports

Slot timing
-----------

A slot is 0.5 ms, which is 40,960 clk_core cycles or 30,720 clk_dfe cycles.
The sample rate of both the reference and the feedback is 61.44 Msps, one
sample per clk_dfe or clk_fb cycle, which is 0.75 samples per clk_core
cycle. A 1,024-sample window therefore takes 1,366 clk_core cycles to fill.

A measurement runs in this order.

1. The DFE raises dfe_slot for one cycle. The strobe reaches clk_core
   through one flop-to-flop crossing, and is accepted when the block is
   enabled, idle and neither clk_core nor clk_dfe is in reset.
   CONTROL.OPEN_LOOP and the registers 0x05 to 0x0E are copied at that
   point.
2. The sequencer waits CAPTURE_OFFSET cycles. Meanwhile gain_out loads any
   pending shadow result two clk_dfe edges after the strobe.
3. Capture start. The reference ring must hold at least 1,024 samples
   written since it was last released, or the measurement is abandoned.
   The gain in force is read back from gain_out. The capture bank is switched
   (A and B alternate), so the host window becomes the other bank. From here
   the next 1,024 feedback samples out of the FIFO are written to the
   capture bank, and the reference ring stops accepting samples once 1,024
   more have been written. The ring then holds the 1,024 reference samples
   before the capture start and the 1,024 after it.
4. Lag search: P = ceil(256 / LANES) correlator passes of 1,023 + LANES
   cycles each, then the peak search finishes on the last pass's unload.
5. Refinement: one division gives the fractional delay.
6. Least squares: one pass of 1,024 cycles over the feedback window and the
   reference through the Farrow interpolator. The ring is released for
   writing when this pass ends, or at an abandon once the ring is held (see
   ABANDON_CAUSE bit 0 in the interface document).
7. Gain: a 16-step magnitude (CORDIC), one division and one multiply give
   the new gain word and RF step.
8. The result is written to the shadow register, unless OPEN_LOOP is set,
   and gain_out loads it after the next strobe.

.. list-table:: Cycle counts at 20 lanes
   :header-rows: 1

   * - step
     - clk_core cycles
     - ends, cycles after the capture end
     - figures written at its end
   * - capture (both windows full)
     - about 1,370 (1,366 with no gaps)
     - 0
     - 
   * - lag search, 13 passes of 1,043 and 27 cycles of unload and peak
       search
     - 13,586, as SEARCH_CYCLES counts it, from the cycle after the
       capture end
     - 13,587
     - LAST_PEAK, SEARCH_CYCLES
   * - refine
     - 38
     - 13,625
     - LAST_DELAY
   * - least squares
     - 1,047
     - 14,672
     - LAST_ENERGY
   * - gain
     - 89
     - 14,761
     - LAST_RATIO
   * - shadow write
     - 1
     - 14,762
     - LAST_GAIN, the shadow
   * - total from capture start to shadow write
     - 16,128 with no gaps
     -
     -

The capture ends on the clk_core edge where both windows are full, and each
later step ends on the edge that the third column counts from there.
LAST_PEAK and SEARCH_CYCLES are written on their edge even when the peak
abandons the measurement. Every other figure is written only if the
measurement has not been abandoned on or before its edge, and keeps its
earlier value otherwise. In release 1.5 every step after the
capture ends 2 cycles later (its search is 13,588 cycles); the lengths of
refine, least squares and gain are the same.

The search takes 13,586 cycles (166 us) at 20 lanes (the passes' 13,559 and
27 cycles of unload and peak search), 16,651 (203 us) at 16 (16 x 1,039 and
27) and 22,785 (278 us) at 12 (22 x 1,035 and 15). At 20 lanes with the
smallest offset the shadow is written 17,528 cycles after the strobe, well
inside the slot. UPDATE_CYCLES and SEARCH_CYCLES report the two figures for
every measurement.

Measurement arithmetic
----------------------

All arithmetic is on two's complement integers. ``a >>> s`` is an arithmetic
right shift (the floor of a / 2^s), ``sat_n(v)`` clamps v to the n-bit signed
range, and ``trunc`` rounds toward zero.

Windows. Let x[k], k = -1,024 .. 1,023, be the reference samples in the ring,
with x[0] the first sample written at or after the capture start, and y[n],
n = 0 .. 1,023, the feedback samples of the capture window, with y[0] the
first sample read from the FIFO at or after the capture start. Each sample
has an I and a Q part (16 bits for x, 12 bits for y).

Quantization. For the correlator only,
``yq = sat_6(y >>> FB_SHIFT)`` and ``xq = sat_6(x >>> REF_SHIFT)``, on I and
Q separately.

Correlation. For lag index j = 0 .. 255 and lag d = LAG_BASE + j::

    C_re(d) = sum over n of  yq_i[n] * xq_i[n-d] + yq_q[n] * xq_q[n-d]
    C_im(d) = sum over n of  yq_q[n] * xq_i[n-d] - yq_i[n] * xq_q[n-d]

Each sum fits in 23 bits. In pass p, lane k computes lag index
j = p x LANES + k. A pass first fills the reference delay line with
accumulation off, so every lane sums exactly 1,024 products. Lag indices of
256 and above (when LANES does not divide 256) are computed, with the ring
index wrapping, and ignored.

Peak search. For each lag index in increasing order,
``c_i = C_re >>> 7``, ``c_q = C_im >>> 7`` (16 bits each) and
``M(j) = c_i^2 + c_q^2`` (32 bits, unsigned). The peak j_pk is the first j
with the largest M. P = M(j_pk), L = M(j_pk - 1) and R = M(j_pk + 1). The
measurement is abandoned if P < PEAK_THRESHOLD (cause 4), or if j_pk is 0 or
255 (cause 5).

Refinement. With den = 2P - L - R, the fractional offset in 1/64 sample is
``f = sign(R - L) * floor(32 * |R - L| / den)``, in -32 .. 32. The delay is
D = 64 x (LAG_BASE + j_pk) + f, which LAST_DELAY reports. Because j_pk is
the first maximum, L < P and R <= P, so den is at least 1 and the parabola
always curves downwards; the curvature check of the plan holds by
construction and is not built (ABANDON_CAUSE bit 6 is reserved).

Farrow interpolation. For each n = 0 .. 1,023, let Q = 64n - D,
m = Q >>> 6 and T = Q - 64m (0 .. 63). With a = x[m-1], b = x[m],
c = x[m+1], e = x[m+2], on I and Q separately::

    k3 = -a + 3b - 3c + e
    k2 = 3a - 6b + 3c
    k1 = -2a - 3b + 6c - e
    k0 = 6b
    h  = k3
    h  = ((h * T) >>> 6) + k2
    h  = ((h * T) >>> 6) + k1
    h  = ((h * T) >>> 6) + k0
    z  = sat_16((h * 10923 + 32768) >>> 16)

This is the cubic Lagrange interpolator through x[m-1] .. x[m+2] at
m + T/64, in Farrow form, scaled by 6 and divided by 6 at the end
(10923 / 65536). Since 6 x 10923 is 65,538, z at T = 0 is x[m] + 1 for
x[m] >= 16,384 and x[m] - 1 below -16,384, an error of one LSB that the
measurement does not notice. LAG_BASE is limited to 2 .. 767 so that every tap lies in
the ring.

Least squares. Over n = 0 .. 1,023, on full-precision y and z::

    NUM_re = sum of  y_i * z_i + y_q * z_q
    NUM_im = sum of  y_q * z_i - y_i * z_q
    DEN    = sum of  z_i^2 + z_q^2

NUM fits in 40 bits and DEN in 42. ENERGY = DEN >> 10 (32 bits), which
LAST_ENERGY reports; the measurement is abandoned if
ENERGY < ENERGY_FLOOR (cause 7).

Gain. With u = NUM_re >>> 10 and v = NUM_im >>> 10, a 16-step CORDIC gives
the magnitude: start with X = abs(u), Y = v, and for i = 0 .. 15::

    if Y >= 0:  X, Y = X + (Y >>> i), Y - (X >>> i)
    else:       X, Y = X - (Y >>> i), Y + (X >>> i)

MAG = X, which is abs(NUM) / 1024 times the CORDIC gain 1.64676. If MAG = 0
the measurement is abandoned (cause 8). Then::

    N     = (TARGET_GAIN * ENERGY * 26981) >> 14
    RATIO = min(floor(N / MAG), 2^32 - 1)
    g     = (G_old * RATIO) >> 12

where 26981 / 16384 is the CORDIC gain and G_old is the gain word read back
at the capture start. RATIO, which LAST_RATIO reports, is the correction
factor (0x1000 is none): the loop gain abs(NUM) / DEN is to become
TARGET_GAIN / 4096. Since MAG is about 1.64676 x abs(NUM) / 1024 and ENERGY is
DEN / 1024, N / MAG is 4096 x (TARGET_GAIN / 4096) / (abs(NUM) / DEN). Note that
the loop gain is in raw sample units: a full-scale 12-bit feedback against a
full-scale 16-bit reference is a loop gain of 1/16 (TARGET_GAIN 0x0100).

The change is then limited and the RF step adjusted, in this order, with
s_old the RF step read back:

1. g is clamped to G_old - GAIN_STEP_LIMIT .. G_old + GAIN_STEP_LIMIT (and
   to 0 from below).
2. During an RF step hold (interface, "RF step hold") the step is
   unchanged. Otherwise, if g > RF_HIGH and s_old < 63, the new step is
   s_old + 1 and g = g >> 1; otherwise, if g < RF_LOW and s_old > 0, the
   new step is s_old - 1 and g = g << 1. Otherwise the step is unchanged.
   At most one step is taken, and the step up is tested first. One RF step is 6.02 dB, a
   factor of two in amplitude.
3. g is clamped to GAIN_MIN .. GAIN_MAX, GAIN_MAX last (so
   g = min(max(g, GAIN_MIN), GAIN_MAX) if the two are crossed).

The new gain word and RF step go to the shadow register and LAST_GAIN.

Divisions. The two divisions share one sequential divider, which forms
``min(floor(a / b), 2^32 - 1)`` for a 64-bit dividend and a 40-bit divisor,
one quotient bit per cycle. It is never started with b = 0.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - fb_capture
     - clk_fb
     - samples fb\_ on the falling edge, retimes to the rising edge
   * - fb_fifo
     - clk_fb to clk_core
     - 8 x 25-bit asynchronous FIFO (24 data bits and a gap flag), Gray
       pointers, reset handshake between the two sides
   * - ref_tap
     - clk_dfe to clk_core
     - boundary registers, one flop-to-flop copy of each sample into
       clk_core with a toggle flag, strobe and DFE reset state
   * - mem_ctrl
     - clk_core
     - ring and window addressing, write paths, read registers at the SRAM
       data pins and the pipeline stage after them
   * - sequencer
     - clk_core
     - strobe acceptance, offset, capture, search, refine, least squares,
       gain, shadow write, status and the abandon checks
   * - corr_array, corr_lane
     - clk_core
     - quantizers, feedback broadcast, reference delay line, LANES
       multiply-accumulate lanes, accumulator unload
   * - peak_search
     - clk_core
     - magnitude and running peak with its two neighbours
   * - refine
     - clk_core
     - parabolic interpolation through the divider
   * - farrow
     - clk_core
     - cubic interpolation of the reference, I and Q
   * - ls_accum
     - clk_core
     - NUM and DEN
   * - divider
     - clk_core
     - shared sequential divider
   * - gain_update
     - clk_core
     - CORDIC magnitude, ratio, new gain and RF step, shadow register
   * - gain_out
     - clk_dfe
     - loads the shadow two edges after the strobe, drives dfe_gain and
       dfe_rf_step, returns the load and the gain in force
   * - host_bridge
     - clk_host to clk_core
     - four-phase handshake across the two clocks
   * - regfile
     - clk_core
     - registers, counters and the window port

The SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers sram_512x32, clock_gate, sync_bit and reset_sync. Clock gates stop
the correlator lanes, farrow, ls_accum and the divider while they are idle;
their test enable is scan_en.

LANES is 20. The plan allowed 12 to 20 lanes, to bring the block nearest
38,000 cells; the first synthesis gave 33,625 cells at 20 lanes and fewer at
every smaller setting (see the run records).

Memories
--------

All eight SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um),
clocked by clk_core, and only their read/write port 0 is used.

.. list-table::
   :header-rows: 1

   * - instances
     - role
     - contents
   * - u_ref_ram0 .. u_ref_ram3
     - reference ring, 2,048 words
     - [15:0] I, [31:16] Q; ring index bits [10:9] pick the SRAM
   * - u_cap_ram0, u_cap_ram1
     - capture window A, 1,024 words
     - [11:0] I, [23:12] Q; index bit 9 picks the SRAM
   * - u_cap_ram2, u_cap_ram3
     - capture window B
     - as A

Every SRAM is read or written by one client at a time (see "Requests that
meet" in the interface document), so no SRAM needs its second port. Read
data leaves the macro after the falling edge of clk_core and is registered at
the macro's data pins on the next rising edge, which leaves 4.069 ns less the
macro's clock-to-output time. A full-cycle stage then carries it to its user.
The address, mask, enable and data inputs are registered in mem_ctrl, and the
address and mask pins are each driven by a 16x inverter next to the pin, to
meet their 0.04 ns transition limit. The SRAM Liberty is typical only, so
timing at its pins carries a 10% derate and every figure there is an
estimate.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - clk_fb to clk_core
     - fb_fifo: Gray pointers through synchronizers, the write pointer into
       clk_core through three stages and the read pointer back through two.
       A data word is read only behind the synchronized write pointer
   * - clk_dfe to and from clk_core
     - flop to flop, timed as related clocks: reference samples with a toggle
       flag, the strobe as a one-cycle pulse, the load pulse, the gain in
       force, the shadow word and its pending flag, and each side's reset
       state
   * - clk_host to and from clk_core
     - request and acknowledge through two-flop synchronizers. The request
       word is loaded only on the edge that registers a request and held
       until the next one, which a host reset puts off to the fifth clk_host
       edge after its assertion (at least 100 ns). The core takes the word
       two clk_core edges after its first synchronizer stage has taken the
       request, and ends the access within eight. Read data are held while
       they are sampled. Releases 1.0 to 1.3 load the word on every edge
       without a request (release notes, erratum E2)
   * - resets
     - one reset_sync per domain

Resets of clk_core and clk_dfe are synchronized in both assertion and
release, and every flop of those domains is reset synchronously to its own
clock. A reset there is therefore an ordinary timed event on a clock edge,
and can clear a strobe, a pending flag or the shadow only together and on one
edge; it can't leave a mixture. Resets of clk_fb and clk_host are asserted
asynchronously and released through their synchronizers. In test mode the
synchronizers are bypassed and the reset pins drive the domains directly.

The FIFO is reset from either side with a four-phase handshake. A reset on
one side holds that side's pointer clear and raises its reset flag; the
other side clears its own pointer when the synchronized flag arrives and
answers with an acknowledge flag, raised one cycle after its pointer is
clear. A side leaves reset only when its own reset is over and the other
side's acknowledge has arrived, and the reader treats the FIFO as empty until
the writer's release has crossed. A short reset on one side can therefore
neither replay old entries nor lose its way.

Floorplan
---------

The block is L-shaped: its bounding box has a 1.3:1 aspect ratio, and the
north-east quarter is cut out for the ADC. A 20 um band inside the L along
both notch edges holds no cells, fill or met1, and is left for the ADC's guard
ring; met2 to met4 signals and met5 straps may cross it to reach the ADC pins
on the notch edges.

Utilization is (standard cells + tap cells + SRAMs) / (area of the L), from
the DEF, and starts at 45%. With about 0.5 mm^2 of standard cells and
2.28 mm^2 of SRAMs this gives an L of about 6.2 mm^2, and at 1.3:1 a
bounding box of 6.2 x 4/3 = 8.24 mm^2, so a core of about 3.27 x 2.52 mm.

On the frozen netlist the outline is fixed in whole sites (0.46 um) and rows
(2.72 um):

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (mm^2)
   * - core bounding box
     - 3,270.60 (7,110 sites)
     - 2,518.72 (926 rows)
     - 8.238
   * - notch
     - 1,637.60 (3,560 sites)
     - 1,259.36 (463 rows)
     - 2.062
   * - core (the L)
     -
     -
     - 6.175
   * - die bounding box
     - 3,290.84
     - 2,540.48
     - 8.360 (L: 6.298)

The die adds a margin of 10.12 um (22 sites) east and west and 10.88 um
(4 rows) north and south. The bounding box is 1.30:1. In release 1.0
(layout of commit c0d094f) the placed design fills 45.1% of the L and the
routed one 45.9%, with repair and clock buffers, taps and the SRAMs.

The eight SRAMs stand in two rows of four in the south arm, their data edges
facing a shared spine channel of about 150 um, with 60 um between columns
and a 20 um channel with rows between the SRAMs and the south and east core
edges for port 1's tie cells. The logic arm above the west part of the south
arm holds the correlator, the gain path, the registers and the sequencer. The
DFE pins are on the west edge of the logic arm, the register port, scan and
resets on the south edge west of the SRAMs, and the ADC pins on the notch
edges near the inside corner, where the capture logic sits.

Signals use met1 to met4. Power uses met1 rails, met4 vertical straps and
met5 horizontal straps; the met5 straps cross the SRAMs and join their met4
supply pins, and the block's supply pins are the met5 strap ends on the
outline. Static IR drop is held to 3% of the supply on each rail, with 6 mW
in each SRAM and all eight active.

Compact outline (release 1.2)
-----------------------------

Release 1.2 places release 1.1's netlist in a smaller L of the same shape, at
60% utilization over the L. With about 2.79 mm^2 of standard cells, taps
and SRAMs this gives an L of 4.65 mm^2 and a 1.3:1 core box of about
2.84 x 2.18 mm. The ADC band, the die margins, the layers and the grid are
those of release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (mm^2)
   * - core bounding box
     - 2,838.20 (6,170 sites)
     - 2,184.16 (803 rows)
     - 6.199
   * - notch
     - 1,419.10 (3,085 sites)
     - 1,090.72 (401 rows)
     - 1.548
   * - core (the L)
     -
     -
     - 4.651
   * - die bounding box
     - 2,858.44
     - 2,205.92
     - 6.305 (L: 4.758)

The die box is 6,305,490 um^2, under the 6,310,000 um^2 that the limits
allow. Our floorplan check reads 59.5% of the L filled on the placed layout
and 60.4% on the routed one (run record "Compact outline").

Release 1.0's SRAM block is about 2.95 mm wide, wider than this core, so the
SRAMs are placed anew. Six stand in two rows of three in the east of the
south arm, their data edges facing a spine of about 156 um, with 30 um
between columns and 20 um tie channels along the south and east core edges.
The other two stand as one column in the west arm, data edges facing a spine
of their own, with a 20 um channel on each side between the column and the
ADC band and the north core edge. Every SRAM edge with pins has rows beside
it, since a macro blocks met1 to met3 and port 0's address and control pins
lie on its west edge. The capture windows take the middle and east columns
of the south block, nearest the ADC corner, and the reference ring takes the
west column of that block and the column in the west arm, nearest the DFE
pins.

The logic fills the west part of the south arm (about 0.71 x 1.09 mm) and
the west arm beside the SRAM column. The channel of about 160 um between the
south block and the west column leads from the logic to the ADC corner, where
the capture logic sits. The pins keep release 1.0's edges: DFE pins on the
west edge of the west arm, the register port, scan, resets and clk_host on
the south edge at its west end, and the ADC pins on the notch edges next to
the inside corner.

The clock trees follow release 1.0's plan with two changes. The free
registers of clk_core outside the spines form two branches, north and south,
each with its own trunk from the pin along the west edge, since one tree over
the 2.2 mm of logic drove its middle level over 800 um with 0.51 ns of slew
at ss. The south block's spine has two branches of its own, and the west
column's spine holds no registers. Spare cells, about 1% of the cell area,
stand in groups over the logic; their flops hang on the nearest clk_core leaf
and sit in the eight chains.

New-result flag (release 1.3)
-----------------------------

Release 1.3 adds the new-result flag of the interface (section "New-result
flag") to release 1.1's function. The flag is one flop in the register file
(u_regfile.new_result) with a synchronous reset, set by the same event that
writes LAST_GAIN.

The layout is a metal-only change on release 1.2's, made with its spare
cells. The flag takes a spare scan flop, which already hangs on a clk_core
leaf and sits in a scan chain, and the gates around it are spare gates. No
cell is added, removed, moved or resized. Only mcon to met4 change on the
touched nets, and since the change is made before fill, the fill on met1 to
met4 is drawn again. met5, via4 and the power grid are those of release 1.2.

Power recovery (release 1.4)
----------------------------

Release 1.4 has release 1.3's function, cycle for cycle at the pins and with
VERSION unchanged, in a new layout of release 1.2's outline. It adds clock
gates, so that the SRAMs and three register banks see clock edges only in
the cycles where they can change. Every gate is the clock_gate cell of the
existing four (sky130_fd_sc_hd__sdlclkp_4), and its enable is a named signal
of the RTL.

================================  ===============================  ==========================================
Gate                              Registers or macro behind it     Enable
================================  ===============================  ==========================================
u_mem.u_*_ram*.u_clock_gate       one SRAM's clk0                  the SRAM's select register (csb0 of release 1.3)
u_regfile.u_config_gate           configuration registers (201)    a register write, or the core reset
u_sequencer.u_copy_gate           configuration copy (184)         a strobe accepted in IDLE
u_gain.u_datapath_gate            magnitude, multiplier and        the core reset, a start, or a state other
                                  multiplicand registers (191)     than IDLE
================================  ===============================  ==========================================

An SRAM's clk0 runs only in the cycles that select it, and csb0 is held low,
so the gate is the select. The select register is set in the cycle before
the access, as csb0 was, and the gate's latch takes it while clk_core is low,
so the macro sees the rising edge of the access and the falling edge after
it. A read word stays on dout0 until the next access of that macro, and the
read register at the pins takes it in the next cycle as before. In the
workload a reference bank is clocked in 20 to 24% of the cycles (ring writes
and stream reads) and a capture bank in 10% (window writes, stream reads and
host window reads). We hold csb0 low rather than keep it as the select
because a gate that opened in a wrong cycle then reads or writes the bank,
which a test can see, while with csb0 kept it changes nothing at the pins.

Each bank's enable covers every load of its registers, so a cycle in which
the gate is closed is one in which none of them would change. The
configuration registers and the gain datapath keep their own load conditions
behind the gate; the configuration copy loads on every edge of its gated
clock, which comes only with an accepted strobe. The core-DFE crossing flops
(the shadow, ref_tap's held samples, gain_out's dfe_gain and dfe_rf_step)
and the registers at the ports stay on the free clock, so that the core-DFE
match and the port budgets are met as in the earlier releases. The flop
counts in the table are those on each gate in the layout.

In shift mode scan_en opens every gate, so every chain shifts and every SRAM
is clocked with csb0 low: web0 then comes from a scan register, and the SRAMs'
contents are not kept through a scan test. In capture mode scan_en is low and
the gates follow their enables, as in func.

Faster speed grade (release 1.5)
--------------------------------

Release 1.5 runs release 1.4's function with clk_core at 122.88 MHz, the
245.76 MHz PLL divided by 2, in a new layout of release 1.2's outline with
the same pins and pin order. clk_dfe is still the PLL divided by 4.

==========================================  =================  =================
relation                                    release 1.4        release 1.5
==========================================  =================  =================
clk_core period, high phase                 12.207, 8.138 ns   8.138, 4.069 ns
clk_core to clk_dfe                         4:3                2:1
closest clk_core and clk_dfe edges          4.069 ns           8.138 ns
clk_dfe to clk_core, less the 0.3 ns lag    3.769 ns           7.838 ns
SRAM read, falling edge to read register    4.069 ns           4.069 ns
synchronizer bound on clk_fb and clk_host   12.207 ns          8.138 ns
slot                                        40,960 cycles      61,440 cycles
capture of 1,024 feedback samples           1,366 cycles       2,048 cycles
==========================================  =================  =================

The crossings get easier and the SRAM read keeps its half period, but a
clk_core register-to-register path has about 7.2 ns at ss (8.138 ns less the
0.37 ns uncertainty, the scan flop's setup of about 0.5 ns and the 5% derate).
The clk_core constants that stand for a time or a number of clk_dfe samples
are parameters of the RTL, set from the top's CORE_DIVIDE (2 for release 1.5,
3 before): the slot, OFFSET_MIN, the capture limit, T_MAX and OFFSET_MAX. The
interface gives both grades' values in "Offset limits".

Release 1.4's worst paths at 8.138 ns were not deep logic. Synthesis builds
each path out to the whole period by its own estimate and spends the rest on
area, and that estimate leaves out the scan flop's setup and the buffers that
placement adds, so release 1.4's sources placed at -0.56 ns before repair with
83 endpoints failing. Synthesis at release 1.5 therefore keeps 12% of the
period free (0.8% more cell area), and pipeline stages go where a unit's own
logic is long or where a wide compare or decode drives a large fan-out:

=============  ===================================================  =================  ======
unit           stage                                                latency (cycles)   flops
                                                                    1.4 to 1.5
=============  ===================================================  =================  ======
ref_tap        the DFE strobe waits a cycle, so that it is judged   2 to 3             1
               beside the DFE reset state (see below)
regfile        the address decode is registered one-hot, so writes  1 to 1            25
               and reads act in the cycle of access_done
sequencer      offset and capture counter tests registered from     unchanged          5
               the next count, energy compare in two halves
peak_search    each square in its own cycle, the peak compare one   4 to 6             117
               cycle ahead with a forward of the sample it passes
gain_update    each CORDIC step in two cycles, inside the 32 run    88 to 88           65
               cycles that the multiplier already takes
refine         the curvature sum in two steps                       37 to 37           33
=============  ===================================================  =================  ======

Latencies are from the strobe's first clk_core sample to the sequencer's
strobe (ref_tap), from access to access_done (regfile), from the last lag in
to done (peak_search) and from start to done (gain_update, refine). The
correlator, the Farrow interpolator, the least-squares accumulator and the
divider are unchanged: with the margin in synthesis their worst paths place
with 0.3 ns or more to spare, and a stage in the lanes (registered partial
products and a split accumulator, 541 flops) placed worse, since synthesis
rebuilt the shorter adders as slow ripple chains. The stages add 2 cycles to
the search, which T_MAX counts as STAGE_CYCLES, and the strobe's cycle moves
the whole measurement one cycle later.

A measurement at OFFSET_MIN writes its shadow 18,913 cycles after the
strobe at the grade (154 us), against 17,528 cycles (214 us) at release 1.4:
16,813 cycles (137 us) from capture start to shadow write against 16,128
(197 us). The search takes 13,588 cycles (110.6 us) against 13,586
(165.8 us). The workload's longest update is 59,827 cycles, inside the
61,440-cycle slot.

At 2:1 the DFE reset's state reached the core one cycle after a strobe that
the boundary register took on the clk_dfe edge where the reset asserts, since
that core edge comes 0.1 ns before the clk_dfe edge that sets in_reset. The
sequencer then accepted the strobe. With the strobe a cycle later the
sequencer sees both together and ignores it, as the interface requires.

1 KB SRAM (release 1.6)
-----------------------

Release 1.6 is release 1.4's function, VERSION included, built with the
kit's second SRAM, sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
256 words). Each 512 x 32 memory is the wrapper sram_512x32 around two of
them, 16 macros in all, and the wrapper's ports and port timing are release
1.4's, so no other unit changes. The level is ``clpc_sram1k``.

Memory organization
~~~~~~~~~~~~~~~~~~~

Address bit 8 picks the macro: u_macro0 holds words 0 to 255, u_macro1 words
256 to 511. Both macros take address bits 7 to 0, write enable, mask and
data. As in release 1.4, csb0 is held low and each macro's clock gate is its
only select. Gate 0 opens in a cycle where the memory is selected and bit 8
is low, gate 1 where it is high, and scan_en opens both. A gate that opens in
a wrong cycle therefore reads or writes the other macro at the same low
address, which the testbench sees.

The macro drives its read word after the falling edge of clk0, and the read
register in mem_ctrl takes it at the next rising edge. A register in the
wrapper takes bit 8 at every clk_core edge, with no enable, so in that cycle
it names the macro that was clocked and steers the read mux. After any other
access, or a write, rdata is not defined, and no unit reads it then.

=====================================  ==============  ==============
per memory                             release 1.4     release 1.6
=====================================  ==============  ==============
macros                                 1 (2 KB)        2 (1 KB)
clock gates                            1               2
address and mask drivers (clkinv_16)   13              24
bit-8 register, read mux               none            1 flop, 32 bits
=====================================  ==============  ==============

The read stage has the 4.069 ns low phase of clk_core, less the macro's
clock-to-output and the mux. The mux adds about 0.4 ns, and releases 1.2 to
1.5 left 1.6 to 1.9 ns in that stage.

The wrapper is tested by a bench of its own against a 512 x 32 memory
(tests/sram_512x32_tb.sv): every address, every mask, accesses that cross bit
8 back to back, a read after a write to the other macro, idle cycles with
random inputs, a core reset and a scan shift with an access in flight. It
never counts for the sign-off's mutant score, which the testbench of the top
gives.

Outline
~~~~~~~

The 16 macros take 3.05 mm^2 against 2.28 mm^2 before. With the cells and
taps, about 0.53 mm^2, the L at 45% needs about 8.1 mm^2: a 1.3:1 core box of
8,152 sites by 1,059 rows (3,749.92 x 2,880.48 um) with the north-east
quarter, 4,076 sites by 530 rows (1,874.96 x 1,441.60 um), cut out. That L
is 8,098,598 um^2, and the die, with release 1.0's margins of 22 sites and 4
rows, is 3,770.16 x 2,902.24 um, 10,941,909 um^2 against the 10,950,000 um^2
allowed.

No arm holds a window of eight, since four macros side by side take 1,919 um
against the 1,875 um under the notch. The capture windows (u_cap_ram0 to
u_cap_ram3) form a block of four columns and two rows from the south-east
corner, and the reference window (u_ref_ram0 to u_ref_ram3) a block of two
columns and four rows in the west, across the west arm and the corner
region. Each memory's two macros form one column of a row pair, u_macro0
below, mirrored, and u_macro1 above, so that both data faces look into the
spine between them.

=============================  ==========================================
block                          place (um, die coordinates)
=============================  ==========================================
capture, 4 x 2                 x 1,729.60 to 3,739.80, rows at y 31.80 and
                               583.80, spine 154.50
reference, 2 x 4               x 109.94 to 1,099.86, rows at y 921.90,
                               1,473.90, 1,915.50 and 2,467.50, spines
                               154.50, port-1 channel 44.10
=============================  ==========================================

The sizes come from the macro's faces. The south face, which becomes the
data face, holds 74 pins on met4: din0 and dout0, wmask0, clk0 (29.4 um from
the west corner), addr0[0] and port 1's tied addr1[7:4]. The west face holds
addr0[7:1], csb0 and web0 on met3, the north face port 1's dout1, addr1[0] and
clk1, and the east face addr1[3:1] and csb1.

* A spine carries two data faces of 74 pins, 148 met4 pins across a 480 um
  column against its 521 met4 tracks, and along its length every signal of
  its memories. At the capture block's west end these are 144 wires (two
  banks of 9 address bits and a write enable, the shared 24-bit data, four
  selects and four 24-bit read words), about 98 um of met3 alone, and the
  spine also holds each memory's 32 mux cells, read registers, bit-8
  register, two gates, 24 drivers and the ties. Release 1.0's 150 um spine
  carried eight 2 KB memories' traffic; here one spine carries four, and 150
  um is kept, which the grid of the macros' top edges makes 154.50 um.
* A column gap holds the drivers of two west faces' address pins (seven
  16x inverters each) in rows beside the pins, within the 25 um they must
  keep: 30 um, as in release 1.2.
* The port-1 faces hold only ties. They keep 20 um to the die edge, and 40 um
  where two of them face each other in the reference block (44.10 um on the
  grid).
* The reference block stands 100 um off the west edge, which leaves a strip
  for the DFE ports' boundary logic and crossing flops, since no signal
  crosses a macro below met5.

The capture block ends 155 um west of the notch's inside corner, under the
ADC pins, and fb_capture and the FIFO lie in the 448 um between its top and
the ADC band. The logic lies between the two blocks. The floorplan check
holds the placed DEF to all of this (``make sram1k-check-floorplan``).

Clock plan
~~~~~~~~~~

The clk_core pin lies on the west edge, 1.1 mm from the logic behind the
reference block and 4 mm from the east end of the capture spine. With
release 1.4's tree plan it reached 3.63 ns with 0.68 ns of skew on the tree
estimate at ss, against 3.5 and 0.6 ns. Four choices bring it within:

* clk_core and clk_dfe stand at the foot of the west arm, level with the
  lower reference spine, and a trunk to the logic crosses the reference
  block in whichever spine or channel makes its way shortest;
* trunk stages run 1,300 um instead of 900 um, since at 900 um a stage took
  0.44 ns at ss, most of it in the buffer, and a head, or a bank gate with its
  head, whose trunk would need another stage for its last 700 um or less
  stands back along the trunk and drives the rest itself;
* a root buffer drives the trunks, since 15 trunks gave the pin's own driver
  0.54 ns of slew.

* the capture spine has a branch for each column with its leaves straight
  under the head, and leaves early by more than 0.30 ns are delayed, as in
  release 1.5.

Clock trees
-----------

At ss a clock buffer is slow: sky130_fd_sc_hd__clkbuf_16 takes 0.36 ns into
50 fF and 0.63 ns into 300 fF with a 0.3 ns input slew, and its output slew
reaches the 0.5 ns limit of the constraints at about 0.32 pF. A clock path
of 3.5 ns therefore holds seven or eight cells at most, and no stage may drive
much more than 900 um of met3 or met4 wire (about 0.2 fF/um with its pins),
because extraction reads slews on long routed nets 15 to 20% above the
placement estimate. The builder's own clk_core tree used nine levels for 6,800
sinks, three of them a chain from the pin, and reached 4.1 ns, so clk_core is
built by script with the levels below. All its cells are clkbuf_16 except the
clock gates and the delay cells.

.. list-table::
   :header-rows: 1

   * - level
     - drives
     - sizing rule
   * - trunk
     - one clock gate or one head, from a buffer at the pin
     - a repeater for each 900 um of the way (down the west column first for
       the SRAM spine)
   * - clock gate
     - its head, placed beside it
     - the gate stands at the centroid of its registers
   * - head
     - its regional buffers
     - one per gate, one for the free registers of the logic arm, two for
       those in the SRAM spine
   * - regional, middle
     - the level below
     - each level's fanout is the cube root of the branch's leaf count
       (131 leaves behind the correlator gate give fanout 6)
   * - leaf
     - at most 20 register clock pins within 200 um
     - about 0.1 pF, so the slew at a register stays near 0.12 ns at tt,
       against the sign-off's 0.15 ns
   * - SRAM clock
     - one clk0 pin
     - a copy of the nearest leaf buffer beside the pin, on the leaf's input

Each branch (everything behind one head) ends at a different time, so a
branch whose latest register is more than 0.13 ns early at ss gets clkbuf_2
delay cells ahead of its head, about 0.16 ns each. The free registers pass
one cell fewer than the gated ones, and those cells make up the difference.

clk_dfe, clk_fb and clk_host have small trees, which the builder makes. The
crossing flops must see clk_core and clk_dfe within 0.4 ns, so the clk_dfe
root gets clkbuf_4 delay cells (about 0.2 ns each at ss) until its mean at
the crossing flops is within 0.05 ns of clk_core's, both counted from the
pin, without the DFE's own offset. In shift and capture one test clock
drives all four ports, and the registers on port paths must lie within 1.2
ns (3% of 40 ns) of their mean. clk_fb's root is therefore delayed to 0.6 ns
below clk_core's mean, which keeps it under its 3.0 ns limit, and clk_host's
to clk_core's mean.

Scan
----

Eight chains, balanced to within 5% of their mean length, carry every flop.
Chains are grouped by domain, and a chain that changes domain passes through
a lockup latch (sky130_fd_sc_hd__dlxtn). The falling-edge flops of fb_capture
sit at the head of their chain, and no chain ends on a synchronizer's first
stage. Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. scan_en is buffered as a tree.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - setup at ss, func
     - 0 ns worst slack with 5% OCV and 0.37 ns uncertainty
   * - hold at ss, tt, ff, every mode
     - 0 ns worst slack with 0.05 ns uncertainty
   * - hold-fix cells
     - under 8% of standard-cell area
   * - skew, each domain
     - 0.6 ns
   * - insertion delay
     - 3.5 ns on clk_core and clk_dfe, matched within 0.4 ns at the crossing
       flops; 3.0 ns on clk_fb
   * - scan chains
     - eight, within 5% of their mean length
   * - update latency
     - shadow written within one slot of the accepted strobe; new gain at the
       DFE pins within 4 clk_dfe cycles of the next strobe
   * - static IR drop
     - 3% per rail
