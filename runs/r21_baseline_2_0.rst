Runs r21 and r22: release 2.0's baseline, two runs that failed
================================================================

Runs r21 and r22 were made as the baseline of release 2.0, main's sources
with release 1.3's function in the RTL and IDCODE 0x35FE0001. Each is one
``make signoff THREADS=11`` in a fresh clone with an empty build folder:
run r21 at commit 773c667, started at 18:16 on 2026-12-27, and run r22 at
commit 0ccfbfd, started at 19:53. Neither passed; run r23
(runs/r23_baseline_2_0.rst) is the baseline. Run r20 (runs/r20_baseline_2_0.rst) had
built the same sources to GDS and failed sign-off on the outline, the
supply taps and hold in shift at the event bus inputs. Three commits came
between them, each tried on release 2.0's netlist before the run.

Changes since run r20
---------------------

**The outline** (commit a435b11). The floorplan stage no longer sizes the
die from the cell area: ``floorplan(die)`` holds the specification's
outline, 2,299.68 x 1,277.64 um, which the stage turns into 322 rows of
4,665 sites inside the 30.24 um margin and refuses if it does not divide
exactly. The value ``cells`` brings back the sizing. Release 2.0's netlist
then starts at 52.30% before the tie cells and 52.38% by the utilization
check, against release 1.2's 52.03% and 52.06% in the same outline::

   CORE SIZE
     cells 44235, of which 7058 flops counted as sg13g2_sdfrbpq_1 (63.5 um2)
     cell area 804625 um2, macro area 620685 um2
     core at 52%: 2740981 um2
     outline frozen at 2299.68 1277.64 um
     core 2239.20 x 1217.16 um (322 rows, 4665 sites), die 2299.68 x 1277.64 um, aspect 1.800
     utilization 52.30%

The utilization check's tolerance went from 0.3 to 0.5 points, derived
in doc/physical_checks.rst (rounding, tie cells and the netlist's 0.9%
growth since the outline froze); its bad case, a core 10% wider, still
fails (47.62%). The supply taps of sign-off's ``[power]`` lie on the
straps of this outline again.

**Input hold in shift** (commit 595f1c3). Read with the flow's constraints
on run r20's databases, ``evt_in[44]`` to ``u_event_bus.entry_q[44]`` had
+0.131 ns of hold in shift at fast at the shift hold stage and -0.052 ns
at the final extraction (sign-off: -0.013 ns). The data arrival fell from
1.450 to 1.255 ns. Of that, 0.07 ns is the reference: the mean tck arrival
that the input budget counts from moved from 1.174 to 1.103 ns. The rest
is wire: at the stage the placement estimate put 0.142 pF on the net from
the input buffer to the register's NOR gate, and the gate's line, wire and
gate together, read 0.188 ns at fast; the routed net has 0.086 pF and the
line reads 0.077 ns. The capture clock moved 0.013 ns earlier, and the 18
delay buffers of the bus tree kept their delay (0.040 ns each at fast at
the stage and at the end), so the chain was not the cause that run r20's
record had reasoned. The shift hold stage now sets
``::port_input_hold_margin`` to ``cts(shift_input_hold_margin)``, 0.15 ns,
and ``ports.sdc`` asks that much more hold at every input, as it did at
the outputs (doc/constraints.rst, Hold margins). Sign-off never sets it.
The bus tree's balancing is unchanged.

**Global placement** (commit 773c667). On the specification's outline the
placer diverged again at the step bound of 1.03. Three placements were
made from the same 2_floorplan.odb and taken on by the flow:

.. list-table:: Global placement trials on the specification's outline (core_clk setup at slow from each stage's own report)
   :header-rows: 1

   * - Trial
     - Global placement
     - Detailed placement
     - Tree stage
     - Global route
   * - t21: step bound 1.03, mid-stage fence (8 threads)
     - diverged at iteration 3,640, 90 iterations after the fenced region
       finished; the placer's check reverted to iteration 3,600 at
       overflow 0.146; routability inflation 13.5% after 12 reverts
     - HPWL 3.218 m, +0.16 ns
     - +0.266 ns
     - +0.059 ns, 5.153 m, no overflow
   * - e4: step bound 1.02, fence (3 threads)
     - converged at iteration 4,816 (region at 3,158); inflation 5.6%
     - HPWL 3.110 m, -0.197 ns (one endpoint)
     - +0.089 ns
     - +0.052 ns, 5.035 m, no overflow
   * - e5: step bound 1.03, no fence (3 threads)
     - converged at iteration 3,400; inflation 5.0%
     - HPWL 3.053 m, +0.31 ns
     - not run
     - not run

e5 shows that the fence's region, which finishes first, is part of the
trigger, but the fence stays (it keeps the tree builder from cloning the
bus clock mux, run r20). The flow takes e4's step bound of 1.02: it
converges, with less inflation and 2.3% shorter global routes than the
reverted placement at nearly the same slack. In the run, global
placement at 11 threads repeated e4's iterations, inflation and
legalized HPWL (3,109,537.5 um) exactly, and so did the tree stage's
report.

CI (.ci/run in a fresh clone at 773c667, empty HOME, THREADS=4) ended
"ci: 6 passed, 0 failed" beside the run.

Results of run r21
------------------

