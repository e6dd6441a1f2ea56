Regent-SFE timing constraints
=============================

Regent-SFE has three mutually asynchronous clocks, each defined on its own
port. The core and bus clocks each pass a clock mux (``u_core_clock_mux``,
``u_bus_clock_mux``, both sg13g2_mux2_2) that selects ``tck`` when test mode
and ``scan_en`` are both 1, so in scan shift every scanned register runs on
``tck``. The TAP registers sit on the bare ``tck`` tree in every mode.

One SDC serves the flow and all four sign-off modes. The flow reads it with
no mode set and so leaves ``scan_en`` and test mode free. Both clocks then
reach the registers behind the muxes, and one run repairs functional and
shift paths together. Sign-off reads the same file once for each mode and
corner, with ``SIGNOFF_MODE`` naming the mode, and holds ``scan_en`` and
test mode by case analysis.

.. list-table::
   :header-rows: 1

   * - File (flow/constraints/)
     - Content
   * - ``regent_sfe.sdc``
     - the file that the flow and sign-off read; it sources the four below
       in order
   * - ``clocks.sdc``
     - mode selection, clocks and uncertainty, driving cell and load,
       derates
   * - ``modes.sdc``
     - case analysis of each mode
   * - ``ports.sdc``
     - port budgets by interface, from the mean clock arrival
   * - ``crossings.sdc``
     - bounds on the crossings between ``tck`` and ``core_clk`` and on the
       reset ports

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``core_clk``
     - ``core_clk``
     - 8.333
     - 0.25
     - 0.05
   * - ``bus_clk``
     - ``bus_clk``
     - 10.0
     - 0.30
     - 0.05
   * - ``tck``
     - ``tck``
     - 40.0
     - 1.20
     - 0.05

Setup uncertainty is 3% of each period. Every input, the clock ports
included, is driven by sg13g2_buf_4, every output carries 20 fF, and cells
and nets are derated by 5% early and late. Clocks are propagated once
``::clock_tree_built`` is set.

Clock transition
~~~~~~~~~~~~~~~~

Every pin of the clock network is limited to 0.28 ns of transition by
``set_max_transition -clock_path`` in ``clocks.sdc``, in every mode and at
every corner. The limit is sign-off's typical-corner limit on clock pins,
150 ps, carried to the slow corner:

* At equal input transition and load, the slow library's sg13g2_buf_4 and
  sg13g2_buf_8 have 1.54 times the typical output transition rising and
  1.64 times falling (load indices 0.19 to 2.4 pF).
* Slow extraction scales capacitance by 1.12 and typical by 1.0.
* 150 ps x 1.64 x 1.12 = 0.276 ns, which we round to 0.28 ns.

The registers' setup and hold tables have their first index step at
0.516 ns of clock transition, so at 0.28 ns and below the checks stay in
the tables' first interval. The tree reached 0.545 ns at slow in run r08,
at an antenna diode on a clock net, with no limit set. The flow sizes up
clock drivers until their loads are 20% inside the limit after the tree,
and splits their loads behind new buffers after the tree, on the global
routes and in every ECO round but the last (flow/clock_slew.tcl). In the
ECO a split whose halfway point falls on a macro gets an sg13g2_buf_16
on the way round the macros: just past the end of the block of macros
that the point falls on, on the side that gives the shorter way, so that
each half of the detour has a driver of its own (flow/eco_clock.tcl).
The last ECO round adds no clock buffer, so that its hold repair reads
every clock net extracted. A round from ``eco(rounds)`` on is the last
only when no clock pin on its input's extraction is over the limit;
otherwise it runs the clock step, and up to ``eco(clock_rounds)``, two,
rounds follow ``eco(rounds)`` (flow/eco_round.tcl). Runs r09 to r11 still
left 8, 3 and 1 pins over the limit, each on a branch whose driver stood on
one side of the Gram rows and whose loads stood on the other, so that its
wire went round the rows. Since run r12 the core clock's tree is built per
side of the rows (flow/clock_sides.tcl): the sinks are split at the
corridor onto two taps in the centre gap, and no clock branch crosses the
rows (worst clock network pin 0.189 ns at slow in run r12). The project's
clock slew check reads every clock network pin at each corner and mode and
fails on a pin over the limit.

