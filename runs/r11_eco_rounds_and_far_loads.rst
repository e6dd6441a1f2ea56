r11: register loads found, an ECO that ends on extracted clocks, and release 1.0
===============================================================================

This run is ``make signoff`` in a fresh clone of the repository with an
empty build folder, the RTL of the freeze (a0ba48b), and THREADS pinned at
11 for every stage. It ran in three make calls in the same clone:

* ``make route`` at commit 2c26fad. Commit 9f46747 (the far-load lookup
  below) was pulled during global placement, before the global route stage
  started, so every stage from global route on read it.
* ``make final views`` after pulling 3963b18 and the commits up to
  da6a7b1 (the ECO changes below, with flow/port_clock.tcl added to the ECO
  stage's inputs), once ``make route`` had ended. Only the ECO and the
  stages after it ran.
* ``make signoff`` after pulling 3f519ec, which changed signoff/pending
  only. The stages found their stamps unchanged and did not run again.

The stamps hash each stage's inputs and settings, and no stage read a
file that changed after the stage had run, so every stage ran with the
inputs of 3f519ec. That commit is release 1.0's. Commit d0392b5 after it
adds the per-side tree below as an option that is off by default.

Causes found on r10 and what changed
------------------------------------

We read r10's ECO database with its SPEF before changing the flow.

* Register outputs over 300 fF. The far-load step (flow/far_loads.tcl)
  takes the pins that the timer reports near their limits and looks each
  one up in the database by name. A register's name such as
  ``gram_compare_data[26]$_DFF_P_`` has escaped brackets in the database,
  so ``findITerm`` returned NULL for every one, and the step skipped them
  without a word. On r10's ECO database 74 register outputs were within
  20% of their capacitance limit at slow and none was found. Among them
  are the March compare and collar output registers that r08 left over
  the limit, which no change since then had reached. The pins are now
  mapped through the timer, and a name that cannot be mapped stops the
  step.
* Hold. r10's last ECO round added five clock buffers ahead of its hold
  repair. The repair read -0.231 ns and left +0.014 ns, timing the new
  clock nets without wire (EST-0027), and the extraction after it read
  -0.105 ns: ``clkbuf_edge20330`` alone took 0.222 ns at fast behind a
  net that goes round the Gram rows. The ECO now runs three rounds, and
  the last adds no clock buffer, so its hold repair reads every clock net
  extracted.
* Clock slew. That same buffer stood at its loads' centre below the rows,
  and the old driver, a buf_8, drove the way round them into its input
  (0.195 pF, 0.346 ns at slow). A split whose halfway point falls on a
  macro now puts an sg13g2_buf_16 beside the driver, which drives the
  detour itself (flow/eco_clock.tcl).
* Port skew. The 72 ``evt_out`` registers sit in one cluster at the east
  edge, but their nine leaves hang on different branches. Eight registers
  behind ``clkbuf_leaf_17_bus_clock`` came from (983, 975) um round the
  rows through seven added buffers and were 0.684 ns late. In the ECO's
  rounds with a clock step, a leaf whose port registers are more than
  0.25 ns after their mean now moves to the net that feeds the nearest
  on-time port register's leaf (flow/port_clock.tcl). On r10's final
  database, in a session with its SPEF, that moved two leaves, removed
  five buffers, and left the 144 port registers within 0.187 ns of each
  other.

Results
-------

.. list-table:: Stage times (11 threads; r10 at 10 and 12)
   :header-rows: 1

   * - Stage
     - r10
     - r11
   * - synthesis
     - 73 s
     - 76 s
   * - global placement
     - 377 s
     - 355 s
   * - clock tree, clock edges and repair
     - 504 s
     - 576 s
   * - bus tree and shift hold
     - 259 s
     - 264 s
   * - global route with repair
     - 3,433 s
     - 2,644 s
   * - detailed route with antenna passes
     - 1,935 s
     - 1,863 s
   * - ECO
     - 4,847 s, two rounds
     - 3,873 s, three rounds
   * - final, stream and views
     - not taken
     - 198, 14 and 417 s

Trial runs of the tree stage and global route shared the machine during
the global and detailed routes and the start of the ECO (below), so those
times are not clean.

Up to the bus tree the stages seem to have given the same result as
r10's at other thread counts: global route's timing before repair read
-6.228 ns setup and -0.658 ns hold in both runs. With the register outputs now found, the far-load step at
global route buffered 275 drivers and 165 nets (663 buffers, 538 in r10).
The clock step on the global routes still did not converge::

   clock slew pass 1: worst 1.010 ns before, 34 buffers added
   clock slew pass 1: worst 0.871 ns before, 30 buffers added
   clock slew pass 1: worst 1.213 ns before, 25 buffers added

.. list-table:: Flow timing, core_clk, slow setup and fast hold (reports/*_clocks.txt)
   :header-rows: 1

   * - Point
     - r10
     - r11
   * - global route, after repair
     - -0.712 / -0.090 ns
     - -0.076 / -0.091 ns
   * - detailed route, extracted
     - -0.126 / -0.229 ns
     - +0.227 / -0.179 ns
   * - after ECO round 1, extracted
     - +0.044 / -0.209 ns
     - -0.133 / -0.324 ns
   * - after ECO round 2, extracted
     - +0.061 / -0.105 ns
     - +0.281 / -0.076 ns
   * - after ECO round 3, extracted
     -
     - +0.281 / +0.026 ns

Each ECO round (logs/7_eco_round1.log to 7_eco_round3.log)::

   round 1: clock slew worst 0.562 ns, 17 buffers, each a split across the rows with a buf_16;
            port clock: 2 bus_clk leaves moved, 4 buffers removed, worst 0.715 ns off the mean;
            hold 40 endpoints, 39 buffers; far loads 106 buffers;
            175 new or resized cells, 319 nets routed again
   round 2: clock slew worst 0.260 ns, 5 buffers; port registers within 0.122 ns of their mean;
            hold 28 endpoints, 27 buffers; 40 new or resized cells, 80 nets routed again
   round 3: last round, no clock step; hold 40 endpoints, 39 buffers;
            40 new or resized cells, 80 nets routed again

Round 1's far-load buffers, timed without wire in that round, cost setup
on the next extraction (-0.133 ns, through ``far_load19023``, a buf_4
driving 0.39 pF), and round 2's sizing took it back. Round 3's
repair_design stopped twice on RSZ-0074 (a global route of ``net10424``
that reaches one of its four pins); the round went on, and the final
extraction has no electrical violation in the flow's report. The one hold
miss left in the flow's own timing, -0.006 ns at ``scan_lockup_0_0/D`` on
tck, has been there in every round, and the sign-off timing below does
not show it.

Before ``make signoff`` the slack, clocks and electrical groups were run
alone on the database (``signoff run --only slack,clocks,electrical`` with
an output folder of its own). All three passed but for the rows that
signoff/pending still held for them, which the command asks to remove, so
those rows went before the full run.

Sign-off (``make signoff``, the sign-off command's run in
build/signoff/regent_sfe of the clone) passed every group::

   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   PASS  electrical   37 of 37 items passed
   PASS  drc          3 of 3 items passed, 2853 s
   figures: ... power_mw=67.356 period_ns=8.333 setup_slack_ns=0.47196 hold_slack_ns=0.051188 ...
   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst hold is +0.051 ns at fast, from lane 3's ``product_hh_q[0]`` to
the scan input of lane 6's ``ref_ren`` register, in every mode. Port skew
at slow is 0.111 ns on bus_clk (144 port registers), 0.195 ns on core_clk
and 0.209 ns on tck. The worst electrical figures are 0.465 ns of slew at
``u_gram_a0.u_macro/A_BIST_DIN[40]`` (limit 0.595 ns) and 50.7 fF on a
Gram ``A_DOUT`` pin (limit 64 fF). Static drop is 0.342% on VSS and 0.343%
on VDD at 67.36 mW. The lock check read N/A in the clone, which sits
outside the project's folder tree, and record reads N/A in a run that
records; the run wrote runs/signoff.csv.

.. list-table:: Before and after (sign-off at slow unless stated)
   :header-rows: 1

   * - Item
     - r09
     - r10
     - r11
   * - setup, worst over modes
     - +0.302 ns
     - +0.197 ns
     - +0.472 ns
   * - hold, worst over modes and corners
     - -0.258 ns (14 endpoints)
     - -0.081 ns (10 at fast, 3 at typical)
     - +0.051 ns
   * - port skew, bus_clk
     - 1.302 ns
     - 0.684 ns (limit 0.5)
     - 0.111 ns
   * - register outputs over 300 fF
     - 0
     - 5, worst 310.4 fF
     - 0
   * - worst clock network pin (own check)
     - 0.333 ns, 8 pins over 0.28 ns
     - 0.346 ns, 3 pins over
     - 0.308 ns, 1 pin over
   * - static drop, VSS and VDD
     - 0.34% and 0.33%
     - 0.38% and 0.37%
     - 0.34% and 0.34%
   * - standard cells (scripts/size_breakdown.py)
     - 56,461
     - 56,717
     - 56,848
   * - verdict
     - no full run
     - SIGNOFF FAIL
     - SIGNOFF PASS

The project's clock slew check on the same database::

   FAIL clock_slew 1 clock pins over the limit of 0.280 ns in 4 of 12 mode and corner runs;
        worst 0.308 ns at clkbuf_edge19660/A (func, slow), driven by clkbuf_edge20446/X

``clkbuf_edge20446`` is a buf_16 that round 2 put beside its driver above
the rows at (1708, 832) um. It drives 0.252 pF of wire round the rows to
``clkbuf_edge19660`` below them, and the next pins are 0.265 and 0.246 ns.
A buffer of the same strength cannot take that wire under 0.28 ns, and the
last round adds no clock buffer by design, so the pin stays open
(signoff/pending). Sign-off's own clock slew items (registers at typical,
150 ps) pass.

Release 1.0
-----------

The release run, ``signoff run signoff/regent_sfe.toml --release`` on the
same database with an output folder of its own (build/signoff_release of
the clone), started once the recorded run had ended and ran beside the
own checks. Its last lines::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC group notes that the kit's extra rules were not run, since this is
a release of over 10,000 cells; the recorded run above ran them (862
rules, clean). The lock check reads N/A in the clone; ``signoff lock`` in
the project's checkout printed ``LOCK PASS`` (0 of 1 locked files missing
or changed).

Trial: a tree per side of the Gram rows
---------------------------------------

Read on r11's tree database with placement estimates, 24 clock nets ran
from a driver on one side of the Gram rows to a load on the other, within
the rows' span in x, all but one on the east set, between x 1,260 and
2,010 um. With cts(sides) set (``make CTS_SIDES=1``; it is off by
default until a full run has taken it through), flow/clock_sides.tcl
moves the core clock's sinks onto two nets behind sg13g2_buf_16 taps in
the centre gap, one just above the rows and
one just below (2,124 sinks above the corridor's centre line, 1,944
below), and the tree builder then builds every net of the clock network
that it is given. It was run on r11's placed database, outside the run, at
3 threads, through the tree stage, the bus tree and global route, and then through
detailed route at 11 threads (0 violations, 24 minutes) with the flow's
extraction and the project's clock slew check on that database.

.. list-table:: Tree per side against r11's tree, same placement
   :header-rows: 1

   * - Point
     - r11
     - per side
   * - clock nets crossing the rows (tree database)
     - 24
     - 0
   * - core_clk register arrival at slow, standard deviation
     - 0.111 ns
     - 0.229 ns
   * - tree stage, setup slow / hold fast
     - +0.041 / +0.038 ns
     - +0.159 / +0.020 ns
   * - delay cells after the tree stage
     - 1,444
     - 1,063
   * - clock step on the global routes
     - 1.010 to 1.213 ns, 89 buffers in three passes
     - 0.277 ns, 1 buffer, then 0.216 ns
   * - global route after repair, setup slow / hold fast
     - -0.076 / -0.091 ns
     - -0.183 / +0.065 ns
   * - electrical violations at global route
     - 61
     - 29
   * - cell area at global route
     - 1,597,983 um2
     - 1,573,403 um2
   * - detailed route, violations
     - 0
     - 0
   * - detailed route extracted, setup slow / hold fast, core_clk
     - +0.227 / -0.179 ns (43 endpoints)
     - +0.219 / +0.059 ns
   * - detailed route extracted, worst clock load
     - 0.562 ns (the first ECO round's clock step)
     - 0.195 ns (own check), no pin over 0.28 ns
   * - detailed route extracted, electrical violations (flow report)
     - 55
     - 27 (Gram data inputs and register outputs)

Without the list of nets (``CTS_SIDE_NET_LIST=0``) the builder treats the
two taps like clock gates and balances below them, but it left 52 gated
nets whose gate drove its tree's root buffer from far away (up to
0.754 ns at ``u_engine.u_update.target_clock``), so the list stays. The
gated trees are not balanced against each other when the nets are listed,
which shows in the wider spread of register arrival, and the hold repair
takes that up. The trial's tree stage, run again from the committed
option (``CTS_SIDES=1``) on the same placed database, gave the same
figures (+0.159 ns setup, 1,063 delay cells, 1,550,150 um2). On the
trial's routed database, before any ECO, the clock slew check passes
(``PASS clock_slew worst clock slew 0.195 ns at clkbuf_leaf_16_bus_clock/A
(func, slow) within the limit of 0.280 ns``) and the flow's timing meets
setup and hold. The trial did not go through the ECO or sign-off; it is
the next run's tree.

Picture: the routed block (r11_routed_layout.png, flow/image.tcl).

Left open or unchecked
----------------------

* The clock slew check's one pin (above) stays open in signoff/pending.
  Its cause, a clock branch across the Gram rows, is what the trial tree
  removes (0.195 ns worst on the trial's routed database); that tree has
  not been taken through the ECO and sign-off.
* The flow's own timing after the ECO reads -0.006 ns of hold at
  ``scan_lockup_0_0/D`` on tck, one endpoint, which every round's hold
  repair left within its margin. Sign-off's timing, one mode at a time,
  reads +0.051 ns as the worst hold, and we did not trace why the flow's
  single SDC with ``scan_en`` free sees that path and sign-off's modes do
  not.
* Round 3's repair_design stopped twice on RSZ-0074 (``net10424``) and
  the round went on without it. The final extraction and sign-off show no
  electrical violation, so nothing was left behind on that net, but the
  repair did not run to its end.
* Round 1's far-load buffers cost 0.36 ns of setup on the next extraction
  (from +0.227 to -0.133 ns) because the round timed them without wire;
  round 2's sizing recovered it. The far-load buffer stays a buf_4
  (place(far_buffer)).
* A test of the new ECO on r10's routed database (4 threads, outside the
  run) was stopped after its second round when r11 reached its own ECO.
  Its first round showed the same setup cost of the far-load buffers.
* The trial trees and the r10 ECO test shared the machine with the run's
  global and detailed routes, so those stage times are not clean.
* Own checks (``make signoff``'s own pass, logs/own_checks.txt of the
  clone): clock_slew fails as above, and ``make signoff`` ended with exit
  status 2 for it. The other twelve passed: utilization (52.12%), chains
  (8 chains of 879 flops, file and netlist agree), current_density (26.5%
  of the LEF limit at VSS Metal1, 33.9% in r10), tm2_spacing (8.000 um),
  ir_second (0.325% at 65.29 mW in the BIST run), scan_sim, bist_sim
  (25,667 cycles), xsim, netlist_cases, phys_cases, floorplan and
  views_cases, each of the last five rejecting every bad input.
