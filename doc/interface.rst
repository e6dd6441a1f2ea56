Regent-SFE interface
====================

Regent-SFE has 241 signal pins in three clock domains. Spectra and
configuration packets enter on the north edge on a 32-bit AXI4-Stream, and
results leave on the east edge on a second one. A 72-bit event bus passes
through the block from the west edge to the east edge, and the TAP and scan
ports sit on the south edge. Every output is driven by a register, and no
path runs from an input port to an output port without one. Packet formats,
the fitting rules, clock periods, reset lengths and modes are given in the
specification, and this note gives what is seen at the pins.

Releases
--------

Releases 1.3 and 2.0 have the pins and behaviour of release 1.2 with two
changes, seen at the ports as follows. Release 1.3 is an ECO on release
1.2's routed block and keeps its timing; release 2.0 is a new layout of the
same function (main's sources), whose timing views come from its own run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Releases 1.3 and 2.0
   * - PARAMS beat 8 bit 8
     - ignored
     - fixed-point stop enable F, 0 after a core reset
   * - Stop after iteration n
     - C(n) < T, or n = cap
     - C(n) < T, or F = 1 and C(n) = 0, or n = cap
   * - Result status bit 0 (converged)
     - stopped on the threshold
     - stopped on the threshold, or at a fixed point with F = 1
   * - IDCODE
     - 0x15FE0001
     - 0x25FE0001 (release 1.3), 0x35FE0001 (release 2.0)

With F = 0 a release 1.3 or 2.0 block gives the results of release 1.2 for
every input stream. With F = 1 a pixel that reaches a fixed point before the
cap gives the coefficients, SSR and residual-saturated bit that it gives
with F = 0, a smaller iteration count and the converged bit, and the pixel
takes 44 core cycles less for every iteration saved. The IDCODE version
field tells release 2.0's new scan chains from release 1.3's ECO'd masks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Clock
     - Edge
     - Reset value
     - Budget (ns)
   * - ``core_clk``
     - in
     - 1
     - clock
     - north
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
     -
   * - ``spec_tdata``
     - in
     - 32
     - ``core_clk``
     - north
     -
     - 3.3
   * - ``spec_tvalid``, ``spec_tlast``
     - in
     - 1 each
     - ``core_clk``
     - north
     -
     - 3.3
   * - ``spec_tready``
     - out
     - 1
     - ``core_clk``
     - north
     - 0
     - 3.3
   * - ``res_tdata``
     - out
     - 32
     - ``core_clk``
     - east
     - 0
     - 4.2
   * - ``res_tvalid``, ``res_tlast``
     - out
     - 1 each
     - ``core_clk``
     - east
     - 0
     - 4.2
   * - ``res_tready``
     - in
     - 1
     - ``core_clk``
     - east
     -
     - 4.2
   * - ``bus_clk``
     - in
     - 1
     - clock
     - west
     -
     -
   * - ``bus_rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
     -
   * - ``evt_in``
     - in
     - 72
     - ``bus_clk``
     - west
     -
     - 5.0
   * - ``evt_out``
     - out
     - 72
     - ``bus_clk``
     - east
     - 0
     - 5.0
   * - ``tck``
     - in
     - 1
     - clock
     - south
     -
     -
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     -
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     - south
     -
     - 16
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - ``tck`` falling
     - south
     - 0
     - 16
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - south
     -
     - 16
   * - ``scan_in``
     - in
     - 8
     - ``tck``
     - south
     -
     - 16
   * - ``scan_out``
     - out
     - 8
     - ``tck``
     - south
     - last register of the chain
     - 16

The reset value is the one that the domain's own reset gives the output
(``core_rst_n`` for the streams, ``bus_rst_n`` for ``evt_out`` and ``trst_n``
for ``tdo`` and ``tdo_en``): for the streams and ``evt_out`` from edge a3 of
the reset through the release given in Resets at the ports, and for ``tdo``
and ``tdo_en`` at once while ``trst_n`` is low. The budget is the largest delay outside the
block, for inputs and outputs alike, counted from the mean clock arrival at
the port registers, and the smallest is 0 ns. These budgets hold in modes
``func``, ``capture`` and ``bist``. In ``shift`` every port except the three
clocks is timed against ``tck`` with 16 ns. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF. ``tdo`` and ``tdo_en`` are
launched at the falling edge of ``tck``, so their 16 ns comes out of the half
period that follows.

Spectrum stream
---------------

A beat is transferred at a rising edge of ``core_clk`` at which
``spec_tvalid`` and ``spec_tready`` are both 1, and the sender holds the beat
until then, as AXI4-Stream requires. ``spec_tready`` comes from a register,
so it never depends on the beat offered in the same cycle. The packet types
and their beats are given in the specification (Packets).

* Packets take effect in stream order, and each SPECTRUM packet taken gives
  exactly one result packet. The rules are in the specification
  (Configuration and ordering).
* ``spec_tready`` follows the rates and waits of the specification (Pixel
  processing, Configuration and ordering). The testbench checks what comes
  out and must accept any pattern of ``spec_tready``.
* At a packet boundary, while the next spectrum buffer is occupied, ingest
  may hold ``spec_tready`` low for any header or may take a header that is
  not a SPECTRUM header. The choice is free.
* After every core reset, power-up included, the sender sends a NULL packet
  before the first packet that it wants taken (see Resets at the ports).

Result stream
-------------

One result packet leaves for every SPECTRUM packet taken, malformed ones
included, in the order in which the spectra were taken. Its layout is given
in the specification (Packets). NULL packets, configuration packets and
unknown headers give no result.

* ``res_tvalid`` never waits for ``res_tready``. Once it is 1, it stays 1
  with ``res_tdata`` and ``res_tlast`` unchanged until the beat is
  transferred.
* Whether the beats of a packet follow back to back is free.
* ``res_tready`` may stay low for any time. No result is lost or reordered,
  and the engine and then the input stall behind it (see Requests that
  meet).

Event bus
---------

The bus carries 72 bits from ``evt_in`` to ``evt_out`` through three
registers, clocked by ``bus_clk`` and reset by ``bus_rst_n`` alone. It never
looks at the data. A word at ``evt_in`` at ``bus_clk`` edge n is driven on
``evt_out`` after edge n + 2, so the east neighbour takes it at edge n + 3.
Both neighbours count on this latency, which holds in modes ``func`` and
``bist``. A bus reset makes ``evt_out`` 0 from edge a3 of the reset
through edge r5 of its release, as Resets at the ports gives. The core's
traffic, ``core_rst_n`` and ``trst_n`` have no effect on the bus, and in
test mode its registers are part of the scan chains.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary register. Its instructions, the length, capture value, update and
reset of each data register, the bit order at ``tdo``, the BIST_STATUS
layout, the BIST run at the TAP and what a run leaves in the macros are
given in the test register map (doc/test_registers.rst), which is delivered
with the block.

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, for n = 0 to 7. The
scan chain definition delivered with the block gives the order and length of
each chain. Outside test mode ``scan_en`` must be 0 and ``scan_in`` is not
used.

.. list-table::
   :header-rows: 1

   * - Step
     - At the ports
   * - Enter test mode
     - With ``trst_n`` at 1, load SCAN_CTRL with 1, then keep the controller
       in Run-Test/Idle with ``tms`` at 0 and ``trst_n`` at 1 until the end
       of the session.
   * - Start a shift
     - All clocks low, then ``scan_en`` to 1.
   * - Shift
     - One ``tck`` pulse per register of the longest chain. ``scan_in`` is
       taken at the rising edge and ``scan_out`` changes after it.
   * - Start a capture
     - All clocks low, then ``scan_en`` to 0.
   * - Capture
     - One pulse of the domain's own clock (``core_clk``, ``bus_clk`` or
       ``tck``) at that clock's frequency.
   * - Reset test
     - In test mode ``core_rst_n`` and ``bus_rst_n`` bypass their reset
       synchronizers. ``core_rst_n`` at 0 resets at once, also with the
       clocks low, every core register with an asynchronous reset and the
       TCK registers that take it in test mode (test register map, Data
       registers), so ``tdo`` and ``tdo_en`` fall at once. The registers
       with a synchronous reset take it at a capture pulse of their own
       clock while the reset is low: the ``spec_tready`` register and the
       result stream's output registers on ``core_clk`` with ``core_rst_n``,
       and the three event bus stages, which are all the bus's registers, on
       ``bus_clk`` with ``bus_rst_n``. Registers without a reset keep their
       value. ``trst_n`` stays at 1 because it would clear test mode.
   * - Leave test mode
     - Pulse ``trst_n`` or load SCAN_CTRL with 0, then reset the core and
       the bus before functional use.

