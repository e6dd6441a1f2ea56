Regent-SFE integration notes
============================

Regent-SFE is a hard block of 2,299.68 x 1,277.64 um in IHP SG13G2, with
its core 30.24 um inside the outline on every side. It has 241 signal pins
in three clock domains and one supply pair, ``VDD`` and ``VSS``, taken in
at ten TopMetal2 taps. The views that go to the chip are listed in the
hand-off views note (doc/handoff.rst), the ports and protocols in the
interface description and the test access in the test register map
(doc/test_registers.rst). Every figure below is from run r14, the routed
database of release 1.2, as scripts/integration_figures.py prints it from
that run's flow and sign-off folders, unless it names another run.
Sign-off ended with SIGNOFF PASS on that database, all 13 of the
project's own checks passed, and signoff/pending is empty. Release 1.3 is
an ECO on release 1.2 that keeps its outline, pins, grid and placement;
the figures in which run r19's release 1.3 differs from run r14 are
listed at the end (Release 1.3).

Pins
----

The edges follow the data flow of the chip: spectra come from the
histogrammer on the north, the event bus comes from the pulse-processor
array on the west and leaves with the results for the readout serializer on
the east, and the test ports face the south. Each pin is a 0.24 x 0.8 um
shape at the outline, on the metal that runs across its edge (Metal4 is
vertical and Metal3 horizontal in the kit), at a pitch of 4 tracks on the
north and south edges and 3 on the east and west (flow/setup.tcl,
``floorplan(pin_groups)``). flow/floorplan.tcl centres the north and south
groups on the die's x centre and the east and west groups on its y centre,
which is the corridor between the Gram rows where the event bus crosses.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Ports, in order
     - Span (um, run r14)
     - Logic behind the pins (registers placed in run r14, um)
   * - north
     - Metal4, 1.92 um
     - ``spec_tdata[0:15]``, ``spec_tvalid``, ``spec_tlast``, ``core_clk``,
       ``core_rst_n``, ``spec_tready``, ``spec_tdata[16:31]``
     - x 1,115.52 to 1,184.64
     - ingest (x 1,067 to 1,479, y 603 to 1,208), from the pin channel
       between ``u_spec0`` and ``u_spec1`` down to the corridor, the core
       clock mux at (1195, 641) and the core reset synchronizer at
       (1062, 531)
   * - east
     - Metal3, 1.26 um
     - ``evt_out[0:71]``, ``res_tdata[0:31]``, ``res_tvalid``,
       ``res_tlast``, ``res_tready``
     - y 574.14 to 707.70
     - the bus exit registers (x 2,185 to 2,259) and the packer (x 1,381 to
       2,261)
   * - west
     - Metal3, 1.26 um
     - ``evt_in[0:35]``, ``bus_rst_n``, ``bus_clk``, ``evt_in[36:71]``
     - y 594.72 to 686.70
     - the bus entry registers (x 56 to 132) and the bus reset
       synchronizer (115, 588). ``bus_clk`` runs to its mux at the die's
       centre (1160, 599)
   * - south
     - Metal4, 1.92 um
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 1,128.96 to 1,171.20
     - the scan port buffers at the pins, and the TAP in the south band
       (x 121 to 626, y 380 to 493)

Supply
------

The grid has Metal1 followpins, Metal5 straps over each SRAM (3 um on a
24 um pitch, joining the macros' Metal4 supply pins, with ``VDDARRAY!`` on
``VDD``), TopMetal1 straps running north-south (3 um wide in VDD and VSS
pairs, 35.97 um pitch in run r14) and TopMetal2 straps running east-west
(8 um wide with 8 um between the pair, 99.43 um pitch), all from
flow/pdn.tcl. Supply enters only at the taps below, which are the sources
of sign-off's static drop analysis.

Each tap is a TopMetal2 stub, 8 um wide, from its rail's outermost strap
to the die edge, where the chip's TopMetal2 grid meets it. On each edge
one rail's strap lies outside the other's, so that strap is cut where the
other rail's stub crosses it, 5 um clear of the stub on each side, with
its TopVia2 under the gap. TopMetal2 is the top metal and the abstract
obstructs every layer over the outline, so the stubs are the only entry.

