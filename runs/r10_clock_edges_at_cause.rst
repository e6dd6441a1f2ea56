r10: clock edges at their cause, and make signoff from a clean checkout
=======================================================================

This run is ``make signoff`` in a fresh clone of the repository with an
empty build folder, the RTL of the freeze (a0ba48b), and THREADS pinned
(10 for the stages up to the bus tree, 12 from global route on; see below).
It started at commit c2c30e2 and restarted twice in the same folder, each
time after the global-route stage had stopped:

* At c2c30e2 the global route stage stopped inside its first repair with
  GRT-0183 (heap underflow in 3D maze routing) on ``net19138``, a net that
  repair_design had just made: a new sg13g2_buf_4 at (785.7, 444.0) um
  driving the BIST data-in registers of Gram a1, below the rows, and of
  Gram a0, above them. The net must leave its bounding box to go round the
  rows. The error repeats exactly for the same input.
* At 979319e the stage caught that error, closed the incremental routing
  and routed every net again from scratch; that full route stopped with
  GRT-0171 (invalid index for position).
* At a54a234 repair_design runs on the placement estimate ahead of the full
  global route, and each later repair block that meets GRT-0183 is closed
  and legalized, the stage going on with the error listed in
  reports/6_global_route_errors.txt. The clone was pulled to that commit
  and make run again: only the global route stage and those after it ran
  again, since the stages before read files whose content had not changed
  (their stamps hash their inputs). Commits 16a856d (slew, load and
  fanout repaired once more after each ECO round's last hold repair) and
  ac29004 (flow/eco_clock.tcl) were pulled during the global and detailed
  routes, before the ECO started.

The flow that made the database is therefore that of commit ac29004; the
stages up to the bus tree ran at c2c30e2, whose inputs to them are the
same. The thread count differs between those stages and the later ones.

Causes found on r09 and what changed
------------------------------------

We read r09's databases before changing the flow: its global route
database with global-route parasitics, its routed database with the ECO's
first extraction, and the clock paths of its final database with
sign-off's SPEF.

* Clock edges over 0.28 ns come from the global routes, not from the
  detailed router. The tree stage's estimate ended at 0.221 ns at slow,
  while r09's global route database, timed on its global routes, already
  had 26 clock nets over 0.28 ns, worst 0.751 ns on
  ``delaynet_29_core_clk`` and 0.659 ns on
  ``clknet_7_70_0_core_clock_regs``, all with drivers in the Gram corridor
  and loads below the rows between x 1,500 and 1,900 um. The global route
  stage had no clock step, so these reached the ECO, whose first round
  read 0.597 ns.
* The 1.3 ns of bus_clk port skew is a chain of clock buffers. The path to
  ``evt_out[43]``'s register at the east edge ran from
  ``clkbuf_2_1_0_bus_clock`` at (982, 975) west to (408, 737), back east
  along the Gram corridor through seven split buffers and a max-length
  buffer, to its leaf at (2,201, 627). The tree stage's clock slew repair
  put one buffer halfway between a driver and the centre of all its slow
  loads, which for loads on both sides of the driver is a point between
  them, and each later pass strung another buffer along. Already on the
  placement estimate, before routing, the event bus registers spread by
  0.91 ns above their mean arrival (our reading of r09's 5_shift_hold.odb
  at slow; r10: 0.30 ns).
* Hold at -0.258 ns: the ECO's last round added 13 clock buffers after its
  hold repair, as the r09 record says.

The flow changes:

* Clock edges (flow/clock_slew.tcl): the loads over target are grouped by
  position (each group takes the farthest load and all others within
  150 um of it), and each group gets its own buffer halfway between the
  driver and the group's centre. In the tree stage a buffer driver is first
  upsized along sg13g2_buf_2, _4, _8, _16, before any split.
* Global route: a clock slew step on the global routes, up to three passes,
  each in its own incremental routing, ahead of the timing repair, which
  then times the new buffers. repair_design moved ahead of the full route,
  on the placement estimate (see above).
* ECO: each round puts its clock buffers in first, in an incremental
  routing of their own, and the timing repair that follows times them;
  after the last hold repair, slew, load and fanout are repaired once
  more. Unchanged cells stay locked around each legalization.

A test of the new ECO round on r09's routed database (two rounds, 4
threads, outside the run) ended with hold +0.013 ns and setup +0.146 ns in
the flow's timing, against -0.284 and +0.046 ns in r09, and one register
output with fanout 10, which led to the repair after the last hold repair.

