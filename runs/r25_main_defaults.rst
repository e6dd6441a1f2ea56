Run r25: main's sources with main's defaults, through sign-off
===============================================================

Run r25 is the first layout of main's sources (release 2.0 with the BIST
logic clock-gated, RTL 1512505) with main's default settings
(``place(gate_centroid)`` off, ``cts(gated_sides)`` off, three ECO
rounds) that reached sign-off. At commit bbc23b9, ``make signoff`` from a
clean checkout stopped in the ECO stage's final reading on max fanout;
run r25 shows the cause and runs the repair. Sign-off ended SIGNOFF OPEN
on the two goals listed in tb/pending, and one own check, clock_slew,
failed. It is not a release.

How the run was made
--------------------

It was not one ``make signoff`` from an empty build folder:

1. ``make route BUILD=build/regent_sfe_n THREADS=7`` from an empty build
   folder, with the working tree at bbc23b9 plus the stage clock report
   change (the content of flow/open.tcl at d60bae1), synthesis to detailed
   routing.
2. The folder was renamed to build/regent_sfe, and the build paths in its
   stamps were rewritten to the new name (the content hashes in them are
   unchanged); ``make route THREADS=7`` then found every stage up to date.
3. ``make signoff THREADS=7`` from there: the ECO, the final stage, views,
   sign-off and the own checks. ECO rounds 1 and 2 ran flow/eco_round.tcl
   of 83aee9e (fanout passes by repair_design). After round 1 had shown
   that repair_design does not repair those nets, flow/eco_round.tcl was
   replaced by f8b73e5's (fanout passes that split the driver), which
   round 3 ran. No round's fanout pass changed a cell (below).
4. The ECO stage's stamp held 83aee9e's script, so the own checks that
   run make targets (scan_sim first) started the ECO again under sign-off.
   Those ECO runs were stopped by hand; the make target deleted
   7_eco.odb, which was copied back from the run's own file (the same
   bytes) and touched, and make then found the final stage up to date.
   The side group of own checks was stopped and run again by hand on the
   unchanged final database, ``make own-checks-side THREADS=7``, after
   sign-off had read it. The ECO round logs and round 1's reports were
   overwritten by the restarted ECO; 7_eco_final_reading.txt and
   7_eco_clocks.txt are the run's own (04:08).

Results
-------

