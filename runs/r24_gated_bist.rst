Run r24: release 2.0 with the BIST logic clock-gated
====================================================

Run r24 is the first layout of release 2.0 with a clock gate in every BIST
collar and March sequencer (RTL 1512505). It met every power goal of the
change outside the BIST window and failed two goals of sign-off, so it is
not a release. The sources are main's at commit bdaf1ed with
``PLACE_GATE_CENTROID=1 ECO_ROUNDS=4 THREADS=8``.

The run was not one ``make signoff`` from an empty build folder. Synthesis
to global routing ran as trial t31 from the working tree (the same content
as bf75053), and ``make signoff`` in a clone of bdaf1ed with its build
folder on t31's then ran detailed routing, the ECO, the views, sign-off and
every own check (exit status 1, from sign-off's goals). Two clean starts of
``make signoff`` from an empty build folder, at 04d325c and bdaf1ed, were
stopped by hand once the trial had shown their outcome. The stages are
repeatable at 8 threads: the clean start wrote a 5_cts.odb equal byte for
byte to t31's.

Results
-------

Sign-off ended::

   SIGNOFF FAIL regent_sfe (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail port_skew_ns: 0.40042 (at most 0.25)
   fail power_mw: 110.98 (at most 108.6)

Every other group passed. All 19 own checks passed: utilization
(52.17%), chains (879 to 880), tm2_spacing, power_windows, clock_slew
(0.249 ns), scan_sim (7,033 registers shifted), bist_sim (17 runs), xsim
(IDCODE 35fe0001), netlist_cases, idcode_cases, bist_equiv (3 proofs, 3 bad
cases), floorplan, views_cases, macro_power, ir_second, power_goals,
power_breakdown, current_density and phys_cases.

.. list-table:: Release 2.0's power goals, run r24 against run r23
   :header-rows: 1

   * - Figure
     - r23
     - r24
     - Goal
   * - Fitting window, datasheet macro power (ir_second)
     - 67.98 mW
     - 60.34 mW
     - at most 63.0 mW, met
   * - Whole fitting run, Liberty macro power (power_goals)
     - 55.79 mW
     - 48.15 mW
     - at most 51.0 mW, met
   * - Whole fitting run, clock network (power_goals)
     - 15.58 mW
     - 13.73 mW
     - at most 15.0 mW, met
   * - BIST collars, controller and March sequencers, fitting window (power_breakdown)
     - 5.77 mW
     - 0.18 mW
     - at most 0.5 mW, met
   * - BIST window, sign-off's power figure
     - 107.82 mW
     - 110.98 mW
     - at most 108.6 mW, missed

.. list-table:: Run r24 beside run r23
   :header-rows: 1

   * - Item
     - r23
     - r24
   * - setup, worst mode and corner
     - +0.468 ns, gram_compare_data[31] to u_collar_gram_a0.fail_address[2]
     - +0.534 ns, ref_compare_data[12] to u_collar_ref0.fail_address[4] (func, capture and bist, slow)
   * - hold, worst mode and corner
     - +0.045 ns, u_collar_ref5.bist_din[13] to u_ref5
     - +0.046 ns, u_collar_ref5.bist_din[9] to u_ref5 (every mode, fast)
   * - port skew tck / bus_clk / core_clk, worst mode
     - 0.233 (func) / 0.150 / 0.055 ns, tck in shift 0.202 ns
     - 0.400 (shift) / 0.190 / 0.056 ns, tck in func 0.197 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.183 ns; 111.6 ps
     - 0.249 ns; 133.3 ps
   * - BIST window; drop VDD / VSS
     - 107.82 mW; 0.504% / 0.521%
     - 110.98 mW; 0.521% / 0.543%
   * - fitting window; drop
     - 67.98 mW; 0.327%
     - 60.34 mW; 0.294%
   * - current density, BIST and fitting windows (limit 70%)
     - 27.1%, 12.4%
     - 31.5% (VSS Metal1), 19.3% (VDD Metal1)
   * - placed cells, cell area, wire length
     - 54,447, 918,224 um2, 4.067 m
     - 54,592, 926,200 um2, 4.047 m
   * - hold delay cells, clock buffers and dummy loads
     - 878, 1,674
     - 1,351, 1,884
   * - clock gates, their leaves and drivers
     - 76, 339, 76
     - 93, 483, 93
   * - registers, scan chains
     - 7,058, 879 and one of 880
     - 7,058, 879 and one of 880
   * - starting utilization
     - 52.38%
     - 52.17%

The flow ran at 8 threads: global placement 209 s, tree 213 s, shift hold
81 s, global route 952 s with no overflow, detailed route 802 s, ECO
2,138 s in four rounds (189, 23, 7 and 4 cells), final and views about
3 minutes.

Power by unit and class
-----------------------

runs/r24_power_bist.txt, runs/r24_power_window.txt and
runs/r24_power_whole.txt are the own check power_breakdown's output. In the
fitting window the gated registers draw 6.12 mW (r23: 5.98 mW over the 76
older gates alone) and the ungated ones 17.51 mW (23.27 mW); the clock
network falls from 15.45 to 13.58 mW.

.. list-table:: BIST logic, its clock leaves counted under the clock network
   :header-rows: 1

   * - Run
     - BIST collars
     - BIST controller
     - March sequencers
     - Together (r23)
   * - BIST window, 110.98 mW
     - 6.28 mW
     - 0.09 mW
     - 4.15 mW
     - 10.52 mW (10.50 mW)
   * - fitting window, 60.34 mW
     - 0.07 mW
     - 0.08 mW
     - 0.03 mW
     - 0.18 mW (5.77 mW)
   * - whole fitting run, 58.75 mW
     - 0.07 mW
     - 0.08 mW
     - 0.03 mW
     - 0.17 mW (5.77 mW)

BIST window
-----------

The BIST window drew 3.17 mW more than in run r23, and the clock network
3.35 mW of it. Each clock buffer is counted by the driver at the top of its
chain of clock buffers, with its power from sign-off's power folder:

.. list-table:: Clock buffers in the BIST window
   :header-rows: 1

   * - Buffers
     - r23
     - r24
   * - trees of core_clk, bus_clk and tck
     - 1,044, 13.40 mW
     - 951, 11.79 mW
   * - of which edge and far-register buffers
     - 38, 0.48 mW
     - 120, 0.91 mW
   * - behind the 17 new gates
     - none
     - 323, 4.96 mW
   * - of which leaves and drivers
     - none
     - 159, 2.52 mW
   * - of which edge, far-register and split buffers
     - none
     - 164, 2.43 mW
   * - behind the 76 older gates (closed in BIST)
     - 430, 0.00 mW
     - 441, 0.00 mW

A Gram collar's registers stand at its macro's pins on both long sides, so
they lie above and below the pair of Gram rows, 760 um wide.
flow/clock_gated.tcl splits them into leaves by count along the wider side,
so most leaves take registers from both sides and stand at a mean inside
the rows, all driven from one buffer at the gate. The slew repair on the
global routes then chained up to six edge buffers along each detour. The
trees lost those registers and drew 1.61 mW less, and the new nets drew
4.96 mW. The plan had expected 0.1 to 0.4 mW for the gates and split
buffers.

The clock picture (runs/r24_clock_tree.png, flow/clock_image.tcl) shows
the gated nets of the Gram collars crossing the rows.

Port skew in shift
------------------

The ``tdo`` register, clocked by the inverted ``tck`` on the TAP register
tree, came at 3.305 ns at slow against 2.880 ns in run r23. Its tree had
three delay buffers fewer at the root and two levels more, and the register
got a far-register buffer of its own (the tree stage added 124 of those
against 17 in r23). In func the mean of the 22 TAP port registers moved with
it (0.197 ns), but in shift the mean of 283 port registers is 2.904 ns, so
``tck`` reads 0.400 ns. No stage of the flow reads port skew in shift, as
listed since run r23.

Flow changes and their trials
-----------------------------

- Gate placement (bf75053, place(gate_centroid)). In the first placement
  of the gated RTL the placer left the 17 new gates 111 to 803 um from the
  centroid of their registers, pulled by ``bist_active``, which reaches
  every collar. Moved there before legalization they stood 5 to 44 um away,
  and u_collar_gram_a0's 84 um, since its centroid lies in the Gram rows.
- ECO rounds (bdaf1ed, eco(rounds)). With three rounds the third still
  changed cells, and the final extraction read -0.029 ns of hold at fast on
  the scan path from u_collar_gram_a0.dout_q[12] to
  u_collar_gram_a0.bist_din[14], whose capture clock ran through four edge
  buffers in series. With four rounds the fourth inserted two hold buffers
  and the final extraction had no violation.
- At the tree stage the gated RTL took 962 hold delay cells against 699 in
  r23, counted by the register or macro that each chain feeds: 145 into
  the collars (r23: 6), which now capture late behind their gates, 22 into
  the sequencers, 72 more in the engine, and 60 fewer at the macros' BIST
  inputs, which the collars now launch late.

Trials on the gated nets
------------------------

Both trials start from run r24's placement (the same 4_place.odb) at 8
threads, with ``PLACE_GATE_CENTROID=1 ECO_ROUNDS=4``.

- Trial ty gave the 17 new gated nets to the tree builder in place of
  flow/clock_gated.tcl. At global routing 560 buffers stood behind the new
  gates (395 tree buffers, 126 far-register buffers, 39 edge buffers), and
  the tree builder had cloned a collar gate. It was stopped after global
  routing and its setting was not kept.
- Trial tx gave a gated net with registers on both sides of the Gram rows a
  driver and leaves on each side (cts(gated_sides), 597f67f). At global
  routing 213 buffers stood behind the new gates against 316 in r24, 12 of
  them edge buffers against 97. Its ECO ended after four rounds (282, 46,
  10 and 0 cells) with setup +0.506 ns and hold +0.032 ns, but two gate
  outputs were over their slew and capacitance limits (u_collar_ref2's gate
  drove 0.42 pF at 2.62 ns), since the gate itself drove both side drivers
  across the rows. Its last round's database, taken through the final stage
  by hand, drew 109.72 mW in the BIST window (sign-off's power group alone):
  the new gates' buffers 223 and 3.29 mW, the trees 937 and 11.64 mW, and
  1,784 hold delay cells. ``tck`` port skew in shift read 0.742 ns, with
  ``tdo`` at 3.681 ns on the TAP register tree.

- Trial tx2 is tx with the two side drivers behind a driver beside the
  gate (8c47869). At global routing 242 buffers stood behind the new gates,
  34 of them edge buffers, now on the driver's nets across the rows, and
  core_clk setup was -2.49 ns at 95 endpoints after the stage's repair
  (tx: -0.602 ns at 51). It was stopped after global routing.

Trial tx takes 1.3 mW off the BIST window, not the 2.4 mW that the goal
needs, and its gates' outputs need a driver of their own. The tree stage
places the TAP register tree differently in each trial, and ``tdo``'s
clock is late in all three, so port skew in shift needs a step of its
own.

Not checked, and weaknesses
---------------------------

- Both misses stand in tb/pending with their figures.
- The run is not a clean ``make signoff`` (above).
- Sign-off's lock group was not applicable in the run's clone, which has
  no lock beside it; ``signoff lock`` in the checkout passes.
- The current density in the fitting window rose from 12.4% to 19.3%
  while its power fell; its hot spot moved to a VDD Metal1 segment, which
  was not traced.
- The hold delay cells rose from 878 to 1,351; in the fitting window they
  draw 0.42 mW.