The flow ran in 62 minutes at 11 threads (global placement 320 s, tree
155 s, shift hold 76 s, global route 856 s with no overflow, detailed
route 548 s, ECO 1,401 s whose three rounds changed 113, 8 and 1 cells and
whose final reading found no violation, final and views about 4 min). The
shift hold stage inserted 180 cells. Sign-off ended::

   SIGNOFF FAIL regent_sfe (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  goals        5 of 6 items passed, 0 s
           fail port_skew_ns: 0.5072 (at most 0.25)

Every other group passed, ir and slack among them: the drop is 0.509% on
VDD and 0.511% on VSS at 107.88 mW in the BIST window, and hold is
+0.045 ns at fast (``u_collar_ref1.bist_din[7]`` to ``u_ref1``), with no
miss in shift. Every own check passed, the four that had failed in run
r20 on the missing drop among them (ir_second 0.328% at 68.07 mW in the
fitting window, power_goals, current_density 23.0% and 11.7%,
phys_cases). make signoff exited with status 2 after 99 minutes (18:16 to
19:55), on the goal alone.

The goal's figure is the largest port skew of any clock, mode and corner.
Two clocks were over 0.25 ns:

- **tck in shift**, 0.507 ns at slow: in shift every chain's first and
  last registers are port registers of tck, and chain 0 ended on
  ``u_engine.u_update.target_q[216]``, behind the clock gate
  ``u_target_gate``, clocked at 3.341 ns against the mean of 2.834 ns
  over 284 port registers. Read with the flow's constraints on the final
  database, its clock passes a far-load buffer, the gate, the gate's
  driver, an edge buffer, a split buffer and a leaf below the core tree's
  trunk. Run r20's chains had ended on ungated registers (worst 0.190 ns,
  a TAP register).
- **bus_clk**, 0.253 ns in func at slow at ``u_event_bus.entry_q[15]``,
  clocked through an edge buffer and a far-load buffer below its leaf.
  The ECO's port clock step had read that clock's worst at 0.208 ns in
  its second round, under its target of 0.25 ns, and moved nothing.

The specification's limits (1.2 ns on tck, 0.5 ns on bus_clk and
core_clk) are met. The goal, 0.25 ns over every clock, is release 1.2's
on bus_clk and core_clk and stricter than its 1.2 ns on tck. Two flow
changes followed: no chain starts or ends on a register behind a clock
gate (flow/scan.tcl, commit 5b426b3; on r21's global placement it moves
three chain ends), and the port clock step's target is 0.15 ns (commit
0ccfbfd). Both change the layout from detailed placement on, so run r22
built the block again from an empty build folder.

.. list-table:: Run r21 beside release 1.3 (run r19); not signed off
   :header-rows: 1

   * - Item
     - r19, release 1.3
     - r21
   * - setup, worst mode and corner
     - +0.267 ns
     - +0.333 ns, gram_compare_data[4] to u_collar_gram_b0.fail_address[1] (slow)
   * - hold, worst mode and corner
     - +0.048 ns
     - +0.045 ns, u_collar_ref1.bist_din[7] to u_ref1 (fast)
   * - port skew tck / bus_clk / core_clk, worst mode
     - 0.237 / 0.138 / 0.091 ns
     - 0.507 (shift) / 0.253 / 0.087 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.217 ns; 131.2 ps
     - 0.204 ns; 111.2 ps
   * - BIST window; drop VDD / VSS
     - 108.06 mW; 0.516% / 0.521%
     - 107.88 mW; 0.509% / 0.511%
   * - fitting window; drop
     - 67.57 mW; 0.316%
     - 68.07 mW; 0.328%
   * - whole fitting run: clock network, Liberty macro power
     - 15.38 mW, 55.38 mW
     - 15.65 mW, 55.87 mW
   * - current density, BIST and fitting windows
     - 23.6%, 15.0%
     - 23.0%, 11.7%
   * - placed cells, cell area, wire length
     - 54,169, 911,959 um2, 4.024 m
     - 54,442, 918,063 um2, 4.063 m

Run r22
-------

Run r22, at commit 0ccfbfd, built the block in about 65 minutes (global
placement 252 s, tree 164 s, shift hold 78 s with 155 cells, global
route 926 s, detailed route 552 s, ECO 1,539 s). Its chains start and end
on ungated registers. The ECO's port clock step moved three bus_clk
leaves in round 1 and read 0.189 ns in round 2. Sign-off ended::

   SIGNOFF FAIL regent_sfe (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  antenna      0 of 1 items passed, 40 s
           fail nets: 2 nets break an antenna rule: far_load_net17887 on Metal3 at far_load17548/A (ratio 258.43, at most 200.00), far_load_net17400 on Metal3 at far_load17955/A (ratio 260.43, at most 200.00)

Every goal passed: setup +0.468 ns, hold +0.045 ns, and port skew at most
0.233 ns (tck 0.233, bus_clk 0.145, core_clk 0.055 ns). Every own check
passed, and make signoff exited with status 2 on the antenna group. The two nets
had been found by the ECO's antenna check in round 1 (11 violations, then
2), and in round 2 two passes of diodes (three diodes inserted) left both
at the same ratio; round 3 changed nothing and did not look at antennas
again. Both nets end at the input of an sg13g2_buf_4 that the far-load
step had placed, whose gate area (0.3146 um2 in the LEF) is what the
Metal3 wire's area is divided by. The ECO round now gives a buffer at a
pin still over the limit after the diode passes the next size up
(flow/eco_round.tcl, gate area; commit 6465570); sg13g2_buf_8's input
has 0.7254 um2, which takes a ratio of 258 to about 112. Run on r22's
round 2 database by a harness that executes that part of the script, it
upsized both buffers (11.3 um of displacement at most), detailed routing
ended with no violation, and the check found no antenna violation left.