Sign-off ended::

   SIGNOFF OPEN regent_sfe (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   fail port_skew_ns: 0.66546 (at most 0.25) [open: ...]
   fail power_mw: 111.34 (at most 108.6) [open: ...]

Every other group passed, drc and lvs among them. Setup +0.529 ns, hold
+0.044 ns, 84,938 timed endpoints, cell area 925,573 um2, wire length
4.060 m (runs/signoff.csv, written by this run).

Own checks. In the make run (the side group stopped, see above):
macro_power, ir_second (fitting window 60.42 mW, drop 0.299%),
power_goals (whole fitting run 13.80 mW clock, 48.22 mW Liberty),
power_breakdown (BIST logic 0.178 mW in the fitting window),
current_density (30.2% in the BIST window, 13.4% in the fitting window)
passed. phys_cases failed::

   ir_second_peak: NOT rejected for its reason (exit 0): PASS ir_second worst rail 0.299% ...
   FAIL phys_cases 1 bad inputs not rejected

Its bad input, a sign-off run derived with every cell but the macros at
a tenth of its power (tests/cases/phys/low_power_cases.py), drew
62.22 mW, no longer below the fitting window's 60.41 mW since the gating
lowered the fitting window, so it is not a bad input for the peak draw
rule. The case was not changed. The side group, run again by hand on the same final
database: utilization (52.17%), chains (879 to 880), tm2_spacing,
power_windows, scan_sim (7,033 registers), bist_sim (17 runs), xsim,
netlist_cases, idcode_cases, bist_equiv (3 proofs, 3 bad cases),
floorplan and views_cases passed, and clock_slew failed::

   FAIL clock_slew 2 clock pins over the limit of 0.280 ns in 4 of 12 mode and corner runs; worst 0.311 ns at clkbuf_edge18208/A (func, slow), driven by clkbuf_edge18649/X

clkbuf_edge18649 is an sg13g2_buf_16 that drives 0.244 pF of wire to one
load, an edge buffer of an ECO round's clock step; the last round has no
clock step. The first run of the side group had failed clock_slew the
same way before it was stopped.

The ECO's final reading (reports/7_eco_final_reading.txt)::

   no violation on the final extraction
   rounds settled: 0

and the stage's clock report (reports/7_eco_clocks.txt)::

   bus_clk    setup  slow  wns    2.150 ns  tns      0.000 ns  failing 0  at zero 0
   bus_clk    hold   fast  wns    0.055 ns  tns      0.000 ns  failing 0  at zero 0
   core_clk   setup  slow  wns    0.485 ns  tns      0.000 ns  failing 0  at zero 0
   core_clk   hold   fast  wns    0.033 ns  tns      0.000 ns  failing 0  at zero 0
   tck        setup  slow  wns    0.000 ns  tns      0.000 ns  failing 0  at zero 1
   tck        hold   fast  wns    0.030 ns  tns      0.000 ns  failing 0  at zero 0

.. list-table:: Run r25 beside runs r24 and r23 (sign-off figures)
   :header-rows: 1

   * - Item
     - r23 (ungated)
     - r24 (gated, settings on)
     - r25 (gated, main's defaults)
   * - setup / hold slack, worst mode and corner
     - +0.468 / +0.045 ns
     - +0.534 / +0.046 ns
     - +0.529 / +0.044 ns
   * - port skew (goal 0.25 ns)
     - 0.233 ns
     - 0.400 ns (tck in shift)
     - 0.665 ns (tck in shift, slow: the tdo register at 3.595 ns against sign-off's tck reference arrival of 2.930 ns in its shift timing records at slow, read after the run)
   * - BIST window power (goal 108.6 mW)
     - 107.82 mW
     - 110.98 mW
     - 111.34 mW
   * - cell area, wire length
     - 918,224 um2, 4.067 m
     - 926,200 um2, 4.047 m
     - 925,573 um2, 4.060 m
   * - clock network slew, own check (limit 0.280 ns)
     - 0.183 ns
     - 0.249 ns
     - 0.311 ns, failed

Stage times at 7 threads, two or three runs side by side: global placement
783 s, tree 548 s, shift hold 194 s, global route 2,758 s, detailed route
2,018 s, ECO 5,904 s in three rounds (changes 204 by round 1's first
count, then 33 and 10).

Stage clock report
------------------

The ``tck setup slow wns 0.0 ns ... failing 1`` line of the report at
bbc23b9 is the chain 0 lockup latch ``scan_lockup_0_0``, which borrows
time under the flow's merged view (tree stage of this run: time borrowed
11.89 ns, slack 0.00, MET). The report counted a zero slack as failing,
and Tcl's ``expr`` turned the formatted ``0.000`` into ``0.0``. Since
d60bae1 the report counts only negative slack as failing, prints three
decimals and counts zero slack apart (``at zero``). The ECO's final
reading had passed such a latch before, and still does.

Max fanout after the diodes
---------------------------

A diode (sg13g2_antennanp) is a load, and the Liberty fanout limit of 8
counts it. On this run's routed database the extraction read at the start
of ECO round 1 listed 12 pins over the fanout limit; the nine nets looked
up all carried diodes, for example net11170 with 9 diodes and 4 cells.
The round's repairs run before its diode passes, and the last round has
no repair after them, so a diode on a net with eight loads in the last
round fails the final reading, as at bbc23b9.

Commit 83aee9e ran repair_design after the diodes. In round 1 of this
run both passes found ``far_load18556/X`` over the limit, and
repair_design reported no fanout violation and changed no cell. Read on
round 1's database, that net had 21 loads, diodes among them. Commit
f8b73e5 splits such a driver: its farthest loads, as few as bring it
within the limit, go behind sg13g2_buf_4 buffers in groups of at most the
limit. On round 1's database (placed, not routed) the split moved 15
loads behind 2 buffers and no pin was left over the limit. In this run
round 2's own repair_design, at the round's start, repaired the net, and
rounds 2 and 3 found no pin over the limit after their diodes, so the
split has not run on a routed database: whether it routes clean and keeps
the antenna rules is not shown.

Runs stopped
------------

- The first run of the session, ``make route THREADS=8`` at bbc23b9, read
  core_clk setup -4.353 ns at 23 endpoints after global route (slew up to
  7.18 ns on nets with diodes, such as ``_142006_/Y`` driving 0.51 pF).
  Its ECO was started twice by hand: the first stopped with an error when
  flow/eco_round.tcl was rewritten under it, the second was stopped by
  hand for the run above.
- Trial c, ``make route BUILD=build/regent_sfe_c PLACE_GATE_CENTROID=1
  ECO_ROUNDS=4 THREADS=7`` at bbc23b9 (run r24's settings), stopped in
  global route with GRT-0232: after the repair block's incremental route,
  two gcells at (1432.8, 417.6) to (1440.0, 432.0) um were one track over
  (capacity 18, usage 19; capacity 7, usage 8). Run r24 had passed the
  same stage with these settings.

Pictures
--------

runs/r25_routed_layout.png (flow/image.tcl) and runs/r25_clock_tree.png
(flow/clock_image.tcl) are of this run's final database.
