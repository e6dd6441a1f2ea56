r14: release 1.2, the lean clock tree with an ECO setup margin from the goal
============================================================================

This run is ``make signoff THREADS=11`` in a fresh clone of the repository
at commit 402e1d4, with an empty build folder and the RTL of the freeze
(a0ba48b), in one make call, with the settings of release 1.2 given in
the environment: ``CTS_LEAN=1``, ``CTS_SHIFT_HOLD_MARGIN=0.05``,
``CTS_SHIFT_PORT_HOLD_MARGIN=0.21`` and ``ECO_SETUP_MARGIN=0.2``. They were
off by default at that commit, so that main still built release 1.1. The
run met every goal of the release, and the settings were then turned on
by default in one commit. The tree, the hold margins, the peak draw and
the power classes are described in the record of run r13
(runs/r13_lean_clock_tree.rst); r14 differs from r13 only in the ECO's
setup margin.

The setup margin
----------------

Run r13 signed off at +0.087 ns on ``res_tready`` into ``res_tdata[6]``,
against the release's goal of +0.15 ns. The ECO's timing repair worked
to 0.02 ns and read +0.058 ns on that path, so it left the path alone.
The margin is now derived from the goal in doc/constraints.rst (Setup
margin at the ECO): 0.15 ns, plus 0.05 ns for an ECO reading above
sign-off's, gives 0.20 ns.

Before the full run we ran the ECO stage alone with the new margin on
r13's routed database (``make build/regent_sfe/7_eco.odb THREADS=4`` on a
copy of r13's stage databases, whose stamps were unchanged), then the
final stage and sign-off's timing groups (``signoff run --only timing``).
Round 1 found two endpoints under 0.20 ns, the path above and the chain 0
lockup latch, whose borrowed time reads zero slack, and sized the
sg13g2_a21oi_1 that drives 96 fF on the path to sg13g2_a21oi_2. Sign-off
then read:

.. list-table:: ECO trial on run r13's routed database, sign-off timing, func, slow
   :header-rows: 1

   * - Endpoint
     - r13
     - trial, ECO reading
     - trial, sign-off
   * - ``res_tdata[6]``
     - +0.087 ns
     - +0.26 ns or more
     - +0.36 ns or more
   * - ``res_tdata[13]``
     - +0.250 ns
     - +0.20 ns
     - +0.249 ns
   * - worst setup, every mode
     - +0.087 ns
     - not read
     - +0.249 ns
   * - worst hold, every mode and corner
     - +0.047 ns
     - not read
     - +0.047 ns

In run r14 itself the routing differs from r13's from global route on,
as in earlier reruns, and the margin had nothing to do on this path: the
ECO read ``res_tdata[6]`` at +0.21 ns from its first round, because the
sg13g2_o21ai_1 on the path now drives 25.6 fF where it drove 32 fF in
r13. The ECO's setup repair found only the lockup latch under 0.20 ns in
each round. The margin stands as a guard for reruns whose routing leaves
the path short, as the trial shows. The path's cause, an sg13g2_a21oi_1
that drives 96 fF behind a 0.60 ns input hold delay cell, is unchanged.

Results
-------

Sign-off ended ``SIGNOFF PASS regent_sfe: 28 passed``, all 13 own checks
passed, and ``make signoff`` exited with status 0::

   figures: ... cell_area_um2=9.1173e+05 wire_length_um=4.0207e+06 power_mw=69.624 period_ns=8.333
            setup_slack_ns=0.22122 hold_slack_ns=0.047423 timed_endpoints=84866 ...
   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ir_second        pass   426 s  PASS ir_second worst rail 0.307% of 1.2 V (limit 1.6%) at 66.01 mW, test=workload,seed=1
                                  in mode func, clock_power_mw 15.38 mW, liberty_power_mw 55.40 mW
   current_density  pass    50 s  PASS current_density 659533 segments, worst 16.2% of the LEF limit (VSS Metal1), allowed 70%
   clock_slew       pass    89 s  PASS clock_slew worst clock slew 0.216 ns at u_engine.u_update.g_x\[5\].value_q\[2\]$_DFF_PN0_/CLK
                                  (func, slow) within the limit of 0.280 ns, 10466 pins in 12 mode and corner runs

The placement was the same as r13's (the same SHA-256 for 4_place.odb
and 5_shift_hold.odb). Global route ended with no overflow, detailed
route with 0 violations, and the ECO in rounds of 117, 13 and 0 changed
cells, with no violation on its final extraction. Stage times at 11
threads: synthesis 90 s, placement 465 s, tree 367 s, shift hold 155 s,
global route 3,324 s, detailed route 1,854 s, ECO 3,616 s, final 192 s.

