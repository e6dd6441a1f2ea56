Run r20: release 2.0's baseline
===============================

Run r20 is the baseline of release 2.0, main's sources: release 1.3's
function in the RTL and IDCODE 0x35FE0001. It is not a release.

It is ``make signoff THREADS=11`` in a fresh clone of the repository with
an empty build folder, in one make call. It was started five times; each
of the first four stopped on a fault of the flow on release 2.0's netlist,
which was traced, fixed in its own commit and is described below, and the
next start began again from an empty build folder in a fresh clone.

.. list-table:: Starts
   :header-rows: 1

   * - Start
     - Commit, time
     - Ended
     - Cause, fix
   * - 1
     - 1f94c03, 12:54
     - stopped by hand in global placement (13:10)
     - the placer diverged; step bound 1.04 (35e173d)
   * - 2
     - 35e173d, 13:15
     - stopped in the tree stage (13:25, EST-0104)
     - stale parasitics after a master swap; estimate before the next
       insertion (afd1d01)
   * - 3
     - afd1d01, 13:47
     - stopped by hand in global routing (14:31)
     - the tree builder cloned the bus clock mux; mid-stage fence and step
       bound 1.03 (89de95e); own checks beside sign-off (310606f)
   * - 4
     - 310606f, 14:40
     - stopped in the ECO stage (15:41): its final reading found one hold
       miss of -0.024 ns
     - a bus_clk to tck pair that only the flow's SDC has; no hold check
       for it in the flow's view (54f4e9e)
   * - 5
     - 54f4e9e, 15:44
     - make signoff failed: sign-off failed on ir, slack and goals, and two
       own checks failed (Results)
     - the die grew with the netlist; shift hold at the bus inputs; a script
       without the bench defines (fixed, 7c15771)

Results of the fifth start
--------------------------

The fifth start (commit 54f4e9e, 15:44) built the block to GDS and views in
about an hour at 11 threads (global placement 4 min, tree 3 min, global
route 371 s, detailed route 593 s with no violation, ECO 1,644 s whose
final reading found no violation, final and views about 8 min). Its
sign-off run ended::

   SIGNOFF FAIL regent_sfe (not signed off): 25 passed; failed: ir, slack, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  slack   hold/shift/fast_1p32V_m40C: -0.013238 ns, evt_in[44] to u_event_bus.entry_q[44]; 4 of 15558 endpoints miss, by 0.02777 ns in all
   ERROR ir      drop/VDD: power.sources: ['TopMetal2', 2045.52, 1273.64] lies on no wire of VDD (and VSS likewise)
   FAIL  goals   die_area_um2: 2.9555e+06 (at most 2.9382e+06); hold_slack_ns: -0.013238 (at least 0)

Every other group passed: design, placement, size, structure, grid,
antenna, bench 14 of 14, equiv 6 of 6, parasitics, electrical 37 of 37,
corners, crossings, macros, coverage, clocks 38 of 38, constrained,
exceptions, sdc, routing, mutants, power, gatesim 18 of 18, lvs 12 of 12,
rtl 7 of 7 and drc 3 of 3. make signoff therefore failed, and main's
sources are not signed off.

Three causes, none of them in the function:

- **The outline.** The floorplan stage sizes the core for 52% utilization
  from the synthesized cell area. Release 2.0's netlist has 44,235 cells
  and 804,625 um2 (run r19's release 1.2: 43,871 and 797,507 um2), which
  came to one more row and 14 more sites: a die of 2,306.40 x 1,281.42 um
  against the specification's 2,299.68 x 1,277.64 um (die_area_um2 at most
  2,938,200). The RTL freeze made that outline a goal, and the flow still
  derived it.
- **The supply taps.** sign-off's power sources are fixed points on the
  north and south edges of release 1.2's die; on the larger die two of the
  north ones lie on no strap of their rail, so the drop could not be
  computed (ir), nor the fitting window's (own check ir_second).
