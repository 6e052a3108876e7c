Register port: a host reset in a request's first cycle
======================================================

The register port's word registers (we_held, addr_held, wdata_held) loaded
the host pins on every clk_host edge where no request was held. A host reset
clears req_held asynchronously, but the core's request synchronizer is on
clk_core and is not reset by it. When that synchronizer took the request in
the few nanoseconds before the reset, the core took the word two clk_core
cycles later, by which time the next clk_host edge had loaded whatever the
host drove during its own reset. The core then performed that access: with
the host's reset word a read of address 0, with a write of 0 to CONTROL a
cleared ENABLE. The written register kept its old value and nothing was
acknowledged. The promise that the crossing's waiver and the one-period
max delay rest on, that the word is held while the core samples it, was
broken. Every release from 1.0 has the same host_bridge; releases 1.0 to 1.3
are frozen and keep the fault as erratum E2 (release notes).

The mend
--------

low_power/host_hold.patch, applied after release 1.4's patch in releases
1.4, 1.5 and 1.6:

* The word is loaded only on the edge that registers a request
  (``take = host_req & host_idle``), so it stays put until the next request
  is registered.
* host_idle is low while a request is held, through a host reset and on the
  first edge after it. A reset can only lower it, so a reset never starts a
  load between edges.
* After a host reset the next request is registered on the fifth clk_host
  edge after the assertion at the earliest (three edges in reset_sync and
  one in host_idle), at least 100 ns on. A request that the core's
  synchronizer took before the reset has its word taken two clk_core edges
  later and its access ended within eight (97.7 ns at 81.92 MHz).

A request that the host raises on the first edge after its domain has left
reset is registered one edge later than before. The interface asks the host
to start with host_req low, so no legal host sees a difference.

Release 1.4's release proof (``make low-power-equiv-release``) now takes
release 1.3's RTL with the same patch as its reference, and passes
(EQUIVALENT, exit 0).

The bench
---------

tests/host_reset_tb.sv sweeps the clk_core phase against clk_host in 0.25 ns
steps over a whole clk_core period, 16 reset offsets from 0.5 to 24 ns after
the edge that registers a write of 0x2000 to TARGET_GAIN, and three words
on the bus at the reset: the host's reset word, a write of 0 to CONTROL, and
a write to another configuration register. Each trial first writes fresh
values to CONTROL and 0x05 to 0x0E, and then reads them all back. It passes
only if TARGET_GAIN reads its old value or 0x2000 and no other register
changed, with the write taken wherever a clk_core edge came at least 1 ns
after the registering edge and 1 ns before the reset, and not taken where
the reset came 1 ns or more before the first clk_core edge. A sweep that
shows only one outcome fails.

.. list-table:: make host-reset-bench and make host-reset-fault
   :header-rows: 1

   * - sources
     - clk_core
     - trials
     - written
     - not written
     - failed
   * - release 1.0 (keeps the fault)
     - 12.207 ns
     - 2,352
     - 96
     - 2,256
     - 1,132
   * - release 1.4
     - 12.207 ns
     - 2,352
     - 1,287
     - 1,065
     - 0
   * - release 1.5
     - 8.138 ns
     - 1,584
     - 1,017
     - 567
     - 0
   * - release 1.6
     - 12.207 ns
     - 2,352
     - 1,287
     - 1,065
     - 0

Release 1.0's first failing trial::

    BENCH FAIL phase 0.625 ns, reset 1.0 ns after the edge, write of 0 to CONTROL:
    CONTROL reads 0x0, expected its old value 0x3 (1132 of 2352 trials failed)

The bench's own checks were each seen to fail on a hand-made fault of
release 1.4's host_bridge in a scratch copy (a request that survives the
reset, an acknowledge path left out of reset, host_rdata not cleared, X on
a read after the reset). A stray read of another register is invisible at
the port, except one of WINDOW_DATA, which the bench does not try.

Layouts
-------

The mend adds one flop and changes the word's load enable, and placement
moved enough on every level to need a look:

* Release 1.4 overflowed global routing by one track on two gcell edges at
  the south-west corner of the west column's lower SRAM (696.9, 1179.9 um),
  where the farrow's adders had moved. That corner was already the tightest
  area before the mend (110% of what detailed routing can fill, rebuilt from
  e174108); it was 115% after. The level now caps placement density in a box
  of six gcells around the corner, as in the SRAM spines: 103%, no overflow.
* Release 1.6's free registers spread about as far in x as in y, and the
  mend turned the longer side, along which the clock tree cuts its four
  free-register branches, to y. One branch then took the whole west arm and
  reached 3.68 ns on the tree estimate. The level now names the axis (x).