Results
-------

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - r09 (8 threads)
     - r10
   * - synthesis
     - 55 s
     - 73 s (10 threads)
   * - global placement
     - 328 s
     - 377 s (10 threads)
   * - clock tree, clock edges and repair
     - 545 s
     - 504 s (10 threads)
   * - bus tree and shift hold
     - 232 s
     - 259 s (10 threads)
   * - global route with repair
     - 1,356 s
     - 3,433 s (12 threads)
   * - detailed route with antenna passes
     - 2,435 s
     - 1,935 s (12 threads)
   * - ECO, two rounds
     - 4,277 s
     - 4,847 s (12 threads)

Clock tree. Upsizing first, then splits by group, took the worst clock
load at slow from 0.891 to 0.221 ns on the placement estimate, as in r09,
with 26 drivers upsized and 37 buffers (logs/5_cts.log)::

   clock slew pass 1: worst 0.891 ns before, 22 drivers upsized, 7 buffers added
   clock slew pass 2: worst 0.845 ns before, 0 drivers upsized, 26 buffers added
   clock slew pass 3: worst 0.358 ns before, 4 drivers upsized, 1 buffers added
   clock slew pass 4: worst 0.314 ns before, 0 drivers upsized, 3 buffers added
   clock slew pass 5: worst 0.221 ns before, 0 drivers upsized, 0 buffers added

Global route. With repair_design ahead of the route, the far-load step had
far more to do (538 buffers on 220 nets, against 22 in r09), and the stage
took 57 minutes. The clock step on the global routes did not converge::

   clock slew pass 1: worst 1.010 ns before, 34 buffers added
   clock slew pass 2: worst 1.689 ns before, 32 buffers added
   clock slew pass 3: worst 0.609 ns before, 23 buffers added

Reading the database after it (our script on 6_global_route.odb with
global-route parasitics), the nets still over 0.28 ns ran from a buffer
above the Gram rows at y = 740 um to a single load below them at 542 um.
A split buffer halfway between them lands on the macros and is legalized
back beside its driver, so each pass added a buffer in series and the
tree's branch to the lanes below the rows grew by about 1 ns (a hold path
of the ECO's first extraction passes 15 clock buffers between
``clkbuf_4_10_0_core_clock`` and ``clkbuf_leaf_51_core_clock``). The ECO's
split (flow/eco_clock.tcl) moves such a point to the loads; it came in
before the ECO ran.