- **Hold in shift at the input ports of the event bus.** In shift the
  input budget counts from the mean tck arrival at all registers, and the
  bus registers are clocked through the bus mux and the delay buffers
  that bring their mean latency to the core registers' at slow. With the
  mid stage fenced at the centre the bus tree took 18 delay buffers (run
  r19: 8). A chain of buffers scales from slow to fast unlike the core
  tree, which is the likely reason why at fast the entry registers are
  clocked later than the budget's reference by more than their input
  paths take; this was reasoned from the reports, not measured per
  corner. The shift hold stage
  repairs this before global routing with 0.05 ns of margin; no later
  stage times shift mode, and four endpoints ended 0.013 ns short.

The own checks that read no sign-off output ran beside it: utilization
(52.06%), chains (879 to 880), tm2_spacing, clock_slew (worst 0.198 ns),
scan_sim (7,033 registers), bist_sim (17 runs), xsim (IDCODE 35fe0001),
netlist_cases (each netlist bench rejected against 0x25FE0001, and the
earlier cases), idcode_cases, floorplan and views_cases passed;
power_windows failed, since scripts/power_windows.py built the bench
without design.json's bench defines (fixed in commit 7c15771, after which
it passes by hand on main's sources). Of the checks after the sign-off
run, macro_power passed, and ir_second, power_goals, current_density and
phys_cases failed on the missing drop and current maps (phys_cases could
not derive its current cases from them). make signoff exited with status
2 after 96 minutes (15:44 to 17:20).

Figures of the fifth start beside release 1.3's (run r19). They are not
signed off, and the die is not the specification's; they are given for
the power job and the next run.

.. list-table::
   :header-rows: 1

   * - Item
     - r19, release 1.3
     - r20, fifth start
   * - setup, worst mode and corner
     - +0.267 ns, res_tready to res_tdata[15] (func, slow)
     - +0.587 ns (bist, slow)
   * - hold, worst mode and corner
     - +0.048 ns, u_collar_ref6.bist_din[7] to u_ref6 (fast)
     - -0.013 ns, evt_in[44] to u_event_bus.entry_q[44] (shift, fast)
   * - port skew tck / bus_clk / core_clk, worst mode
     - 0.237 / 0.138 / 0.091 ns
     - 0.222 / 0.019 / 0.054 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.217 ns; 131.2 ps
     - 0.198 ns; 109.5 ps
   * - BIST window (peak), datasheet macro power; drop
     - 108.06 mW; 0.516% / 0.521%
     - 107.50 mW; not computed (ir)
   * - fitting window, datasheet macro power; drop
     - 67.57 mW; 0.316%
     - 67.49 mW; not computed
   * - clock network, fitting window
     - 15.26 mW
     - 15.23 mW
   * - placed cells, cell area, wire length
     - 54,169, 911,959 um2, 4.024 m
     - 54,214, 914,902 um2, 3.999 m
   * - hold delay cells, clock buffers and dummy loads
     - 954, 1,681
     - 911, 1,658
   * - registers, scan chains
     - 7,058, 879 and one of 880
     - 7,058, 879 to 880
   * - die
     - 2,299.68 x 1,277.64 um
     - 2,306.40 x 1,281.42 um

Power by unit and class in both windows is in runs/r20_power_bist.txt and
runs/r20_power_window.txt (scripts/power_breakdown.py, which now splits
the unit ``bist`` into its parts). In the fitting window the BIST collars
draw 3.68 mW, the March sequencers 2.01 mW and the BIST controller
0.08 mW, 5.77 mW of 67.49 mW (8.5%), with their clock leaves counted under
the clock network (15.23 mW in all); run r19's release 1.3 read 3.69,
2.00 and 0.08 mW. In the BIST window they draw 6.17, 4.19 and 0.08 mW of
107.50 mW. Over the whole fitting run (runs/r20_power_whole.txt, from the
power run of the own check power_goals, which then failed on the missing
drop) they draw 3.68, 2.01 and 0.08 mW of 65.84 mW; sign-off's clock
network figure of that run is 15.36 mW (release 1.2's goal 16.0; run r19
15.38) and the block draws 55.23 mW with the macros at their Liberty
figure (goal 56.0; run r19 55.38). These two were read from the power
run's report, not judged by the own check.