* Release 1.6's ECO stage left three pins of the ring's write data to
  ref_ram2, which routes round the reference block, at 0.437 ns before fill
  on our extraction, 0.486 ns after fill and 0.514 ns on the sign-off's,
  over the 0.5 ns limit. The ECO stage now judges that level beside the
  metal fill (run record "Derivative with other memories", section "Release
  run").
* Release 1.5 routed clean as it was.

.. list-table:: Development layouts, sign-off's slack and electrical groups
   :header-rows: 1

   * - level
     - before the mend (release run of 3c682ec)
     - with the mend
   * - release 1.4, setup, hold
     - +0.548, +0.090 ns
     - +0.689, +0.096 ns
   * - release 1.5, setup, hold
     - +0.642, +0.106 ns
     - +0.653, +0.067 ns
   * - release 1.6, setup, hold
     - +0.907, +0.074 ns (development build)
     - +0.276, +0.082 ns (development build); electrical fails

The sign-off's mutant draw on release 1.4's mended sources is a new one: 27
of 30 caught (one more proved equivalent), 19 of 20 in control, against 26
of 30 before.

Release run
-----------

``make signoff SIGNOFF_CHAINS="fast-signoff low-power-signoff"
DEF_CHECK_LEVELS="clpc_low_power clpc_fast"`` from a clean checkout of
e26cb1c, empty build/ and HOME, two chains of 8 threads side by side: 71
minutes. Both levels give SIGNOFF PASS with 30 passed, every script of our
own passes, and both final DEFs equal the development layouts' (release 1.4
cd9c0ac5853c093c4f22dd22ca646f81, release 1.5
9223517757e4edf6cdaf58bcffac9d75)::

    SIGNOFF PASS clpc_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS clpc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    build/clpc_low_power/6_final.def: OK
    build/clpc_fast/6_final.def: OK

.. list-table:: Release runs of 3c682ec (before) and e26cb1c (with the mend)
   :header-rows: 1

   * - figure
     - 1.4 before
     - 1.4 with the mend
     - 1.5 before
     - 1.5 with the mend
   * - setup at ss, hold at ff
     - +0.548, +0.090 ns
     - +0.689, +0.096 ns
     - +0.642, +0.106 ns
     - +0.653, +0.067 ns
   * - hold-fix cells
     - 1.16%
     - 1.51%
     - 1.08%
     - 1.17%
   * - clk_core skew, core-DFE match (our check, ss)
     - 0.540, 0.217 ns
     - 0.591, 0.399 ns
     - 0.496, 0.206 ns
     - 0.355, 0.160 ns
   * - mutants, control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power at tt
     - 77.7 mW
     - 78.4 mW
     - 88.2 mW
     - 89.3 mW

Release 1.4's clk_core skew and core-DFE match now lie within 0.01 ns of
their limits, against 0.06 and 0.18 ns of room on the first layout; the
trees were not tuned for this layout.

Release 1.6 was not in the release run. On its layout with the mend (final
DEF 0a43bce74e48cb01b7866c1d1579808a, development build) the sign-off's slack
and clock groups pass (setup +0.276 ns, hold +0.082 ns) and the electrical
group fails on the three pins above. Two mends were tried in the flow and
dropped: a repair round in the ECO stage for slews within 20% of the limit
(1,937 pins, whose repair left new buffers at up to 1.0 ns and failed the
stage), and a 20% slew margin at global route (the ECO stage then failed the
same way). The level's mend and release run are in run record "Derivative
with other memories", section "Release run".

The unchanged sources of releases 1.0, 1.1 and 1.3 were run again through
the sign-off's mutant check at version 1.6d: the same draw and survivors, 25
of 30 caught, so their 'tool:' rows stay.

.. image:: mend-low-power-layout.png

Release 1.4's routed layout with the mend at 3 um a pixel (``make
low-power-image``, final DEF cd9c0ac5853c093c4f22dd22ca646f81). The capped
corner is the south-west corner of u_ref_ram0.

.. image:: mend-fast-layout.png

Release 1.5's routed layout with the mend, drawn the same way (final DEF
9223517757e4edf6cdaf58bcffac9d75).

Not checked
-----------

* The bound on the word's hold after a host reset is a relation between the
  two clocks (four clk_host periods against eight clk_core periods at the
  slowest core clock), not a handshake. It holds at every clock that the
  interface allows, with about 14 ns to spare at 81.92 MHz when a WINDOW_DATA
  read is in flight.
* In test mode the reset pins drive the domains directly, so the five-edge
  bound does not apply there; test mode does not use the register port.