.. list-table:: Flow timing, core_clk, slow setup and fast hold (reports/\*_clocks.txt)
   :header-rows: 1

   * - Point
     - r13
     - r14
   * - tree stage, after repair
     - +0.085 / +0.007 ns
     - +0.085 / +0.007 ns
   * - global route, after repair
     - +0.058 / +0.051 ns
     - -0.613 / +0.051 ns
   * - detailed route, extracted (ECO round 1's reading)
     - +0.069 / +0.010 ns
     - -0.115 / 0.000 ns
   * - after the ECO (final extraction)
     - +0.058 / +0.031 ns
     - +0.205 / +0.032 ns

Global route left 12 endpoints failing behind ``gram_compare_data[1]``,
a register whose output drove 0.48 pF against its 0.30 pF limit into the
Gram collar's fail address registers (-0.61 ns). The global route stage's
repair left that load, as it left 27 to 34 electrical violations in runs
r12 to r14, and the ECO's first repair_design sized the register and the
next gate, after which the path met.

Before and after
----------------

Power figures are estimates (typical corner, zero-delay activity,
datasheet macro power). r12's power, drop and current density at the
datasheet macro power are from the runs on its database in r13's record.

.. list-table::
   :header-rows: 1

   * - Item
     - r12 (release 1.1)
     - r13
     - r14 (release 1.2)
   * - fitting run: clock buffers and dummy loads
     - 21.53 mW
     - 15.15 mW
     - 15.13 mW
   * - fitting run: clock network (clock_power_mw), goal 16.0
     - 21.81 mW
     - 15.39 mW
     - 15.38 mW
   * - fitting run: registers, gated and ungated
     - 5.66 and 23.10 mW
     - 5.62 and 22.95 mW
     - 5.62 and 22.95 mW
   * - fitting run: hold delay cells, repair buffers
     - 0.41 and 3.54 mW
     - 0.26 and 3.52 mW
     - 0.26 and 3.54 mW
   * - fitting run: total, macros at Liberty power, goal 56.0
     - 62.22 mW
     - 55.40 mW
     - 55.40 mW
   * - fitting run: total, macros at datasheet power
     - 72.83 mW
     - 66.01 mW
     - 66.01 mW
   * - BIST run (the peak): clock network, total
     - 17.89 and 73.87 mW
     - 13.93 and 69.61 mW
     - 13.92 and 69.62 mW
   * - static drop at the peak, VDD and VSS (limit 1.6%)
     - 0.326% and 0.365%
     - 0.308% and 0.352%
     - 0.309% and 0.351%
   * - supply current density at the peak (limit 70%)
     - 20.7%
     - 16.1%
     - 16.2% (VSS Metal1)
   * - clock buffers (clkbuf, delaybuf, bus_clock_delay)
     - 1,873
     - 1,533
     - 1,536
   * - clock dummy loads
     - 148
     - 145
     - 145
   * - hold delay cells
     - 1,835
     - 955
     - 955
   * - standard cells, cell area
     - 55,333, 954,351 um2
     - 54,138, 911,611 um2
     - 54,153, 911,725 um2
   * - setup, every mode (goal +0.15 ns)
     - +0.252 ns
     - +0.087 ns
     - +0.221 ns
   * - hold, every mode and corner
     - +0.066 ns
     - +0.047 ns
     - +0.047 ns
   * - port skew, worst mode at slow: bus_clk, core_clk, tck (goals 0.25, 0.25, 1.2 ns)
     - 0.136, 0.139, 0.518 ns
     - 0.136, 0.094, 0.234 ns
     - 0.135, 0.084, 0.227 ns
   * - clock network slew, own check (limit 0.28 ns)
     - 0.189 ns
     - 0.219 ns
     - 0.216 ns
   * - sign-off clock pin slew at typical (limit 150 ps)
     - 63.1 ps
     - 132.6 ps
     - 130.7 ps
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

The tck port skew is the worst over the modes, which is the ``shift``
mode for r13 and r14 (in ``func`` 0.165 and 0.166 ns); r13's record and
README gave the ``func`` figure. The worst setup path is still
``res_tready`` into ``res_tdata[6]``, at +0.221 ns.

Release run
-----------

After the settings were turned on by default and runs/signoff.csv was
recorded (commit ea7066e, signoff/pending empty), ``signoff run
signoff/regent_sfe.toml --release`` on r14's database, with its own
output folder, ended with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The stamps of r14's flow stages, synthesis to the final stage, were
unchanged when computed at that commit with no setting in the
environment, so main's default flow builds this database. The stamps of
the view stages were not computed. CI (.ci/run in a fresh clone at ea7066e, empty
HOME, 4 threads) ended with 5 passed, 0 failed.

What was not checked
--------------------

* The trial's figures are sign-off's timing groups only, on a database
  that was not signed off in full.
* The margin's allowance of 0.05 ns for an ECO reading above sign-off's
  rests on eleven endpoints of runs r12, r13 and r14 and of the trial, on
  which the ECO read 0.01 to 0.14 ns below sign-off and never above.
* The global route stage continues with setup misses and electrical
  violations that its repair left (r14: -0.613 ns at one register's
  overloaded output) and relies on the ECO for them. It was not changed.
* Clock gating of the BIST collars and March sequencers was not made
  (r13's record gives the estimate).

Pictures
--------

.. image:: r14_routed_layout.png

.. image:: r14_clock_tree.png

The clock network, driver to load, coloured by tree (flow/clock_image.tcl
on r14's routed database).