.. image:: r20_routed_layout.png

The routed block of the fifth start (flow/image.tcl); the grey square at
the centre is the mid stage's fence. runs/r20_clock_tree.png draws its
clock network.

Next
----

- Keep the specification's outline: the floorplan stage takes the
  outline (322 rows of 4,665 sites) as a setting instead of deriving it,
  which puts the supply taps back on the straps; the utilization check's
  target then follows from the cell area (about 52.3%).
- Shift hold at the bus inputs: balance the bus tree to the nearest count
  of delay buffers instead of the first one past the core's mean (18
  buffers read 2.290 ns against 2.225, 17 read 2.191), and give the shift
  hold stage's input ports a margin derived like the outputs' (0.21 ns),
  or repair shift hold in the ECO stage's last round.
- Then one make signoff from an empty build folder.

Global placement
----------------

The first start of this run, at commit 1f94c03 (12:54), stopped in global
placement: the placer diverged about 30 iterations after its second
timing-driven repair (iteration 1,321, 197 buffers inserted), overflow
went from 0.154 at iteration 1,340 back up to 0.55 and HPWL from 2.6 m to
80 m, and the density penalty grew without bound (6.7e21 at iteration
6,000). The CI run started beside it, at 4 threads, printed the same
figures at the same iterations, so the divergence is a property of the
netlist and the settings, not of the thread count. Release 1.2's netlist
had converged at iteration 1,055 with the same settings (run r19). Both
runs were stopped (13:10).

Three placements were made from that start's 2_floorplan.odb at 4
threads, each with one change, and each followed by the detailed
placement stage:

.. list-table:: Global placement trials (core_clk setup at the slow corner from the stage's own report)
   :header-rows: 1

   * - Trial
     - Change
     - Global placement
     - After detailed placement
   * - run r19 (release 1.2)
     - none
     - converged at 1,055, overflow 0.099
     - setup +0.013 ns, HPWL 3.013 m
   * - e1
     - one timing-driven pass (``-timing_driven_net_reweight_overflow {64}``)
     - converged at 1,370, overflow 0.099
     - setup -0.034 ns, HPWL 3.091 m
   * - e2
     - ``-max_phi_coef 1.04`` (tool default 1.05)
     - converged at 1,587, overflow 0.0996
     - setup +0.136 ns, HPWL 3.004 m
   * - e3
     - repairs kept only below 30% overflow (``-keep_resize_below_overflow 0.3``)
     - diverged after its kept repair; the placer's own check reverted to
       iteration 1,364 at overflow 0.152
     - setup +0.665 ns, HPWL 3.052 m, from an unconverged placement

The step coefficient bounds how fast the placer raises the density
penalty from one iteration to the next; a lower bound slows it, which is
the cure that the divergence (HPWL rising with the penalty after a change
of the netlist) calls for. e2 keeps both timing-driven repairs, converged,
and gave the best setup and wire length of the converged trials, so the
flow takes it as the setting place(max_phi_coef) = 1.04 (commit 35e173d).
The run was started again at that commit (13:15), and its global placement
repeated e2's figures at 11 threads (finished at iteration 1,587,
overflow 0.0996, HPWL 2,617,804 um).

Clock slew repair in the tree stage
-----------------------------------

The second start, at commit 35e173d (13:15), placed as trial e2 and stopped
in the tree stage (13:25) with ``[ERROR EST-0104] inconsistent parasitics
state``. The macro clock balancing had moved macros this time (run r19's
had moved none), and 26 tree buffers that drove only dummy loads were
removed, but neither was the cause: the stage stopped the same with the
buffer removal turned off, and with the buffers removed through the
timer's ``delete_instance`` instead of the database. With the step wrapped
to print its call stack, the stop came from ``insert_buffer`` in
flow/clock_slew.tcl, on the first insertion (one load pin, net16704)
after four drivers had been upsized by ``swapMaster`` in the same pass.
With placement parasitics estimated before that insertion the stage
completed: three passes, 11 drivers upsized and 9 buffers added, worst
clock slew 0.714 ns before and 0.224 ns after (target 0.224 ns); inserting
the buffers through the database instead gave the same passes. The flow now
estimates placement parasitics after a swap and before the next insertion
(commit afd1d01); swaps come only in the tree stage, before global
routing. The run was started a third time at that commit (13:47).