Clock tree
~~~~~~~~~~

The tree is built to the transition limit at the slow corner with 20% in
hand, 0.224 ns, so that routing and the later repairs have room. Each
buffer size then carries a fixed load, which we read from the slow
Liberty at 0.174 ns of input transition on the rising output, the slower
edge:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load at 0.224 ns, slow
     - Input pin, slow
   * - sg13g2_slgcp_1 (clock gate)
     - 33 fF
     - 4.6 fF
   * - sg13g2_buf_2
     - 67 fF
     - 2.4 fF
   * - sg13g2_buf_4
     - 131 fF
     - 3.5 fF
   * - sg13g2_buf_8
     - 267 fF
     - 8.0 fF
   * - sg13g2_buf_16
     - 531 fF
     - 16 fF

A register's clock pin is 2.75 fF at slow, and the estimate of clock wire
is 0.16 fF/um at slow (the platform's 0.145 fF/um times 1.12).

* Sinks per leaf. At most eight, the Liberty's default fanout limit, which
  sign-off holds on clock nets too.
* Cluster diameter. 60 um. Eight registers in such a cluster take about
  150 um of wire, so a full leaf carries 22 fF of pins and about 24 fF of
  wire. A larger diameter would save few leaves, since the tree builder
  already fills the clusters of the two side nets to 7.3 registers on
  average (run r12: 1,894 registers in 258 clusters below the rows), and
  would add wire that switches every cycle.
* Leaf buffer. sg13g2_buf_4. It carries the 46 fF of a full leaf with
  85 fF to spare, about 500 um of extra wire, which covers a leaf route
  that goes round a macro. sg13g2_buf_2 would leave 21 fF, about 130 um.
  Run r12's leaves were sg13g2_buf_8 and sg13g2_buf_16, which present
  2.3 and 4.6 times the input load of sg13g2_buf_4 to the level above and
  draw more internal power for the same sinks.
* Tree buffers. The tree builder places a buffer at every branch point
  and at least every 100 um along a branch (``cts(buffer_distance)``), so
  a tree buffer drives at most two branches of about 100 um each and the
  buffers or leaves at their ends: 32 fF of wire and at most 64 fF of
  inputs. That is within sg13g2_buf_4's 131 fF, but a register sits 16
  tree buffers below the clock port, and with sg13g2_buf_4 there its
  latency reached 3.0 ns at slow. Built so on run r12's placement, the
  tree drew 1.6 mW less than with sg13g2_buf_8 at the tree stage, and
  the worst ``res_tready`` path, which counts from the mean latency of
  its port registers, lost 0.21 ns of setup when the database was read
  again with the tree built (-0.155 against +0.055 ns); the stage's own
  repair ended at +0.002 against +0.085 ns. The
  tree buffer is therefore sg13g2_buf_8 (``cts(tree_buffer)``). Each
  side's root is the sg13g2_buf_16 tap in the centre gap
  (flow/clock_sides.tcl).
* Levels. Each side holds about 2,000 registers in about 270 leaves. The
  H-tree halves its region until a branch feeds at most eight leaves,
  which takes six levels, and a register sits 11 to 12 buffers below its
  side's tap (tree builder log, ``Path depth``).
* Gated nets. A clock gate carries only 33 fF, two leaf buffers and about
  150 um of wire, and the gates stand up to a few hundred um from their
  registers. Every gate therefore drives one sg13g2_buf_8 beside it, which
  drives the gate's leaves: up to five sg13g2_buf_4 (17 fF) for a group of
  40 registers, with room for 1,500 um of wire. The registers behind a gate
  are split by position into groups of at most eight, one leaf each
  (flow/clock_gated.tcl). The tree builder gave a gate of 40 registers an
  H-tree of 15 buffers, since it halves such a net down to five sinks
  and buffers every level (run r12: 777 buffers on the 76 gated nets, by
  the tree builder's log). Release 2.0 adds 17 gated nets, one per BIST
  collar and March sequencer, of 37 to 185 registers. With
  place(gate_centroid) their gates are moved to the centroid of their
  registers before legalization, since the enable, which reaches every
  collar, had pulled them up to 800 um away.
* Dummy loads. The tree builder adds them where a branch has fewer
  leaves than its sibling, to balance the pair. They stay: they draw
  about 0.2 mW at the tree stage and hold the skew between siblings.
* Nets left to their driver. A net of at most eight loads that lie, with
  the driver, within one cluster diameter needs no tree. The inverted
  ``tck`` net of ``tdo`` and ``tdo_en`` is such a net: given to the tree
  builder, it got two sg13g2_buf_16 in run r12 (0.24 ns of delay, and the
  0.518 ns of ``tck`` port skew at ``tdo``).
* Edge buffers. After the tree, registers more than 150 um from their
  net's driver move behind a leaf buffer of their own, a net over the
  fanout limit is split into leaves, and a driver whose loads are over
  0.224 ns is sized up or has its far loads split behind a new buffer
  (flow/clock_slew.tcl), at the tree stage, on the global routes and in
  each ECO round but the last.

These choices are ``cts(lean)`` in flow/setup.tcl. We built the tree
stage with them on run r12's placement and read it with placement
parasitics at the typical corner, the clocks at their periods and 0.1
activity at the inputs (OpenSTA's report_power, an estimate; sign-off's
figure comes from the workload):

.. list-table::
   :header-rows: 1

   * - Tree stage on r12's placement
     - Run r12's tree
     - ``cts(lean)``
   * - Clock buffers (sg13g2_buf_4, _8, _16)
     - 1,867 (0, 1,297, 570)
     - 1,502 (992, 466, 44)
   * - Dummy loads
     - 148
     - 145
   * - Leaf nets, registers a leaf
     - 1,239, 5.8
     - 1,038, 6.9
   * - Clock power estimate
     - 20.2 mW
     - 13.8 mW
   * - Setup, hold after the stage's repair
     - +0.159, +0.020 ns
     - +0.085, +0.007 ns
   * - Delay cells placed by the stage
     - 1,063
     - 833

``cts(lean)`` is on by default since release 1.2 (run r14), and
``CTS_LEAN=0`` builds release 1.1's tree.

Modes
-----

The test-mode register (``test_mode_q`` in ``u_tap``) is not scanned.
Synthesis names it after its output net ``test_mode`` and puts the cell type
into the instance name, so ``modes.sdc`` finds the register as the driver of
that net and stops with an error if there is not exactly one.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Test mode
     - Clock of the core and bus registers
     - Data ports timed against
   * - ``func``
     - 0
     - 0
     - own clock
     - own clock
   * - ``shift``
     - 1
     - 1
     - ``tck`` through the muxes
     - ``tck``
   * - ``capture``
     - 0
     - 1
     - own clock
     - own clock
   * - ``bist``
     - 0
     - 0
     - own clock
     - own clock

The ``bist`` mode has the same constraints as ``func``. BIST access is a
state of the collars and of A_BIST_EN, not of a pin that can be held, and
the functional and BIST pins of every macro are timed in both modes. The
mode exists for the power workload. In ``capture`` the reset synchronizers
are bypassed, so the reset ports reach the registers' asynchronous reset
pins directly and the port-facing registers' synchronous resets through
their data inputs.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. ``ports.sdc``
sources the sign-off tool's ``sdc.tcl`` and takes each clock's reference
from ``at_mean_arrival``, which gives ``-clock`` alone before the tree and
adds a ``-reference_pin`` after it. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - In ``shift``
   * - spectrum stream
     - ``spec_tdata``, ``spec_tvalid``, ``spec_tlast``, ``spec_tready``
     - ``core_clk``
     - 3.3
     - ``tck``, 16
   * - result stream
     - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - ``core_clk``
     - 4.2
     - ``tck``, 16
   * - event bus
     - ``evt_in``, ``evt_out``
     - ``bus_clk``
     - 5.0
     - ``tck``, 16
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 16
     - ``tck``, 16
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``tck``
     - 16
     - ``tck``, 16
   * - resets
     - ``core_rst_n``, ``bus_rst_n``, ``trst_n``
     - asynchronous
     - bound, see below
     - same

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck`` and
sampled by the tester on the rising edge, so they have 20 ns less the 16 ns
budget and 1.2 ns of uncertainty, that is 2.8 ns, for clock to output, the
port buffer and the skew against the mean arrival.

Exceptions
----------

There is no false or multicycle path inside a clock. Every exception lies
between clocks or starts at an asynchronous port.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay 40 -ignore_clock_latency`` between ``tck`` and
       ``core_clk``, both directions, with ``set_false_path -hold``
     - The BIST request and done are levels through two-stage
       synchronizers. The status words are captured only while the
       synchronized done is high, and one TCK period of bound keeps them
       ahead of done, which needs two. The bound also covers the scan ports
       in the modes where the chains do not shift.
   * - ``set_max_delay 8.333`` from ``core_rst_n`` and ``10.0`` from
       ``bus_rst_n``, with ``set_false_path -hold``
     - In ``func`` and ``bist`` each port reaches only the first stage of
       its reset synchronizer. In test mode it reaches the asynchronous
       reset pins directly and the port-facing registers' synchronous
       resets through their data inputs, and the tester changes it only
       with the clocks stopped.
   * - ``set_max_delay 40`` from ``trst_n``, with ``set_false_path -hold``
     - TRST clears the TAP asynchronously and is released with TMS high,
       so no register changes at the release edge.
   * - case analysis on ``scan_en`` and the test-mode register
     - as in the modes table
   * - ``set_false_path -hold`` from ``bus_clk`` to ``tck``, in the flow's
       view only (mode ``flow``, no sign-off mode and no hand-off view)
     - With scan enable and test mode free, both clocks pass the bus clock
       mux at once, and a ``bus_clk`` launch at chain 0's bus registers
       meets a ``tck`` capture at the lockup latch behind the same mux. The
       mux passes one clock in every mode, so no mode has that pair; in run
       r20 it read -0.024 ns of hold at fast in the flow alone and stopped
       the ECO stage's final reading.

Sign-off's crossing entries list the BIST request and done synchronizers,
the status words as qualified by the synchronized done, test mode as
static, the core and bus resets as reset synchronizers in ``func`` and
``bist`` and as direct resets in the test modes, and TRST.

Use in the flow
---------------

* ``design.json`` names ``flow/constraints/regent_sfe.sdc`` as the flow SDC.
  A stage that depends on the SDC must also depend on the four files that
  it sources.
* After clock tree synthesis the flow sets ``::clock_tree_built`` to 1 and
  reads the SDC once more, before timing repair, so that the port budgets
  take their reference pins. OpenSTA cannot replace an input delay that has
  a reference pin, so the SDC is read at most once after the tree in one
  session.
* The chains are stitched after global placement. Once a chain passes
  between a bus register and a core or TAP register, those hops are paths
  between ``bus_clk`` and the other clocks in every mode but ``shift``, and
  ``crossings.sdc`` must bound them like the crossings between ``tck`` and
  ``core_clk``. Chain 0 makes two such hops, from ``scan_in[0]`` into the
  bus registers and from the bus lockup latch into a core register, and
  ``crossings.sdc`` bounds ``tck`` to ``bus_clk`` by 40 ns and ``bus_clk``
  to ``core_clk`` by 8.333 ns, with no hold check.

* ECO rounds. The ECO repairs on extracted wires in rounds, one session
  a round, until a round changes no cell or the last round has run: round
  ``eco(rounds)``, three, or a later one, up to ``eco(clock_rounds)``,
  two, more, while the extraction that a round reads has a clock pin over
  the clock transition limit. Each round ends with up to
  ``eco(fanout_passes)``, two, passes that split a driver that the
  round's antenna diodes put over the fanout limit: its farthest loads,
  as few as bring it within the limit, go behind buffers in groups of at
  most the limit, and the nets are routed and their antennas checked
  again. The stage then passes only if the extraction of its final database
  has no negative setup or hold slack at any corner and no pin over its
  slew, capacitance or fanout limit under the flow's constraints
  (reports/7_eco_final_reading.txt); otherwise it stops with the list.
  A round that still changes cells may go on changing one or two a round,
  so we read the database that the next stages receive instead of adding
  a fourth round. A latch that borrows time reads zero slack and passes.
  On run r12's ECO database the reading passes, and with its threshold
  raised to +0.05 ns (``ECO_FINAL_SLACK=0.05``) it fails on one setup and
  seven hold endpoints.
* Stage clock reports. Each stage writes reports/STAGE_clocks.txt, one
  line a clock and check: the worst slack to three decimals, the total
  and the count of endpoints with negative slack (``failing``), and the
  count of endpoints at exactly zero (``at zero``), which are not misses.
  Under the flow's merged view the chain 0 lockup latch
  ``scan_lockup_0_0`` (on ``tck``) borrows time from the bus register
  before it and reads zero setup slack, so ``tck`` setup shows
  ``wns 0.000 ns`` and ``at zero 1`` at every stage after the tree. No
  sign-off mode has that pair of clocks at the latch (Exceptions, the
  hold exception from ``bus_clk`` to ``tck``).
* Output hold. Every output's external hold is zero. The flow's shift hold
  stage (flow/shift_hold.tcl) sets ``::port_hold_margin`` to
  ``cts(shift_port_hold_margin)``, and ``ports.sdc`` then asks that much
  more hold at the outputs, because output hold in shift falls more than
  at the registers after that stage (Hold margins, below). Sign-off never
  sets the variable.
* Input hold. Every input's external hold is zero. The shift hold stage
  also sets ``::port_input_hold_margin`` to ``cts(shift_input_hold_margin)``,
  and ``ports.sdc`` then asks that much more hold at the inputs (Hold
  margins, below). Sign-off never sets the variable.
* Macro outputs. The SRAM views give ``A_DOUT`` no capacitance limit and
  their tables end at 0.064 pF, which sign-off takes as the limit, so the
  flow sets ``set_max_capacitance 0.064`` on those pins after reading the
  SDC (flow/open.tcl). It is not in the SDC, since the views do not need it.
* Corners. The flow loads the slow, typical and fast libraries, as
  sign-off judges slew and load at all three, and its wire estimates take
  sign-off's capacitance scale of each corner (1.12, 1.0 and 0.88). The
  platform's Metal5 capacitance of 0.086 fF/um is replaced by 0.207 fF/um,
  the value that scripts/fit_layer_cap.py fits to the extracted nets of run
  r08. Long nets run on Metal5, and with the platform's value their global
  route estimate was about half their extracted load.
* Detours. repair_design buffers along a net's Steiner tree, which crosses
  the Gram rows and the reference macros, while the routes go round them.
  After it, at global route and in each ECO round, a load within 20% of its
  slew or capacitance limit gets a buffer beside it, and a driver over its
  limit hands its far loads to buffers beside it (flow/far_loads.tcl).
  Up to run r10 that step looked the timer's pin names up in the database
  directly, which missed every name with escaped brackets, so that no
  register output was among the drivers it buffered; it now maps them
  through the timer and stops on a name that it cannot map.
* Port registers. Sign-off judges the spread of clock arrival over the
  registers behind a clock's ports. In each ECO round but the last, a
  ``bus_clk`` leaf whose ``evt_*`` port registers arrive more than 0.25 ns
  (half the 0.5 ns limit) after their mean moves to the net that feeds the
  nearest on-time port register's leaf, if that net's buffer has room
  under the fanout limit (flow/port_clock.tcl). The leaves of one edge's
  cluster then share the branches that reach it directly.

SRAM input hold
---------------

The macros' address, data and enable inputs need a long hold and have a
negative setup, so their registers stand back from the pins and the flow
repairs hold with delay cells at both corners. The figures below are table
entries of the kit's Liberty at a clock transition of 0.107 ns and a data
transition of 0.062 ns, for rising data (falling data needs less).

.. list-table::
   :header-rows: 1

   * - Pins
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - A_ADDR, A_BIST_ADDR (every geometry)
     - 0.892
     - 0.364
   * - A_DIN, A_BM, A_BIST_DIN of the 64x64
     - 1.032
     - 0.395
   * - A_DIN, A_BIST_DIN of the 512x16 and 256x16
     - 0.720
     - 0.280
   * - A_MEN, A_WEN, A_REN and their BIST twins
     - 0.415 to 0.454
     - 0.204 to 0.212

The setup of the same address pins is -0.776 ns at the slow corner. We read
the scan register's clock to Q and the delay cells' minimum delays with
OpenSTA on single-cell netlists, at a clock or input transition of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Cell
     - Slow (ns)
     - Fast (ns)
   * - sg13g2_sdfrbpq_1, clock to Q into 6 to 16 fF
     - 0.29 to 0.35
     - 0.12 to 0.15
   * - sg13g2_dlygate4sd1_1 into 8 fF
     - 0.26
     - 0.12
   * - sg13g2_dlygate4sd2_1 into 8 fF
     - 0.34
     - 0.16
   * - sg13g2_dlygate4sd3_1 into 8 fF
     - 0.63
     - 0.29

With the clock ideal at the register and the macro, a pin is short by its
hold plus 0.05 ns of uncertainty less 95% of the clock to Q. An address pin
is 0.67 ns short at slow and 0.30 ns at fast, which one sd3 and one sd1
cover with the 5% early derate (0.84 and 0.39 ns). A 64-bit data or mask
pin is 0.81 and 0.33 ns short and takes the same pair. A 16-bit data pin is
0.49 and 0.22 ns short and takes one sd3, and an enable is 0.23 and 0.15 ns
short and takes one sd2. Wire from the standing-back register helps, and
clock skew between the register and the macro adds to or takes from every
figure.

The synthesized netlist of the current RTL (flow/synth.tcl, 85,584 cells
with 6,246 registers) has 1,406 macro inputs driven by registers, on 357
distinct nets, because synthesis merges the equal BIST pin registers of the
collars.

.. list-table::
   :header-rows: 1

   * - Pin class
     - Pins
     - Delay cells a pin
     - Cells
   * - addresses
     - 220
     - 2
     - 440
   * - 64-bit data and mask
     - 768
     - 2
     - 1,536
   * - 16-bit data
     - 320
     - 1
     - 320
   * - enables
     - 84
     - 1
     - 84
   * - A_BIST_EN (no timing arc)
     - 14
     - 0
     - 0

Repaired pin by pin, this comes to about 2,400 delay cells and 37,000 um2,
within the specification's budget of about 2,500 cells. Repaired at the
shared driver nets it falls to about 600. These are estimates from the
Liberty and the synthesized netlist. The measured count comes from the
flow's hold repair after the clock tree, at both corners.

Hold margins
------------

Hold is repaired with delay cells at the tree stage and on the global
routes (``cts(hold_margin)``), in the shift hold stage with the shift
constraints (``cts(shift_hold_margin)``, ``cts(shift_port_hold_margin)``
more at the outputs and ``cts(shift_input_hold_margin)`` more at the
inputs), and in each ECO round on extracted wires
(``eco(hold_margin)``). A margin has to cover what the later stages do to
hold: wires, clock buffers, the bus and port clock steps, and the
difference between the flow's extraction and sign-off's. We derived each
margin from run r12's stage databases, read in ``func`` and ``shift`` with
the flow's constraints, and from its sign-off.

Every delay cell is sg13g2_dlygate4sd3_1, 0.25 ns at fast and 0.59 ns at
slow on its path. Run r12's 1,835 cells, by the stage that placed them
(found by name in the stage databases) and the nearest pin that they
delay:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Tree stage
     - Shift hold
     - Global route
     - ECO
   * - macro address inputs
     - 110
     - 30
     - 0
     - 0
   * - macro data and mask inputs
     - 410
     - 92
     - 1
     - 0
   * - macro enables
     - 0
     - 16
     - 0
     - 0
   * - register scan inputs
     - 480
     - 452
     - 4
     - 7
   * - output ports
     - 0
     - 90
     - 0
     - 0
   * - register data inputs
     - 63
     - 80
     - 0
     - 0
   * - total
     - 1,063
     - 760
     - 5
     - 7

Of the 659 macro cells, 543 sit on BIST inputs, which the collar registers
drive from beside the macro. Sign-off checks hold at the scan inputs in
every mode, so scan paths need cells in ``func`` too. The tree stage
repairs with no mode set, where ``tck`` also passes the clock muxes, so it
already times the core's shift paths. The shift repair then raised every
endpoint between the two margins again: its cells reach 904 endpoints, of
which 587 read 0.05 to 0.10 ns in ``shift`` on the tree stage's database,
among them 431 scan inputs and 127 macro inputs.

How far hold fell from each stage to the final extraction, at fast, over
the endpoints below 0.15 ns at the stage that took no cell later (99th
percentile and worst):

.. list-table::
   :header-rows: 1

   * - From
     - Endpoints
     - To the flow's final extraction
     - To sign-off
   * - tree stage (``func``)
     - 1,284
     - 0.029, 0.088 ns
     - 0.010, 0.062 ns
   * - shift hold stage (``shift``)
     - 1,283
     - 0.029, 0.091 ns
     - 0.009, 0.066 ns
   * - global route
     - 888
     - 0.042, 0.058 ns
     - 0.021, 0.041 ns
   * - detailed route (ECO round 1's reading)
     - 1,314
     - 0.004, 0.023 ns
     - none, 0.004 ns

Counted over every endpoint, with the delays of cells added later taken
off, the tree stage's 99th percentile is 0.051 ns. Sign-off reads about
0.02 ns more hold than the flow's extraction at the median. Every endpoint
with a cell binds at fast; at slow the final worst was +0.19 ns, and a
cell adds 0.59 ns there.

* Tree stage and global route: 0.05 ns, the 99th percentile of the fall
  counted over every endpoint (0.051 ns), rounded down by 1 ps. That
  count takes a cell's delay for its whole effect and so overstates the
  fall; over the endpoints that took no later cell it is 0.029 ns. The
  global route's own fall, 0.042 ns, is within it.
* Shift repair at registers: 0.05 ns, the tree stage's. Both read the same
  core paths, which fell alike (0.029 ns at the 99th percentile from
  either stage), and any wider margin pads them again. Run r12 used
  0.1 ns.
* Shift repair at outputs: 0.21 ns more than at registers. Output hold
  at ``evt_out`` fell by 0.10 ns at the median and 0.26 ns at worst from
  the shift stage to the final database, more than at any register,
  because its registers' clock moved earlier against the mean ``tck``
  arrival that the budgets count from: at the shift stage they arrived
  0.098 ns (median) and up to 0.225 ns after the mean, on the global
  routes 0.016 and 0.207 ns, and at the final database, after the ECO's
  port clock step had moved the latest leaves, 0.017 and 0.024 ns. With
  the registers' 0.05 ns, the outputs ask 0.26 ns. Run r12 used 0.2 ns,
  and every output then had at least +0.093 ns without its cell at the
  final database.
* Shift repair at inputs: 0.15 ns more than at registers. In run r20
  four ``evt_in`` paths missed hold in ``shift`` at fast at sign-off
  (worst -0.013 ns at ``evt_in[44]``, which the shift stage read at
  +0.131 ns). Read with the flow's constraints on r20's databases, the
  path's arrival fell by 0.19 ns from the shift stage to the final
  extraction: the placement estimate gave the 0.14 pF net from the input
  buffer 0.11 ns of wire delay at fast, which the routed net (0.086 pF)
  does not have, and the mean ``tck`` arrival that the input budget counts
  from moved 0.07 ns earlier. The bus register's clock moved 0.01 ns
  earlier. The inputs therefore ask 0.2 ns in all, about the fall less the
  difference between the flow's extraction and sign-off's (0.04 ns here).
* ECO: 0.03 ns. ECO round 1's reading fell at most 0.023 ns to the final
  extraction.

Stepping each endpoint's shortfall before its repair in 0.25 ns cells
gives 1,136 tree and 692 shift cells at run r12's margins (1,063 and 760
were placed), and at these margins 1,136 tree cells and 172 to 205 shift
cells (output margins of 0.20 and 0.22 ns), with no endpoint below zero
at the final extraction or at sign-off. These are estimates on r12's
placement and tree, which count a cell shared by two endpoints twice.
Most of what remains above need
is the cell's step: a repair adds 0.25 ns for a shortfall of a few
picoseconds, and no margin removes that.

The macros are clocked 0.5 ns early at slow (``cts(macro_early)``), which
the read paths set. At fast the same buffers make them 0.20 to 0.30 ns
early, so the macros' hold need follows the SRAM input hold figures above
at that earliness: without their cells at r12's final database the BIST
address and data inputs read -0.055 and -0.036 ns at the median, down to
-0.176 ns at ``u_gram_a1``, the least early macro.

These margins were derived on run r12's tree. They hold for the tree of
``cts(lean)`` as far as run r13 shows. Not read: the typical corner, the
``capture`` and ``bist`` modes, a database between the bus tree and the
shift repair, and a repair with a smaller delay step. Read again with the
flow's constraints, r12's tree stage gives the stage report's core_clk
hold (+0.020 ns) but -0.044 ns on ``tck`` at one scan input of lane 6,
where the report gives +0.020 ns, for a reason not found, so the tree
stage's readings carry that much doubt.

Setup margin at the ECO
-----------------------

Release 1.2 asks +0.15 ns of setup slack at sign-off in every mode. The
ECO's timing repair works to ``eco(setup_margin)``, 0.02 ns in release
1.1, and in run r13 it left res_tready to ``res_tdata[6]`` at +0.058 ns on
its own extraction, which sign-off read as +0.087 ns at slow in ``func``,
``capture`` and ``bist``: an sg13g2_a21oi_1 and an sg13g2_o21ai_1 drove 96
and 32 fF behind the input's 0.60 ns hold delay cell, and nothing sized
them, since the path met the margin. Every other endpoint had at least
+0.249 ns at sign-off.

On the worst core_clk endpoints of runs r12 and r13 the ECO's reading was
0.03 to 0.14 ns below sign-off's and never above it (three endpoints of
r12, two of r13). The flow reads the SDC with ``scan_en`` and test mode
free, so a register behind a clock mux is timed on both clocks' paths, and
its extraction is its own. We allow 0.05 ns for a reading above
sign-off's, which these runs did not show, and repair to 0.15 + 0.05 =
0.20 ns (``ECO_SETUP_MARGIN=0.2``). Paths that the ECO reads between +0.15
and +0.20 ns are repaired though sign-off may already give them the goal;
that costs cells, not slack. Release 1.1 kept 0.02 ns.

Run r14, release 1.2, and a trial of the ECO alone on r13's routed
database read six more endpoints 0.01 to 0.05 ns below sign-off. In the
trial the repair sized the sg13g2_a21oi_1 on the path and sign-off read
+0.249 ns in every mode (runs/r14_release_1_2.rst).
