r01: trial synthesis and the choice of mapping
==============================================

The first synthesis of the full RTL (top and units of f7a7f77 with the engine
of the working tree that became 0231cec) was taken through placement three
times to choose how synthesis keeps registers and how ABC maps. Each run used
``make place`` with its build folder under build/flow_work and 4 threads.

Cell count
----------

With registers kept apart and delay mapping (the chosen setting), Yosys
reports 97,241 cells, of which 49,562 are buffers and ties that ABC and the
tie mapping add. The floorplan removes the ABC buffers, so the design has
47,679 cells without buffers and ties, 6,906 of them flops, and 14 macros.
That is about 1.5 times the planned 32,000 cells, and 6,906 flops against the
plan's 4,200 to 5,300. The floorplan sizes the die from these figures:

::

   CORE SIZE
     cells 47667, of which 6906 flops counted as sg13g2_sdfrbpq_1 (63.5 um2)
     cell area 828994 um2, macro area 620685 um2
     core at 52%: 2787845 um2

With mapping to the period, the same RTL gives 41,735 cells without buffers,
so about 6,000 of the cells come from the faster mapping.

Merged registers
----------------

The first flat run missed setup by 5.3 ns after placement. Its worst paths all
started at one register:

::

   Startpoint: u_engine.g_lane[0].u_lane.chain_load_q$_DFF_PN0_
   Endpoint: u_engine.g_lane[5].u_lane.chain_in[39]$_DFF_PN0_
     ... fanout4867/X (sg13g2_buf_1) ... 13.07 data arrival time
                                 -5.35   slack (VIOLATED)

read_slang flattens the design unless it is told to keep the hierarchy, and
the optimization that follows merges every register whose inputs are equal.
The eight copies of each lane control register became one flop in lane 0
that drives all lanes, and 607 registers disappeared this way (6,299 flops
against 6,906). Synthesis now reads the RTL with its hierarchy, optimizes each
module, marks the registers keep, and only then flattens. The keep attribute
is removed once the flops are mapped.

Mapping for delay
-----------------

With ABC's mapping target set to the clock period, ABC sees no wire or
fanout delay and recovers area on any path that meets the period in its own
model, which leaves ripple adders on the lane chain. The script in
flow/abc.script maps for the least delay and then buffers and sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers
     - ABC
     - Cells without buffers
     - Flops
     - core_clk WNS (ns)
     - core_clk TNS (ns)
   * - r01_flat
     - merged
     - period target
     - 41,005
     - 6,299
     - -5.345
     - -1046.6
   * - r01_kept
     - kept apart
     - period target
     - 41,735
     - 6,906
     - -2.830
     - -737.7
   * - r01_delay
     - kept apart
     - least delay
     - 47,679
     - 6,906
     - -1.372
     - -233.6

Slack is at the slow corner after detailed placement and repair_design, with
ideal clocks and no timing repair. bus_clk and tck met in every run. An area
script (ABC's &nf mapping) gave the same count as the period target (40,696)
and was not placed.

Lane count
----------

We keep LANES at 8. The count depends more on the mapping than on the lane
count. Yosys's stock synth and ABC's area mapping, on RTL commit 4001e07 with
the slow Liberty, give 33,758 cells (600,300 um2), near the plan's 32,000,
but with ripple adders that do not meet the clock. The delay mapping that
meets it gives 44,958 cells without buffers and ties (r03). A lane costs about
4,200 cells in the delay mapping, so 6 lanes would come to about 36,600 and
would be nearer 32,000 by that count. We do not take that step. At 6 lanes a
bank holds 768 words, which needs the 1024x16 macro, the Gram word layout
changes, and the iteration schedule of the specification no longer holds, so
the memory list, the model and the RTL would all change while the count would
still be 14% over. The departure from the nearest-count rule is listed as
open in the README.

Open
----

Hold at the fast corner (-0.31 ns) is before the clock tree and is not
repaired at this stage.