.. list-table:: Flow timing, core_clk, slow setup and fast hold (reports/*_clocks.txt)
   :header-rows: 1

   * - Point
     - r09
     - r10
   * - global route, before repair
     - -5.259 / -0.649 ns
     - -6.228 / -0.658 ns
   * - global route, after repair
     - -0.363 / -0.042 ns
     - -0.712 / -0.090 ns
   * - detailed route, extracted
     - +0.156 / -0.017 ns
     - -0.126 / -0.229 ns
   * - after ECO round 1, extracted
     - +0.315 / -0.048 ns
     - +0.044 / -0.209 ns
   * - after ECO round 2, extracted
     - +0.046 / -0.284 ns
     - +0.061 / -0.105 ns (26 endpoints)

Each ECO round (logs/7_eco_round1.log and 7_eco_round2.log)::

   round 1: clock slew worst 0.571 ns, 17 buffers; hold 16 endpoints, 15 buffers, 1 left;
            far loads 61 buffers; 143 new or resized cells, 353 nets routed again
   round 2: clock slew worst 0.295 ns, 5 buffers; far loads 5 buffers;
            35 new or resized cells, 70 nets routed again

The round's hold repair believed its endpoints mended, and the next
extraction found them missing again. The clock buffers of the round's
first step drive new nets, which the resizer times without wire
(EST-0027), and the real wires round the Gram rows make those branches
later. The capture registers below the rows then see their clock later
than the hold repair assumed. This is the same mechanism as in r09, now
before the hold repair instead of after it, and a third round would only
repeat it on fewer nets.

Sign-off (``make signoff``, the sign-off command's run in
build/signoff/regent_sfe of the clone), the groups that do not pass::

   FAIL  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
              u_engine.g_lane[2].u_lane.stage2_index_q[3]$_DFF_PN0_/Q 310.4 fF (at most 300),
              u_engine.broadcast_x[11]$_DFF_PN0_/Q 308.6 fF (at most 300)
   OPEN  slack        70 of 78 items passed
         fail hold/func/fast_1p32V_m40C: -0.080528 ns (at least 0), gram_op_data[19]$_DFF_P_/Q
              to u_collar_gram_b1.bist_din[19]$_DFF_P_/D; 10 of 15545 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.04087 ns (at least 0),
              u_engine.g_lane[2].u_lane.product_ll_q[3]$_DFF_PN0_/Q to
              u_engine.g_lane[2].u_lane.op_index_q[1]$_DFF_PN0_/SCD; 3 of 15545 endpoints miss
   OPEN  clocks       35 of 38 items passed
         fail port_skew/func/slow_1p08V_125C/bus_clk: 0.6835 ns (at most 0.5),
              evt_out[41]$_SDFF_PN0_/CLK at 3.859, mean 3.175; 8 of 144 port registers over

The same hold and capacitance items fail in shift, capture and bist. DRC
passes (3 of 3 items), and the last lines read::

   figures: ... period_ns=8.333 setup_slack_ns=0.19688 hold_slack_ns=-0.080528 ...
   SIGNOFF FAIL regent_sfe (not signed off): 25 passed; failed: electrical; open: slack, clocks;
        not applicable: lock, frozen, rebuilt, levels, faults, record

 The
pending rows that the run read were r09's, whose text the lines above
quote after each item; signoff/pending now holds r10's figures. Design,
bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, sdc, constrained and exceptions pass. The lock check read N/A
in the clone, which sits outside the project's folder tree.

The project's clock slew check, run on the same database beside the
sign-off command::

   FAIL clock_slew 3 clock pins over the limit of 0.280 ns in 4 of 12 mode and corner runs;
        worst 0.346 ns at clkbuf_edge20330/A (func, slow), driven by clkbuf_edge19561/X

.. list-table:: Before and after (sign-off at slow unless stated)
   :header-rows: 1

   * - Item
     - r08
     - r09
     - r10
   * - hold, worst over modes and corners
     - +0.022 ns
     - -0.258 ns (14 endpoints)
     - -0.081 ns (10 at fast, 3 at typical)
   * - port skew, bus_clk
     - 0.336 ns
     - 1.302 ns
     - 0.684 ns (limit 0.5)
   * - worst clock network pin (own check)
     - 0.545 ns, 81 pins over 0.28 ns
     - 0.333 ns, 8 pins over
     - 0.346 ns, 3 pins over
   * - register outputs over 300 fF
     - 26, worst 324.5 fF
     - 0
     - 5, worst 310.4 fF
   * - static drop, VSS and VDD
     - 0.85% and 0.26%
     - 0.34% and 0.33% (layout groups run separately)
     - 0.38% and 0.37%
   * - DRC deck
     - clean
     - clean (layout groups run separately)
     - clean (3 of 3 items, 3,590 s)

r09's layout groups (placement, macros, grid, routing, antenna, power, ir,
drc and lvs) were run on its final database after r09's record landed
(``signoff run --only`` with its own output folder, 2 cores); all passed,
DRC included, which covers the TopMetal2 tap stubs of the new grid.

Picture: the routed block (r10_routed_layout.png, flow/image.tcl).

Left open or unchecked
----------------------

* Hold, port skew, the five register outputs and the three clock pins stay
  open (signoff/pending). They share one cause: the tree builder clusters
  sinks on both sides of the Gram rows, and every repair after it buffers
  the resulting branches in series. A tree built per side of the rows, or
  with the rows as obstructions, is the next change; it was not tried.
* The ECO's hold repair times the clock nets that its own first step made
  without wire. Reading global-route parasitics for them under the
  extracted wires was not tried, since placement estimates there stopped
  repair_timing with GRT-0703 in r09.
* The global route stage no longer runs repair_design on its own routes;
  its far-load step (538 buffers) took that work over, and the stage took
  57 minutes against 23 in r09.
* The global route stage sources flow/clock_slew.tcl without listing it
  among its stamp inputs; a change there reruns the tree stage, whose
  database then reruns global route.
* The sign-off command ended with this line, and wrote runs/signoff.csv:
  ``SIGNOFF FAIL regent_sfe (not signed off): 25 passed; failed:
  electrical; open: slack, clocks``. Setup slack is +0.197 ns and hold
  -0.081 ns (its figures line). Electrical fails rather than stands open
  because the pending rows that the run read were r09's, which had none
  for it.
* Own checks run on r10's database beside the sign-off command: clock_slew
  (fails, above), utilization (52.12%), chains (8 chains of 879 flops, file
  and netlist agree) and tm2_spacing (8.000 um), and current_density in
  make signoff's own pass (33.9% of the LEF limit at VSS Metal1, 62.8% in
  r08). scan_sim, bist_sim, xsim, netlist_cases, phys_cases, ir_second,
  floorplan and views_cases had not finished.
* A ``make check-scan`` started in the clone for those own checks, with
  the Makefile of commit ac29004, found the ECO stage's stamp changed (the
  running make had parsed the Makefile before ac29004 added
  flow/eco_clock.tcl to the stage's inputs) and began the ECO again. It
  was stopped in its first extraction. 7_eco.odb, 8_final and the views
  are those of the run, but logs/7_eco.log and logs/7_eco_round1.log were
  overwritten; the round 1 lines above were read before that. The
  stamp's date was set back, so that make does not rebuild from it.