.. list-table:: Supply taps, TopMetal2 stubs 8 um wide (run r14, power_sources.toml)
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centres x (um)
     - Stub y (um)
     - Strap fed (y, um)
   * - ``VSS``
     - north
     - 702.00, 1,597.68
     - 1,239.40 to 1,277.64
     - 1,239.40 to 1,247.40, outermost
   * - ``VDD``
     - north
     - 254.16, 1,149.84, 2,045.52
     - 1,223.40 to 1,277.64
     - 1,223.40 to 1,231.40, crossing the cut ``VSS`` strap
   * - ``VDD``
     - south
     - 702.00, 1,597.68
     - 0 to 38.24
     - 30.24 to 38.24, outermost
   * - ``VSS``
     - south
     - 254.16, 1,149.84, 2,045.52
     - 0 to 54.24
     - 46.24 to 54.24, crossing the cut ``VDD`` strap

The chip grid must feed every tap at the die edge. Sign-off's static drop
analysis takes the point 4 um inside the edge on each stub as an ideal
source, so the chip's own drop up to the edge adds to the figures below.
In run r08 the taps were pads on the straps, and six of them lay behind
the other rail's outermost strap, out of reach of a TopMetal2 line from
outside. flow/pdn.tcl has placed the stubs since run r09.

Peak draw and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~

Power is computed at the typical corner (1.2 V, 25 C) from the switching
activity of a testbench run without cell delays. Each macro's power is
taken from its datasheet at the run's access rate, in place of its Liberty
model's (specification, Power). The power and drop figures are therefore
estimates. Peak draw is the larger of the two workloads of the
specification, each in the window of its highest sustained draw
(specification, Power).