The bus clock mux cloned by the tree builder
-------------------------------------------

The third start, at commit afd1d01 (13:47), passed the tree stage but its
clock tree was wrong, and it was stopped in global routing (14:31), where
the router needed more than 38 of its 50 extra iterations (run r19: 18).
TritonCTS had cloned the bus clock mux: 147 of its 219 sinks stayed on
``bus_clock``, and the 72 exit-stage registers at the east edge went to
``clonenet_1_bus_clock`` behind ``clone_1_u_bus_clock_mux.u_cell``, placed at
the east edge and fed from the bus_clk port through five buffers. The two
trees are not balanced against each other: the exit registers were
clocked 0.64 ns after the bus reset synchronizer at slow, the hold repair
of the tree stage met 1,887 hold violations and left -2.04 ns at
``u_event_bus.entry_q[55]``, it added 188 delay cells (3.5% of the area,
design area 1,583,353 um2 against run r19's 1,517,075), and setup on
bus_clk fell to -1.99 ns through eight of them (u_bus_reset_sync to
evt_out[37]). The cloning is done inside clock_tree_synthesis; nothing
before it clones (checked step by step on the placed database).

The cause is the placement of the bus's mid stage. The plan puts it at the
die's x centre, between the entry stage at the west edge and the exit
stage at the east edge. In run r19 the placer had spread it from x = 1,097
to 2,186 um, and the tree builder took the 219 sinks as one tree; here it
put it at the west edge (median x = 120 um) beside the entry stage, which
left the exit stage alone 2,000 um away. Three trials on the placed
database of the third start:

- the mux moved to the die's centre before the tree: still cloned;
- the mux's loads moved behind a root buffer of their own: the tree
  builder cloned the root buffer instead, and a clock net of 1.33 ns slew
  was left;
- ``set_dont_touch`` on the mux: the tree builder stopped (ODB-0370).

With the mid stage's 72 registers in an exclusive fence of 100 x 100 um at
the die's x centre on the corridor (flow/floorplan.tcl, setting
floorplan(bus_mid_fence)), the tree builder built one tree of 219 sinks
and the tree stage ended with core_clk setup +0.233 ns and bus_clk setup
+2.743 ns at slow, hold -0.051 ns on 20 endpoints for the later stages
to repair, and no clone. Global placement with the fence diverged again
at the step bound 1.04 (the placer's check reverted it to overflow 0.138)
and also with one timing-driven pass only (reverted to 0.140); at 1.03 it
converged at iteration 2,330 (overflow 0.0999, HPWL 2.747 m), and detailed
placement read core_clk setup +0.338 ns (commit 89de95e).

To finish within the session, make signoff now runs the own checks that
read no output of the sign-off run beside it and the five that do
(macro_power, ir_second, power_goals, current_density, phys_cases) after
it (commit 310606f). The fourth start, at that commit (14:40), is the run
whose results follow.

The ECO stage's final reading
-----------------------------

The fourth start ran its flow quickly: global routing took 335 s with 12
extra iterations (run r19: 1,759 s), and detailed routing 567 s with no
violation. The ECO stage's three rounds changed 89, 11 and 1 cells, and its
final reading (reports/7_eco_final_reading.txt) found one hold miss:
-0.024 ns at fast and -0.002 ns at typical, from
``u_event_bus.entry_q[2]`` (launched by bus_clk) to the chain 0 lockup latch
``scan_lockup_0_0`` (captured by tck), both clocked through the bus clock
mux and its 18 delay buffers. The flow's single SDC leaves scan enable and
test mode free, so both clocks pass the mux at once; in every sign-off mode
the mux passes one of them, and the pair does not exist (README, Open, had
listed it since run r11 at -0.006 ns). The hold repair could not mend it
(RSZ-0064), since the latch's tck setup borrows time. The flow's view of
the SDC (flow/constraints/modes.sdc, mode ``flow``) no longer checks hold
from bus_clk to tck; the modes of sign-off and of the hand-off views are
unchanged. Setup at the ECO stage's reading was +0.448 ns on core_clk and
+2.722 ns on bus_clk, and every other hold endpoint met.

Tree stage
----------

Release 1.2's tree stage had mirrored 21,670 cells at 11 threads on run
r19's machine and 21,671 on run r14's, and 21,671 at 4 threads on r19's
machine in an earlier trial. The stage was run five more times on run r19's
4_place.odb (release 1.2's placement), the script of commit 9a79f66 run
directly with ``openroad -no_init -exit flow/cts.tcl``, the process confined
by ``taskset``:

.. list-table::
   :header-rows: 1

   * - Run
     - THREADS
     - CPUs
     - optimize_mirroring
     - Mirrored
     - 5_cts.odb, SHA-256 (first 16)
   * - r19's make run
     - 11
     - 0 to 14 (all)
     - 11 threads
     - 21,670
     - c56ead4c2fca377d
   * - a
     - 11
     - 0 to 3
     - 11 threads
     - 21,670
     - c56ead4c2fca377d
   * - b
     - 4
     - 4 to 14
     - 4 threads
     - 21,670
     - c56ead4c2fca377d
   * - earlier trial
     - 4
     - 0 to 14 (all)
     - 4 threads
     - 21,671
     - not kept
   * - c
     - 11
     - 0 to 7
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7
   * - d
     - 4
     - 8 to 11
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7
   * - e
     - 11
     - 0 to 14 (all)
     - 1 thread
     - 21,671
     - 9ce9211e09d7bed7

The confinement to four CPUs (a) did not move the result at 11 threads, so
no command of the stage takes its thread count from the CPUs that the
machine offers. The result did move at the same thread count: at 4 threads
it mirrored 21,670 cells in run b and 21,671 in the earlier trial. The two
stage logs (r19's at 11 threads and the trial's at 4) differ in no line but
the thread count and the mirroring's count and HPWL after it: the
legalized HPWL before mirroring is 3,226,326.7 um in both, so the
difference arises in optimize_mirroring. With only that command run at one
thread (c, d, e: ``set_thread_count 1`` around it, the rest at THREADS),
the stage wrote the same database under three thread counts and CPU sets.

The flow now runs optimize_mirroring at one thread in the tree stage and in
detailed placement (flow/open.tcl, ``mirror_cells``). Which part of
OpenROAD's mirroring depends on the threads was not traced.

In this run's third start the tree stage at 11 threads on all CPUs and the
same stage run beside it from the same 4_place.odb at 4 threads (while
the run's placement used 11) wrote the same 5_cts.odb (SHA-256 beginning
0ec0b6e71ad22f7f, 23,596 cells mirrored).

Not done, and weaknesses
------------------------

- Part 3 of the job, the baseline run, is not done: no make signoff of
  main's sources has passed. The fixes for the outline, the supply taps
  and shift hold at the bus inputs (Next) were not made or tried.
- runs/signoff.csv was not taken from this run, whose sign-off failed; it
  still holds run r19's figures of releases 1.2 and 1.3.
- The own check power_windows passed after its fix only when run by hand
  (2 minutes on main's sources); make signoff has not run it since.
- The fix of the clock slew repair (an estimate after a master swap) was
  tried only on the tree stage that stopped; that the stop came from the
  swap and not from an earlier insertion is reasoned from the order of
  the calls, not proven.
- The placer's step bound (1.03) was chosen from three and then two
  trials on one netlist; the divergence itself was not traced inside
  OpenROAD, and another netlist may need another bound. The placer's own
  divergence check reverted two trials to an unconverged placement
  without stopping; the flow does not yet stop on it.
- The tree builder's cloning of clock muxes cannot be switched off from
  the flow (no option of clock_tree_synthesis does it); the fence removes
  its cause on this floorplan only.
- The flow's view no longer checks hold from bus_clk to tck; a real such
  path added later would be timed only by sign-off.
