r05: clock tree, global route and the Gram band
===============================================

This run took the placement of r04 (RTL commit 304c703) through the clock
tree (flow/cts.tcl), global route with antenna repair
(flow/global_route.tcl), detailed route, fill and stream-out, with 8
threads. ``make`` was run with ``-o`` on the last finished stage, because
the RTL in the working tree changed twice during the run and a plain
``make`` would have synthesized again. build/regent_sfe/1_synth.v was
restored to the synthesis of 304c703, whose register and gate names match
every instance of the placed database.

Clock tree
----------

The tree builder ran with clusters of at most 8 sinks (the fanout limit of
the kit's Liberty, which holds on clock nets) and pairs for the macros, so
each macro's A_CLK and A_BIST_CLK sit on one leaf, which the stage checks.
The macro tree is 9 to 10 buffers deep against 13 to 14 for the
registers, so the macros are clocked early. That helps hold at their inputs
and gives the DOUT paths the difference.

::

   Clock net "core_clock_regs"  Sinks 4208  Leaf buffers 584  Path depth 13 - 14
   Clock net "core_clock"       Sinks 104   Leaf buffers 33   Path depth 9 - 10
   delay cells 1897, other hold buffers 5

After the tree the SDC was read again with ``::clock_tree_built`` set,
then setup and hold were repaired at both corners at once (hold margin
0.05 ns). The stage took 182 s.

.. list-table:: Timing after the tree (flow/report_modes.tcl, placement parasitics)
   :header-rows: 1

   * - Mode
     - core_clk WNS (ns)
     - bus_clk WNS (ns)
     - tck WNS (ns)
     - Hold WNS, slow (ns)
   * - func, capture, bist
     - 0.260
     - 2.921
     - 0.972
     - 0.043
   * - shift
     - none
     - none
     - 0.935
     - -0.721

Hold in shift
-------------

In shift every port budget counts from the mean ``tck`` arrival, which the
core tree sets (about 1.27 ns at fast). The bus registers sit on a shorter
tree (0.81 ns), so ``evt_out`` missed hold by 0.31 ns at fast and 0.72 ns
at slow. The flow's own constraints time those ports against ``bus_clk``
and could not see it. The global-route stage now repairs hold once more
with the shift constraints before routing, which found 104 endpoints and
added 164 hold buffers.

Global route
------------

The first global route of the stage's settings had not converged after 18
of 50 congestion iterations. Its congestion report put 4,966 of 5,038
overflow units inside the four Gram macros, evenly over their height, with
capacity 0: nets routed straight across macros that block Metal1 to Metal4.
We counted about 640 nets that span each Gram row (placement puts 2,939
cells in the corridor between the rows, enclosed by the macros) and only
242 that cross both rows. The three gaps beside and between the Gram rows
(671 um together) hold about 1,800 vertical tracks, so capacity suffices
and the router only has to detour.

Neither a zero adjustment on Metal2 and Metal4 in the gaps (4,070 units
left inside the macros after three iterations) nor CUGR (3,177 units of
wire overflow in 9 s) settled it. FastRoute with all 50 iterations did:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          268869        112756           41.94%             0 /  1 / 144
   Metal3          430336        227260           52.81%             2 /  0 / 47
   Metal4          456847         84588           18.52%             1 /  1 / 55
   Metal5          595309        185009           31.08%             3 /  0 / 87
   Total          1751361        609613           34.81%             6 /  2 / 333
   [INFO GRT-0303] Global routing runtime = 00:19:26

The cure belongs in the floorplan: keep the enclosed corridor segments free
of logic that talks to the bands, or give the Gram rows pin edges and
channels that the nets do not have to go around. It was not tried in this
run.

The antenna repair that followed at the global route reran its 633 nets
with the full congestion iterations and had not returned after 17 minutes.
It was stopped, the global route was run again without it (20 min 51 s,
the same 333 units of overflow), and antenna repair was left out.

Detailed route
--------------

The first pass took about 9 minutes. With 30 iterations allowed, the route
would have ended well past the session, so it was started again with four
(``detail_route(end_iteration)`` 3), in 1,858 s for the stage:

::

   [INFO DRT-0199]   Number of violations = 19486.
   [INFO DRT-0199]   Number of violations = 4825.
   [INFO DRT-0199]   Number of violations = 4423.
   [INFO DRT-0199]   Number of violations = 548.
   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0     23      0
   Metal Spacing       25      0     54      0     29
   Short               39      1    361      0     16
   [INFO ANT-0002] Found 286 net violations.

The count was still falling fast, so more iterations should clear most of
it. Wire length is 4.42 m, of which 1.33 m on Metal5.

Final database
--------------

The final stage places fill cells only (89,993), renames the 312 nets that
share a name with their tie cell (Verilog readers reject the pair, which
stopped sign-off's netlist reader on ``tie2``), writes the DEF and the
database, and extracts parasitics with the platform's rules. The GDS is
streamed with the kit's layer map, in 11 s. The layout is in
r05_routed_layout.png: the long horizontal wiring over the Gram band and
the corridor is what the detours cost.

.. list-table:: Timing on the routed database (flow/report_modes.tcl, extracted SPEF)
   :header-rows: 1

   * - Mode
     - core_clk WNS (ns)
     - bus_clk WNS (ns)
     - tck WNS (ns)
     - Hold WNS, slow (ns)
   * - func, capture, bist
     - -6.838
     - 1.931
     - 1.275
     - -0.614
   * - shift
     - none
     - none
     - 0.542
     - -0.614

Hold at the fast corner is -0.559 ns (570 core endpoints). The worst setup
paths start at registers such as ``gram_compare_data[4]`` whose nets go
round the Gram rows (0.38 pF on an x1 output, slews of 2 ns), so they are
wire, not logic. Nothing was repaired after the global route, which is the
first fix: repair design and timing on global-route parasitics, then route.
The clock tree was built without knowing the macros block Metal1 to
Metal4, and branches that cross the Gram rows gained up to 0.9 ns, so the
tree should be rebuilt with ``-obstruction_aware`` or with the registers
kept out of the enclosed corridor.

Not done in this run: antenna repair, timing repair after routing, more
router iterations, and the scan shift simulation. The sign-off run on this
database is build/signoff_full.