.. list-table::
   :header-rows: 1

   * - Run
     - Workload and window
     - Power (mW)
     - Drop VDD, VSS
     - At 1.25 times the power
     - Source (run r14's database)
   * - BIST
     - ``test=bist_power``, mode ``bist``: all 14 macros in March C- with
       the event bus at full random traffic, 808.301 to 38,173.473 ns
       (4,484 core cycles)
     - 108.13
     - 0.513% (6.15 mV), 0.525% (6.30 mV)
     - 0.64%, 0.66%
     - sign-off's power and ir checks, run r15
   * - fitting
     - ``test=workload``, mode ``func``: four back-to-back pixels at the
       96-iteration cap, 64,839.073 to 241,931.989 ns (21,252 core cycles)
     - 67.59
     - 0.315% (3.78 mV), 0.316% (3.79 mV)
     - 0.39%, 0.39%
     - own check ``ir_second``, run r15

The peak is the all-macro BIST window, 108.13 mW, or 90.1 mA per rail,
and 112.6 mA at 1.25 times (135.2 mW). It lasts 37.4 us in each BIST run,
and the function never draws it. Sign-off takes it as its power workload,
with the datasheet macro power in its own power and ir checks. Of the
specification's 2% per rail at 1.25 times peak draw the block uses 0.64%
on ``VDD`` and 0.66% on ``VSS``, with every tap held at the ideal supply.
The chip's own drop up to the taps adds to these, so for 2% at the block's
cells it must stay within 1.36% (16.3 mV) on ``VDD`` and 1.34% (16.1 mV)
on ``VSS`` while BIST runs, and within 1.61% (19.3 mV) on both rails
while the block fits spectra. The supply current density of the block's
grid is at most 24.0% of the technology LEF's limit in the BIST window and
15.0% in the fitting window (VSS Metal1 in both).

Over the whole fitting run (``test=workload``, 844 us) the block draws
66.01 mW, 15.38 mW of it in the clock network. Averaged over its whole
test, the BIST run draws 69.62 mW (release 1.2's first sign-off, run r14).
Release 1.1's database (run r12) drew 73.87 mW over the whole BIST run and
72.83 mW over the whole fitting run.

Clocks
------

The timing models give each clock's insertion delay from an ideal edge at
the pin (``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge at
the registers). The spread within a clock is the block's own skew, and for
``core_clk`` it includes the macros, which are clocked 0.5 ns ahead of the
registers (flow/macro_clock.tcl).

.. list-table:: Insertion delay in ns (run r14, regent_sfe_slow.lib and regent_sfe_fast.lib)
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
     - Mean at the registers, slow and fast
     - Reference register in the SDC
   * - ``core_clk``
     - 1.781 to 2.996
     - 0.744 to 1.270
     - 2.658, 1.098
     - ``u_engine.g_lane[3].u_lane.chain_shift_q``
   * - ``bus_clk``
     - 2.549 to 2.802
     - 1.107 to 1.229
     - 2.814, 1.203
     - ``u_event_bus.entry_q[44]``
   * - ``tck``, rising-edge registers
     - 2.670 to 2.775
     - 1.183 to 1.237
     - 2.876, 1.259
     - ``u_tap.dr_q[95]``
   * - ``tck``, ``tdo`` and ``tdo_en`` after the falling edge
     - 2.900 to 2.944
     - 1.272 to 1.304
     -
     -

The means are sign-off's clock arrival figures for ``func`` (run r14). They
start at the SDC's ``sg13g2_buf_4`` that drives the clock port, so they
include that buffer and the port net, which the chip replaces with its own
driver. Every port budget of the interface description counts from the mean
arrival at the registers of its clock, and the SDC writes that mean as the
clock pin of the reference register. The chip must balance the clock of each
neighbour register against the block's clock pin with that mean, less the
SDC's driver, as the pin's insertion delay, not the minimum or the
maximum. Whatever skew remains between the two comes out of the budget of
the interface (3.3, 4.2, 5.0 or 16 ns). The timing arcs of the models
already contain the insertion delay, so a chip timing run with them needs
no further latency on the block.

Release 1.2 has a leaner clock tree than release 1.1 (run r12), so a chip
that was balanced against release 1.1 must be balanced again. At slow the
means moved by -0.033 ns on ``core_clk``, -0.081 ns on ``bus_clk`` and
+0.213 ns on ``tck``, and each clock has another reference register. The
spread of ``core_clk`` at slow fell from 1.391 to 1.215 ns. In release 1.1
the tree builder had put two sg13g2_buf_16 on the inverted ``tck`` net
that clocks ``tdo`` and ``tdo_en``, which then came 0.49 to 0.62 ns after
the rising-edge ``tck`` registers at slow. In release 1.2 the inverter
drives the two registers directly, and they come 0.13 to 0.27 ns after.

The ``bus_clk`` figures include the buffers that the flow places behind the
bus clock mux so that the bus registers match the core registers in scan
shift (flow/bus_clock.tcl, 8 buffers, 0.79 ns at slow on the placed tree
of run r14, as in release 1.1). They delay ``bus_clk`` in every mode, and
both bus neighbours balance against that.

Resets
------

The core and bus resets are sampled by plain flops of their domain's
``sfe_reset_sync`` (rtl/sfe_reset_sync.sv), three for the core and two for
the bus. The bus has port registers only, so the third stage has no load
there and synthesis removes it. Assertion is synchronous, so these resets
act only while their clock runs. ``trst_n`` is asynchronous.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While it is low
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``core_clk`` runs
   * - ``bus_rst_n``
     - 4 ``bus_clk`` cycles
     - ``bus_clk`` runs
   * - ``trst_n``
     - 40 ns
     - ``tms`` is 1 when it rises

The specification (Resets) derives these lengths and gives what each reset
does alone, and the interface description (Resets at the ports) the cycle at
which the ports close and open.

* The resets are independent. They can be applied in any order or
  together, and each acts only in its own domain.
* All three are applied at power-up. ``trst_n`` is the only reset of the
  test-mode register, which powers up unknown and, while it is 1, bypasses
  the reset synchronizers and lets ``scan_en`` switch the clock muxes to
  ``tck``. A chip that does not use the block's TAP ties ``trst_n`` low.
* ``scan_en`` is 0 in every use but scan shift, and ``scan_in`` is then
  unused.
* In test mode the core and bus resets bypass their synchronizers. They
  reach the registers with an asynchronous reset at once, also with the
  clocks low, and those with a synchronous reset (``spec_tready``, the
  result stream's output registers and the event bus stages) at a capture
  pulse of their own clock; registers without a reset keep their value.
  The interface description gives this (Scan, row "Reset test"), and the
  scan protocol uses it (doc/scan.rst).

Streams and event bus
---------------------

The event bus passes 72 bits from ``evt_in`` on the west edge to
``evt_out`` on the east edge through three registers on ``bus_clk``: a word
at ``evt_in`` at edge n is taken by the east neighbour at edge n + 3, in
modes ``func`` and ``bist``. Both neighbours count on exactly that latency,
so both must run on the same ``bus_clk`` as the block, with 5.0 ns each side
of the 10 ns period counted from the bus registers' mean arrival. The bus
never looks at the data, and the core clock, the core reset and ``trst_n``
do not reach it. A bus reset makes ``evt_out`` 0 from edge a3 of the reset
through edge r5 of its release, as the interface description counts them
(Resets at the ports). In the
test modes the bus registers are part of scan chain 0, and the latency holds
only in ``func`` and ``bist``.

The spectrum stream (north, the block is the slave) and the result stream
(east, the block is the master) are 32-bit AXI4-Stream on ``core_clk``, with
3.3 and 4.2 ns budgets. Their packets are given in the specification
(Packets) and their behaviour at the pins in the interface description. Two
rules bind the neighbours:

* After every core reset, power-up included, the histogrammer sends a NULL
  packet (header 0x00 with ``tlast``) before the first packet that it wants
  taken. Ingest drops every beat through the first ``tlast`` after the
  reset, so the NULL packet ends whatever packet the reset cut.
* A result packet cut by a core reset ends without ``tlast``. The result
  receiver must be reset with the block and drop the partial packet, since
  the block sends no marker.

After a memory BIST run the references, parameters and Gram sets must be
loaded again (test register map, Contents after a run).

Obstructions and edges
----------------------

The abstract (regent_sfe.lef, ``write_abstract_lef -bloat_occupied_layers``)
obstructs Metal1 to TopMetal2 over the whole outline, so no layer is left for
chip routing over the block, and the chip reaches it only at the pins and
taps. In the layout itself TopMetal1 and TopMetal2 carry only the grid,
about a sixth of their area, and signals run on Metal2 to Metal5 (run r14:
no signal wire on TopMetal1 or TopMetal2 in the routed database). The free
TopMetal2 between the strap pairs is not offered, because the abstract does
not show it.

The 30.24 um margin between the outline and the core holds no cells, the
grid reaches at most 0.63 um into it, and it carries the signal routes
between the pins and the core on Metal2 to Metal5. The block needs no
keep-out beyond its outline: the abstract's obstruction reaches the outline
on every layer, and the chip's router keeps its own spacing to it. The pins
need room outside each edge for their escape, 107 pins in 133.56 um on
Metal3 on the east edge being the densest.

Not covered, and estimates
--------------------------

What the views do not carry, besides the caveats of the hand-off views note:

* The timing models cover ``func`` only. Scan shift, capture and BIST must
  be timed at the chip with the block flat (``regent_sfe.v`` and the corner
  SPEF), with the chip's mode constraints and the block's
  ``regent_sfe_<mode>.sdc`` applied under the block's instance path. That
  file carries the case analysis on ``scan_en`` and on the test-mode
  register, which SCAN_CTRL sets inside the block and no chip port can fix.
  In shift every block port is budgeted against ``tck`` with 16 ns input and
  output delays, which the chip's paths between its scan pads and
  ``scan_in`` and ``scan_out`` must fit. In capture and BIST the port
  budgets are those of ``func``.
* There is no power view or current model. The chip's drop analysis has the
  figures above and the tap positions only.
* The GDS has no metal fill, so the chip's fill must cover the block.
* The block's TAP has no boundary register. Chip boundary scan and the way
  the chip reaches this TAP are the chip's.
* The IDCODE is 0x15FE0001 in release 1.2 and 0x25FE0001 in release 1.3.
  Its manufacturer field is 0 and fixed in the layout (test register map,
  IDCODE).

Figures that rest on estimates:

* Power comes from zero-delay activity, so glitch power is left out. The
  macros' power is their datasheets' typical energy per access, 2.1 times
  the Liberty models' figure in the BIST run (26.37 against 12.71 mW) and
  5.5 times in the fitting run (12.97 against 2.36 mW) in run r14. The
  BIST run's power is its average over the whole test, and in the first
  37 us of March C-, when all 14 macros run together, the block draws more
  (specification, Power).
* The drop is static, with ideal sources at the tap stubs. The source
  points in signoff/regent_sfe.toml are copied from the power_sources.toml
  that flow/pdn.tcl writes, and must be copied again if the taps move.
* The corner parasitics, and with them the insertion delays, scale the
  nominal extraction's capacitance (hand-off views note, Parasitics).
* The fast model mixes the cells at -40 C with the SRAMs at -55 C.

Release 1.3
-----------

Release 1.3 is the functional ECO of run r19 on that run's rebuild of
release 1.2 (runs/r19_release_1_3.rst). Its pins, pin order, outline,
supply grid and taps, and the placement of every cell of release 1.2 are
those of release 1.2 (sign-off's frozen group: 0 changes), and the logic
behind the pins lies where the tables above give it. The figures below
are scripts/integration_figures.py on release 1.3's folders
(runs/r19_integration_figures.txt); where this note gives another figure
for run r14 or r15, release 1.3's is this one.

.. list-table:: Release 1.3 (run r19) against release 1.2.1 (runs r14 and r15)
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - Release 1.3
   * - BIST window: power, drop VDD, VSS
     - 108.13 mW, 0.513%, 0.525%
     - 108.06 mW, 0.516% (6.19 mV), 0.521% (6.25 mV)
   * - BIST window at 1.25 times: VDD, VSS; left for the chip
     - 0.64%, 0.66%; 1.36% (16.3 mV) and 1.34% (16.1 mV)
     - 0.645%, 0.651%; 1.36% (16.3 mV) and 1.35% (16.2 mV)
   * - Current per rail at the peak, and at 1.25 times
     - 90.1 mA, 112.6 mA
     - 90.0 mA, 112.6 mA
   * - Fitting window: power, drop VDD, VSS
     - 67.59 mW, 0.315%, 0.316%
     - 67.57 mW, 0.316%, 0.315%
   * - Whole fitting run: block, clock network
     - 66.01 mW, 15.38 mW
     - 65.98 mW, 15.38 mW
   * - Current density, BIST and fitting windows
     - 24.0%, 15.0%
     - 23.6%, 15.0%
   * - ``core_clk`` insertion delay, slow and fast; mean at the registers
     - 1.781 to 2.996, 0.744 to 1.270; 2.658, 1.098 ns
     - 1.778 to 2.990, 0.742 to 1.268; 2.650, 1.095 ns
   * - ``bus_clk`` insertion delay, slow and fast; mean at the registers
     - 2.549 to 2.802, 1.107 to 1.229; 2.814, 1.203 ns
     - 2.550 to 2.805, 1.112 to 1.219; 2.832, 1.205 ns
   * - ``tck`` rising-edge registers, slow and fast; mean at the registers
     - 2.670 to 2.775, 1.183 to 1.237; 2.876, 1.259 ns
     - 2.670 to 2.776, 1.183 to 1.236; 2.876, 1.259 ns
   * - ``tdo`` and ``tdo_en`` after the falling edge, slow and fast
     - 2.900 to 2.944, 1.272 to 1.304 ns
     - the same
   * - Reference registers in the SDC (``core_clk``, ``bus_clk``, ``tck``)
     - ``u_engine.g_lane[3].u_lane.chain_shift_q``, ``u_event_bus.entry_q[44]``, ``u_tap.dr_q[95]``
     - ``gram_op_data[21]``, ``u_event_bus.entry_q[38]``, ``u_tap.dr_q[38]``
   * - Bus clock delay buffers
     - 8, 0.79 ns at slow
     - the same (release 1.2's tree stage, run r19)
   * - IDCODE
     - 0x15FE0001
     - 0x25FE0001

The means at the registers moved by at most 0.018 ns (``bus_clk`` at
slow), so a chip balanced against release 1.2 is off by that much, which
comes out of the interface budgets as above. The reference registers of
the SDC changed; the chip reads them from release 1.3's SDC.

