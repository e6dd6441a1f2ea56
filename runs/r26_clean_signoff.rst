Run r26: one make signoff of main from an empty build folder
============================================================

Run r26 is ``make signoff THREADS=11`` at commit 4e7f8cf, in a fresh
clone of main with an empty build folder and main's default settings
(``place(gate_centroid)`` off, ``cts(gated_sides)`` off, ``eco(rounds)``
3, ``eco(clock_rounds)`` 2, ``eco(fanout_passes)`` 2). It ran alone on
the machine from 15:16 to 19:37 (261 minutes) and exited with status 0.
No stage was run by hand and no file of the clone was changed during the
run. It wrote runs/signoff.csv, which the commit after it takes from the
clone. The sources are main's (release 2.0 with the BIST logic
clock-gated); it is not a release.

Result
------

Sign-off's last line::

   SIGNOFF OPEN regent_sfe (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The two goals that failed are the two rows of tb/pending::

   fail port_skew_ns: 0.69744 (at most 0.25)
   fail power_mw: 111.38 (at most 108.6)

The lock group is not applicable in the clone, which has no locked copy
beside it; ``signoff lock`` in the project's folder gives LOCK PASS.
Every own check passed, among them the two that run r25 failed::

   clock_slew       pass   122 s  PASS clock_slew worst clock slew 0.223 ns at clkbuf_gate_leaf16279/A (func, slow) within the limit of 0.280 ns, 10960 pins in 12 mode and corner runs
   phys_cases       pass   613 s  PASS phys_cases every bad input rejected

The other 17: utilization (52.17%), chains (879 to 880), tm2_spacing,
power_windows, scan_sim (7,033 registers shifted), bist_sim (17 runs),
xsim, netlist_cases, idcode_cases, bist_equiv (3 proofs, 3 bad cases),
floorplan, views_cases, macro_power, ir_second (fitting window 60.51 mW,
0.297%), power_goals (clock network 13.90 mW, Liberty 48.31 mW over the
whole fitting run), power_breakdown (BIST logic 0.178 mW in the fitting
window) and current_density (31.3% and 13.4%).

.. list-table:: Run r26 beside run r25 (sign-off figures)
   :header-rows: 1

   * - Item
     - r25 (assembled, 5ad75cf's record)
     - r26 (one make signoff, 4e7f8cf)
   * - setup / hold slack, worst mode and corner
     - +0.529 / +0.044 ns
     - +0.393 / +0.050 ns
   * - port skew (goal 0.25 ns)
     - 0.665 ns, tck in shift at slow
     - 0.697 ns, tck in shift at slow
   * - BIST window power (goal 108.6 mW); clock network
     - 111.34 mW; 18.23 mW
     - 111.38 mW; 18.29 mW
   * - IR drop, BIST window
     - 0.527%
     - 0.535%
   * - clock network slew, own check (limit 0.280 ns)
     - 0.311 ns, failed
     - 0.223 ns
   * - placed cells, cell area, wire length
     - 54,528, 925,573 um2, 4.060 m
     - 54,502, 925,317 um2, 4.073 m

Setup slack fell by 0.136 ns against run r25: the worst is now in func
at slow (+0.393 ns; shift at slow +0.473 ns), where run r25's was in
shift at slow (+0.529 ns; func +0.707 ns). The path was not read; it is
above the goal of +0.15 ns.

Stage times (THREADS=11, alone): synthesis 73 s, floorplan 18 s, global
placement 491 s, detailed placement 78 s, tree 486 s, shift hold 144 s,
global route 2,653 s, detailed route 1,687 s, ECO 4,255 s, final 185 s;
sign-off about 58 minutes (DRC 3,503 s).

ECO
---

Three rounds (253, 25 and 2 new or resized cells); round 3 was the last::

   eco round 3: worst clock pin 0.223 ns at clkbuf_gate_leaf16279/A, within the limit of 0.280 ns
   eco round 3: last round, no clock step

The final reading (reports/7_eco_final_reading.txt)::

   no violation on the final extraction
   rounds settled: 0

and the stage clock report (reports/7_eco_clocks.txt)::

   bus_clk    setup  slow  wns    2.247 ns  tns      0.000 ns  failing 0  at zero 0
   bus_clk    hold   fast  wns    0.051 ns  tns      0.000 ns  failing 0  at zero 0
   core_clk   setup  slow  wns    0.365 ns  tns      0.000 ns  failing 0  at zero 0
   core_clk   hold   fast  wns    0.031 ns  tns      0.000 ns  failing 0  at zero 0
   tck        setup  slow  wns    0.000 ns  tns      0.000 ns  failing 0  at zero 1
   tck        hold   fast  wns    0.031 ns  tns      0.000 ns  failing 0  at zero 0

Round 1's clock step added 23 buffers (worst 0.362 ns before it), 22 of
them at split points on a macro, each now past the end of the macro
block on the shorter way round (for example ``clknet_4_9_0_tck_regs``:
driver at (464.0, 742.0) um, loads at (466.2, 538.4) um, buffer at
(157.0, 640.6) um, left of the Gram A rows). Round 2's added 2 (worst
0.254 ns before it).

The fanout split ran on a routed database for the first time: round 1's
first fanout pass found ``wire18503/X`` with 10 loads against the limit
of 8, moved 3 behind one buffer, routed it with no antenna violation, and
the second pass found no pin over the limit. Rounds 2 and 3 found none.

Port skew
---------

Read from sign-off's timing records (timing/shift/slow_1p08V_125C/sta.tsv)
after the run: the ``tdo`` and ``tdo_en`` registers at 3.639 ns against
the ``tck`` reference arrival of 2.942 ns. A clock path report of the
``tdo`` register on the final database with the flow's slow extraction
shows two edge buffers on its clock path, ``clkbuf_edge18159`` behind the
16 TAP delay buffers (0.18 ns cell, 0.07 ns wire at its input) and
``clkbuf_edge18163`` behind ``clkbuf_5_18__f_tck_regs`` (0.17 and
0.06 ns). Both are absent from the shift hold stage's database and present
in the global route stage's, so that stage's clock slew step added them.
Not repaired (tb/pending).

Pictures
--------

runs/r26_routed_layout.png (flow/image.tcl) and runs/r26_clock_tree.png
(flow/clock_image.tcl) are of this run's final database, from the run's
reports folder.
