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
     - see Results
     -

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
