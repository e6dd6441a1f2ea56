Run r23: release 2.0's baseline
===============================

Run r23 is the baseline of release 2.0, main's sources with release 1.3's
function in the RTL and IDCODE 0x35FE0001. It is one ``make signoff
THREADS=11`` in a fresh clone of commit 6465570 with an empty build
folder, started at 21:17 on 2026-12-27 and ended at 23:03 (106 minutes) with
exit status 0. Runs r20 to r22 had built the same sources and failed
sign-off; the six flow changes since run r20 and their trials are in
runs/r21_baseline_2_0.rst:

- the specification's outline as a setting, floorplan(die) (a435b11);
- 0.15 ns more hold asked at the inputs in the shift hold stage (595f1c3);
- the placer's step bound at 1.02 (773c667);
- no scan chain starting or ending on a register behind a clock gate
  (5b426b3);
- the ECO's port clock target at 0.15 ns (0ccfbfd);
- a buffer at a pin still over the antenna limit after the diode passes
  takes the next size up (6465570).

Results
-------

The flow ran in 67 minutes at 11 threads (global placement 281 s, tree 165 s, shift hold 79 s with 155 cells, global route 930 s with no overflow, detailed route 558 s, ECO 1,643 s, final, stream and views about 5 min). The ECO's rounds changed 119, 13 and 0 cells (round 1 also moved three bus_clk port register leaves). In round 1 two diode passes left two antenna nets, the new gate-area step upsized four buffers and left one other net over the limit, and round 2's diodes cleared it. The final reading found no violation.
Sign-off ended::

   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group passed, goals 6 of 6 among them (setup at least +0.15 ns, hold at least 0, port skew at most 0.25 ns, and the specification's bench and outline goals). Sign-off wrote its 16 figures to runs/signoff.csv, which this commit takes from the run's checkout.

The own checks that read no sign-off output ran beside it and the five
that do after it: utilization (52.38%), chains (879 to 880), tm2_spacing, power_windows, clock_slew (worst 0.183 ns), scan_sim (7,033 registers shifted), bist_sim (17 runs), xsim (IDCODE 35fe0001), netlist_cases, idcode_cases, floorplan, views_cases (15 files), macro_power, ir_second (0.327% at 67.98 mW in the fitting window), power_goals (whole fitting run: clock network 15.58 mW of 16.0, 55.79 mW of 56.0 at Liberty macro power), current_density (27.1% and 12.4%) and phys_cases all passed.

.. list-table:: Run r23 beside release 1.3 (run r19)
   :header-rows: 1

   * - Item
     - r19, release 1.3
     - r23, release 2.0 baseline
   * - setup, worst mode and corner
     - +0.267 ns, res_tready to res_tdata[15] (func, slow)
     - +0.468 ns, gram_compare_data[31] to u_collar_gram_a0.fail_address[2] (func, capture and bist, slow)
   * - hold, worst mode and corner
     - +0.048 ns, u_collar_ref6.bist_din[7] to u_ref6 (fast)
     - +0.045 ns, u_collar_ref5.bist_din[13] to u_ref5 (every mode, fast)
   * - port skew tck / bus_clk / core_clk, worst mode
     - 0.237 / 0.138 / 0.091 ns
     - 0.233 / 0.150 / 0.055 ns, each in func (tck in shift 0.202 ns)
   * - clock network slew, own check; clock pin slew at typical
     - 0.217 ns; 131.2 ps
     - 0.183 ns; 111.6 ps
   * - BIST window (peak), datasheet macro power; drop VDD / VSS
     - 108.06 mW; 0.516% / 0.521%
     - 107.82 mW; 0.504% / 0.521%
   * - fitting window, datasheet macro power; drop
     - 67.57 mW; 0.316%
     - 67.98 mW; 0.327%
   * - whole fitting run: clock network; Liberty macro power (goals 16.0 and 56.0 mW)
     - 15.38 mW; 55.38 mW
     - 15.58 mW; 55.79 mW
   * - current density, BIST and fitting windows (limit 70%)
     - 23.6%, 15.0%
     - 27.1% (VSS Metal1), 12.4% (VDD Metal1)
   * - placed cells, cell area, wire length
     - 54,169, 911,959 um2, 4.024 m
     - 54,447, 918,224 um2, 4.067 m
   * - hold delay cells, clock buffers and dummy loads
     - 954, 1,681
     - 878, 1,674
   * - registers, scan chains
     - 7,058, 879 and one of 880
     - 7,058, 879 and one of 880
   * - die, starting utilization
     - 2,299.68 x 1,277.64 um, 52.06%
     - 2,299.68 x 1,277.64 um, 52.38%

Power by unit and class
-----------------------

scripts/power_breakdown.py splits each power run by unit and class
(runs/r23_power_bist.txt, runs/r23_power_window.txt and
runs/r23_power_whole.txt, from flow/unit_map.tcl on the final database).
The BIST collars, the BIST controller and the March sequencers, clocked
through the whole fitting run, are the power job's starting figure:

.. list-table:: BIST logic, with its clock leaves counted under the clock network
   :header-rows: 1

   * - Run
     - BIST collars
     - BIST controller
     - March sequencers
     - Together, of the whole
   * - BIST window, 107.82 mW
     - 6.15 mW
     - 0.08 mW
     - 4.28 mW
     - 10.50 mW, 9.7%
   * - fitting window, 67.98 mW
     - 3.69 mW
     - 0.08 mW
     - 2.01 mW
     - 5.77 mW, 8.5%
   * - whole fitting run, 66.40 mW
     - 3.69 mW
     - 0.08 mW
     - 2.01 mW
     - 5.77 mW, 8.7%

.. image:: r23_routed_layout.png

The routed block (flow/image.tcl); the grey square at the centre is the
bus mid stage's fence. runs/r23_clock_tree.png draws its clock network
(flow/clock_image.tcl).

Not checked, and weaknesses
---------------------------

- The ECO's gate-area step ran in this run's round 1: after two diode
  passes left two nets over the limit it upsized four buffers, one net
  (a new one, far_load_net17232) was still over, and round 2's diodes
  cleared it. On run r22's round 2 database a harness that executes that
  part of flow/eco_round.tcl upsized both buffers and left no violation.
  It handles buffers only; a violation at another gate is reported and
  left (none was met).
- A round that changes no cell ends before the antenna check, so a
  violation left by the round before it would reach the final database;
  sign-off's antenna group then fails, as in run r22.
- The starting utilization is 52.38% by the own check against the
  specification's 52%, since the outline is the specification's and the
  netlist grew by 0.9% of cell area (doc/physical_checks.rst).
- The ECO's port clock step read bus_clk's worst port register 0.045 ns
  below sign-off in run r21; its target of 0.15 ns is derived from that
  one reading. No step of the flow reads port skew in shift; chain ends
  are kept off gated registers, and sign-off judges the rest.
- Runs r22 and r23 wrote byte-identical databases from placement to
  detailed routing (SHA-256 of 4_place, 5_shift_hold, 6_global_route and
  7_route), so the flow repeats at 11 threads on this machine. At 6
  threads (trial e4) the tree stage's report equalled run r21's, but
  global routing did not (core_clk setup +0.052 against +0.045 ns).