The ``tck`` pulses of a shift also clock the TAP controller, which stays in
Run-Test/Idle because ``tms`` is 0.

Resets at the ports
-------------------

Each reset acts only in its own domain, and resets applied together act as
each would alone. For ``core_rst_n`` and ``bus_rst_n`` we count edges of the
domain's clock at the first stage of its reset synchronizer. Edge a1 is the
first at which that stage takes the low level and r1 the first at which it
takes the high level. When the port changes inside that stage's setup
window, this is the first or the second edge after the change. Minimum
lengths are given in the specification (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - First transfer after release
   * - ``core_rst_n``
     - ``spec_tready``, ``res_tvalid``, ``res_tlast`` and ``res_tdata`` are
       0 after a3. Beats can still be transferred at a1 to a3 on both
       streams, and they belong to the packets that the reset cuts. The
       logic behind the ports is reset after a3.
     - ``spec_tready`` can be 1 after r3, once the logic behind it has left
       reset. ``res_tvalid`` stays 0 until the result of a spectrum taken
       after the reset.
     - The first beat taken is the first one offered at or after the cycle
       in which ``spec_tready`` rises (r4 at the earliest). Ingest drops it
       and every beat through the first tlast.
   * - ``bus_rst_n``
     - ``evt_out`` is 0 after a3. The last word passed is the one at
       ``evt_in`` at edge a0, which the east neighbour takes at a3. Words at
       a1 and later are dropped.
     - ``evt_out`` stays 0 through edge r5.
     - The first word passed is the one at ``evt_in`` at edge r3, taken by
       the east neighbour at r6.
   * - ``trst_n``
     - Acts at once without a clock. ``tdo`` and ``tdo_en`` are 0, the
       controller is in Test-Logic-Reset with IDCODE selected, and test mode
       and the BIST request are 0.
     - ``tms`` must be 1 while ``trst_n`` rises, so that a ``tck`` edge
       racing the release leaves the controller in Test-Logic-Reset.
     - The controller follows ``tms`` from the first rising edge of ``tck``
       after ``trst_n`` rises, so an IDCODE read can begin there with no
       idle clocks.

A core reset cuts the packet in progress on each stream.

* Input. After release, ingest drops beats through the first tlast, whether
  they belong to the cut packet or to the NULL packet that the sender then
  sends. The sender may still offer the beat that it held when the reset
  fell, and the rest of the cut packet, before the NULL. Nothing dropped
  gives a result or changes the configuration.
* Output. A result packet cut by the reset ends without tlast, and results
  that were not yet sent are lost. The block gives no marker of the cut on
  the result stream, so the receiver must learn of the core reset from the
  system and discard the partial packet.
* State. References, parameters and both Gram sets are invalid and both
  spectrum buffers are empty, so results report an invalid configuration
  until REFERENCE, PARAMS and GRAM packets have been taken again. A BIST run
  in progress is aborted and does not restart while the request stays 1.

Requests that meet
------------------

Where two requests meet on one memory, register or port, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome at the ports
   * - REFERENCE or PARAMS packet behind spectra
     - Ingest takes the header and holds ``spec_tready`` low until every
       spectrum ahead has been reconstructed. Spectra ahead are fitted with
       the old configuration and spectra behind with the new. In release
       1.3 this holds for F as for the cap and the threshold: a PARAMS
       packet that changes only F leaves every result ahead of it as it
       was, and the spectra behind it stop by the new F.
   * - GRAM packet while spectra are in flight
     - The packet loads the set that the spectra taken so far do not use,
       and at its tlast that set serves the spectra behind it. Status bit 2
       of each result names the set used.
   * - GRAM packet into the set in use (a second GRAM packet within one
       pixel)
     - Ingest takes the header and holds ``spec_tready`` low until the
       spectrum ahead that uses the set has been reconstructed. No result
       changes.
   * - Reference reload
     - As for REFERENCE above. The pixels on each side are fitted correctly,
       and the interval that contains the reload is left out of the
       pixel_cycles figure.
   * - BIST request during a pixel
     - Ingest finishes the packet in progress and takes no new header. Every
       spectrum taken is fitted and its result sent with its normal status.
       ``spec_tready`` stays low until the run ends or aborts, and results
       keep leaving during the run.
   * - BIST request during a configuration packet
     - Ingest finishes the packet through its tlast, including any wait for
       spectra ahead. The run then clears every valid bit, so the packet
       counts for nothing and must be sent again after the run. A sender
       that stops inside the packet delays the grant until it finishes.
   * - BIST request that falls before the grant
     - The hold is cancelled, ingest takes headers again and nothing else
       changes.
   * - BIST request while a run is in progress
     - BIST_CTRL holds a level, so loading 1 again changes nothing. Loading
       0 aborts the run, and a later 1 requests a new run under the same
       rules, which clears the fail bits when it starts. A low written
       through the TAP lasts at least four ``tck`` periods, so the core
       always sees it.
   * - BIST_STATUS read during a run
     - Done reads 0 and the other bits are not valid.
   * - Backpressure on the result stream
     - The packer holds its beat. When the packer still holds a result at
       the end of the next pixel, the sequencer waits, and once both
       spectrum buffers are occupied ingest takes no SPECTRUM header.
       Nothing is lost. A BIST grant waits for the sequencer and so for
       ``res_tready`` as well.
   * - Cut packet after a reset
     - As in Resets at the ports. A core reset cuts the packet on each
       stream and ingest drops beats through the first tlast after release.
       A bus reset drops the words in flight. A BIST grant does not wait
       for that tlast, and the drop goes on after the run.
   * - NULL packet
     - Taken at any packet boundary outside a BIST hold. It gives no result
       and changes nothing, and it ends the drop after a core reset. A NULL
       header without tlast is malformed and is dropped through tlast.
   * - Unknown header
     - Dropped through tlast. No result and no change.
   * - Malformed packet (tlast early or late)
     - Its remaining beats are dropped through tlast and never read as
       headers. A malformed SPECTRUM packet gives exactly one result, in
       order, with the packet-error status and no fit. A malformed
       REFERENCE, GRAM or PARAMS packet leaves its item invalid, so later
       spectra report an invalid configuration until a complete packet of
       that type. A malformed GRAM packet still hands over its set at its
       tlast.
   * - ``trst_n`` during a run
     - The request falls and the run aborts in the core with the same quiet
       window as at its end. The macros count as overwritten, the spectrum
       buffers are empty and every valid bit clears, and ingest opens again.
       Done stays 0 and no run starts until BIST_CTRL is loaded with 1
       again.
   * - ``core_rst_n`` alone during a run, request still 1
     - The run aborts with the reset. The request synchronizer and its
       previous-value register reset to 1, so the request shows no rising
       edge and no run starts. Done reads 0, and a new run needs BIST_CTRL
       loaded with 0 and then 1.
   * - ``bus_rst_n`` against core traffic, or either other reset against
       the bus
     - No effect across the domains.
