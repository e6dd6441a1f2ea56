r12: a clock tree per side of the Gram rows, and release 1.1
============================================================

This run is ``make signoff THREADS=11`` in a fresh clone of the repository
at commit 6d76259, with an empty build folder and the RTL of the freeze
(a0ba48b), in one make call. The one change from run r11's flow is that
the core clock's tree is built per side of the Gram rows by default
(``cts(sides)`` 1 in flow/setup.tcl, flow/clock_sides.tcl). Nothing else
shared the machine's cores with the flow stages but a test of the ECO
stage on the trial's routed database (4 threads, below) and short readings
of r11's database at 2 threads, so the stage times are close to clean.
During sign-off the project's clock slew check was also run alone on the
database.

Why the tree changed
--------------------

Run r11 left one clock network pin over the SDC's clock transition limit
of 0.28 ns at slow (0.308 ns at ``clkbuf_edge19660/A``), behind a
buf_16 driving 0.252 pF of wire round the Gram rows; r10 had 3 such pins
and r09 had 8, and r10's worst was on a branch round the rows as well
(r11's record). The tree builder clusters sinks by distance, and on r11's
tree 24 clock nets had their driver on one side of the rows and loads on
the other, so that their wires went round a set of rows. With
``cts(sides)``, the core clock's sinks are split at
the corridor between the rows (y 640.7 um) onto two nets behind
sg13g2_buf_16 taps in the centre gap (x 1,149.9 um), 2,124 sinks above
and 1,944 below, and the tree builder builds each side alone, with every
net of the clock network named to it. Run r11's record has the trial on
r11's placement through detailed route.

Results
-------

.. list-table:: Stage times (11 threads)
   :header-rows: 1

   * - Stage
     - r11
     - r12
   * - synthesis
     - 76 s
     - 55 s
   * - global placement
     - 355 s
     - 247 s
   * - clock tree, clock edges and repair
     - 576 s
     - 303 s
   * - bus tree and shift hold
     - 264 s
     - 174 s
   * - global route with repair
     - 2,644 s
     - 2,350 s
   * - detailed route with antenna passes
     - 1,863 s
     - 1,892 s
   * - ECO
     - 3,873 s, three rounds
     - 3,063 s, three rounds, the third without change
   * - final, stream and views
     - 198, 14 and 417 s
     - 148, 10 and 374 s

r11's global and detailed routes and the start of its ECO ran beside trial
runs (r11's record), and what shared the machine during r11's earlier
stages was not written down, so the two columns differ in load as well as
in the flow.

The tree stage gave the trial's figures again: setup +0.159 ns and hold
+0.020 ns on core_clk after repair, 1,063 delay cells. The clock step on
the global routes added one buffer in each of its three calls (worst
0.277, 0.292 and 0.243 ns before, against a target of 0.224 ns); r11's
added 89 and did not converge (1.010 to 1.213 ns). Global route ended with
no overflow (34.6% of the resources used), and detailed route with 0
violations.

.. list-table:: Flow timing, core_clk, slow setup and fast hold (reports/\*_clocks.txt)
   :header-rows: 1

   * - Point
     - r11
     - r12
   * - tree stage, after repair
     - +0.041 / +0.038 ns
     - +0.159 / +0.020 ns
   * - global route, after repair
     - -0.076 / -0.091 ns
     - +0.025 / +0.065 ns
   * - detailed route, extracted (ECO round 1's reading)
     - +0.227 / -0.179 ns
     - +0.124 / +0.040 ns
   * - after ECO round 1, extracted
     - -0.133 / -0.324 ns
     - +0.121 / +0.041 ns
   * - after ECO round 2, extracted
     - +0.281 / -0.076 ns
     - +0.121 / +0.041 ns
   * - after the ECO (final extraction)
     - +0.281 / +0.026 ns
     - +0.121 / +0.041 ns

Each ECO round (logs/7_eco_round1.log to 7_eco_round3.log)::

   round 1: clock slew worst 0.189 ns, no buffer;
            port clock: 2 bus_clk leaves moved, 4 buffers removed, worst 0.594 ns off the mean;
            hold 7 endpoints, 7 buffers; far loads 32 drivers and 29 nets, 81 buffers;
            102 new or resized cells, 189 nets routed again; antenna passes 14, then 1 violation
   round 2: clock slew worst 0.189 ns, no buffer; port registers within 0.144 ns of their mean;
            far loads 3 drivers, 4 buffers; 6 new or resized cells, 11 nets routed again
   round 3: last round, no clock step; 0 new or resized cells, so the ECO ended

With no clock branch across the rows, the clock step found nothing over
its target in either round that has one, and the hold repair of round 1
found 7 endpoints (40 in r11's round 1). Round 1's far-load buffers did not cost setup at
the next extraction this time (+0.124 to +0.121 ns). The flow's own
report after the ECO has no electrical violation, and its worst tck hold
is +0.041 ns (below, on r11's -0.006 ns).

A rerun of release 1.1, ``make signoff THREADS=11`` from a clean checkout
of baf9851 on another machine of the same kind, repeated this run's
figures exactly through global route (tree stage +0.159 / +0.020 ns,
global route +0.025 / +0.065 ns) and differed from detailed route on. Its
ECO rounds changed 104, 10 and 1 cells, so its third round was not the
round without change that ended this run's ECO, and its log said
``eco: the last of 3 rounds still changed cells`` while the stage went
on. It ended with SIGNOFF PASS at setup +0.266 ns and hold +0.064 ns.
Since then the ECO stage passes only if the extraction of its final
database reads no timing or electrical violation (doc/constraints.rst,
Use in the flow).

Sign-off (``make signoff``, the sign-off command's run in
build/signoff/regent_sfe of the clone) passed every group; the last
lines::

   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 3172 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=9.5435e+05 wire_length_um=4.0794e+06 power_mw=62.218 period_ns=8.333
            setup_slack_ns=0.2523 hold_slack_ns=0.066347 ...
   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path at slow is ``res_tready`` into the packer's
``res_tdata[11]`` register, +0.252 ns, in func, capture and bist. It is
the port group with the least setup slack in r09's record too, whose time
goes into a round trip through the packer's select logic. Why it lost
0.22 ns against r11's worst path was not traced. The worst hold is
+0.066 ns at fast, from
``u_collar_ref0.dout_q[14]`` to the scan input of lane 0's
``operand_a_q[6]``. Port skew at slow is 0.136 ns on bus_clk (144 port
registers), 0.139 ns on core_clk (105) and 0.518 ns on tck (22, at
``tdo``, limit 1.2 ns; r11 0.209 ns). The worst electrical figures are
0.468 ns of slew at ``u_gram_b1.u_macro/A_BIST_DIN[13]`` (limit 0.595 ns)
and 50.4 fF on ``u_gram_a1.u_macro/A_DOUT[32]`` (limit 64 fF). Static
drop is 0.298% on VSS and 0.301% on VDD at 62.22 mW, of which the clock
network draws 21.81 mW. The DRC deck ran its 862 rules clean, and LVS
compared 148,496 instances and 55,685 nets. The lock check reads N/A in a
clone outside the project's folder tree; the run wrote runs/signoff.csv.

The clone's signoff/pending held one row at the start, ``clock_slew``,
for the project's own check. The sign-off command does not read rows with
keys other than its own checks, so the verdict does not depend on it.
Once the own check had passed, the row was removed (commit 7eefb80), and
the release run below read an empty pending list.

.. list-table:: Before and after (sign-off at slow unless stated)
   :header-rows: 1

   * - Item
     - r10
     - r11
     - r12
   * - setup, worst over modes
     - +0.197 ns
     - +0.472 ns
     - +0.252 ns
   * - hold, worst over modes and corners
     - -0.081 ns (10 at fast, 3 at typical)
     - +0.051 ns
     - +0.066 ns
   * - port skew at slow, bus_clk / core_clk / tck
     - 0.684 ns on bus_clk (limit 0.5)
     - 0.111 / 0.195 / 0.209 ns
     - 0.136 / 0.139 / 0.518 ns
   * - register outputs over 300 fF
     - 5, worst 310.4 fF
     - 0
     - 0
   * - worst clock network pin (own check)
     - 0.346 ns, 3 pins over 0.28 ns
     - 0.308 ns, 1 pin over
     - 0.189 ns, none over
   * - static drop, VSS and VDD; power
     - 0.38% and 0.37%
     - 0.34% and 0.34%; 67.36 mW
     - 0.30% and 0.30%; 62.22 mW
   * - supply current density (own check)
     - 33.9%
     - 26.5%
     - 12.9%
   * - standard cells (scripts/size_breakdown.py)
     - 56,717
     - 56,848
     - 55,333
   * - sign-off verdict; ``make signoff`` exit status
     - SIGNOFF FAIL
     - SIGNOFF PASS; 2 (own clock slew check)
     - SIGNOFF PASS; 0

The project's clock slew check on the same database (``make signoff``'s
own pass, logs/own_clock_slew.log)::

   PASS clock_slew worst clock slew 0.189 ns at u_ref0.u_macro/A_BIST_CLK (func, slow)
        within the limit of 0.280 ns, 11143 pins in 12 mode and corner runs

The next pins are leaf buffer inputs on the tree below the rows at 0.169
and 0.166 ns, behind sg13g2_buf_8 drivers with 0.14 to 0.16 pF of wire.
The check was also run alone on the database before the make call
reached it, with the same result. Sign-off's clock slew items (registers
at typical, 150 ps) pass, worst 63.1 ps.

Size
----

``scripts/size_breakdown.py`` on the routed databases:

.. list-table:: Cells added by the tree and hold repair
   :header-rows: 1

   * - Class
     - r11
     - r12
   * - hold delay cells (dlygate*)
     - 2,914 (47,584 um2)
     - 1,835 (29,965 um2)
   * - clock buffers (clkbuf*, delaybuf*, bus_clock_delay*)
     - 2,075 (63,423 um2)
     - 1,873 (56,567 um2)
   * - clock dummy loads (clkload*)
     - 279
     - 148
   * - far-load buffers
     - 775
     - 717
   * - standard cells in total
     - 56,848 (982,002 um2)
     - 55,333 (954,351 um2)

The RTL's own logic, registers and clock gates are the same 43,869 cells
in both. Of the 1,515 cells fewer, 1,470 are in the classes above, 29 are
rebuffer and hold repair buffers, 18 are antenna diodes, and the other
repair classes differ by 2 cells or less. By stage, the hold delay cells
came to 1,063 at the tree stage (r11: 1,444), 760 in the shift hold repair
(871), none at global route (12) and 7 in the ECO (105).
Why the tree stage needs fewer was not analysed; its register arrivals
spread wider than r11's (trial, r11's record), not narrower.

Pictures
--------

* r12_routed_layout.png: the routed block (flow/image.tcl).
* r12_clock_tree.png: the clock network of the routed block, a straight
  line from each clock net's driver to each load, coloured by tree
  (flow/clock_image.tcl). It was made after the run, in the clone pulled
  to commit c14e9ee, by ``make build/regent_sfe/reports/8_final_clock.png``;
  every stage's stamp was unchanged, so no stage ran again. The tree
  above the rows (983 nets, 3,654 sinks) and the one below (836 nets,
  3,042 sinks) meet only at the two taps in the centre gap; the upper
  Gram row is clocked from above and the lower from below. bus_clk (63 nets, 219 sinks) reaches the event bus port
  registers at the west and east edges, and tck (68 nets, 172 sinks) the
  TAP in the south-west.

Own checks
----------

``make signoff``'s own pass (logs/own_checks.txt of the clone) passed all
thirteen, and ``make signoff`` ended with exit status 0::

   utilization      pass  PASS utilization 52.12% at the start of placement, target 52.0% +- 0.30
   chains           pass  PASS chains 8 chains traced, lengths 879 to 879 flops, file and netlist agree
   current_density  pass  PASS current_density 692875 segments, worst 12.9% of the LEF limit (VSS Metal1), allowed 70%
   tm2_spacing      pass  PASS tm2_spacing closest parallel spacing 8.000 um, at least 5 um (TM2.bR)
   ir_second        pass  PASS ir_second worst rail 0.317% of 1.2 V (limit 1.6%) at 60.21 mW, test=bist_power,seed=8 in mode bist
   clock_slew       pass  PASS clock_slew worst clock slew 0.189 ns at u_ref0.u_macro/A_BIST_CLK (func, slow) ...
   scan_sim         pass  PASS scan_sim chains 8, flops shifted 7032, mismatches 0 (... 12382 TCK cycles ...)
   bist_sim         pass  PASS bist_sim 17 runs; clean no fail in 25667 cycles; ... sweep 14 of 14 macros ...
   xsim             pass  PASS xsim 109 output bits checked, ... 0 unknown of 3135 output samples, 0 function failures
   netlist_cases    pass  PASS xsim-cases 3 of 3 bad netlists rejected on the output that lost its reset
   phys_cases       pass  PASS phys_cases every bad input rejected
   floorplan        pass  (last line of its bad cases) FAIL pins: spec_tvalid is on the east edge, expected north
   views_cases      pass  (last line of its bad cases) FAIL views: spef failed in build/regent_sfe/views_cases/spef_missing

The last two print the rejection of their last bad input as their last
line. Their logs (own_floorplan.log, own_views_cases.log) show the check
passing on the run's database (5 floorplan items, 15 view files) and each
bad input rejected on its own item (3 floorplan cases, 7 view cases).

Release 1.1
-----------

The release run is ``signoff run signoff/regent_sfe.toml --release
--out build/signoff_release`` on r12's database, from a second clone of
the repository whose build folder is a link to the run's. Its first try,
at commit 7564cc4, failed one group::

   FAIL  record       13 of 18 items passed, 0 s
           fail cell_area_um2: 9.5435e+05, recorded as 9.82e+05 (within 1.96e+04)
           fail setup_slack_ns: 0.2523, recorded as 0.47196 (within 0.167)
           ...
   SIGNOFF FAIL regent_sfe (not signed off): 28 passed; failed: record; ...

runs/signoff.csv in that commit still held r11's figures, since the
run's ``--record`` had written the new figures in the run's clone only.
They were committed (c14e9ee), the second clone was pulled to it, and the
release run was started again. It ended::

   PASS  drc          3 of 3 items passed, 1219 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC group notes that the kit's extra rules were not run, since this is
a release of over 10,000 cells; the recorded run above ran them (862
rules, clean). The lock check reads N/A in the clone; ``signoff lock`` in
the project's checkout printed ``LOCK PASS``. Release 1.1 is r12's
database with commit c14e9ee.

The flow's tck hold at the lockup latch
---------------------------------------

r11's record left open why the flow's own timing read -0.006 ns of hold
at ``scan_lockup_0_0/D`` while sign-off did not. On r11's final database,
with its SPEF and the flow's constraints and propagated clocks
(``report_checks -to scan_lockup_0_0/D -path_delay min``), the path is
launched by ``u_event_bus.entry_q[32]`` on bus_clk and captured by the
latch on tck, through the bus clock mux. The flow's single SDC leaves
``scan_en`` and test mode free, so both clocks pass the mux, and nothing
removes the pair bus_clk to tck. In no sign-off mode do the two meet
there: in shift both registers run on tck, and in func, capture and bist
both run on bus_clk (the same path on bus_clk reads +0.146 ns). The miss
is an artefact of the merged constraints. The same pair gives the
latch's ``tck setup 0.0 ns failing 1`` line in every flow report: the
latch borrows 11.58 ns, and the report counts a zero slack as failing.
In r12 the flow's worst tck hold is +0.041 ns; whether the pair moved
with the bus tree's latency was not read. The SDC was not changed for it.

Left open or unchecked
----------------------

* The worst setup path, ``res_tready`` into the packer (+0.252 ns), is
  0.22 ns below r11's worst; the cause was not traced. A placement region
  for the packer's result path at the east edge has been proposed since
  r09 and was not tried.
* tck port skew rose from 0.209 to 0.518 ns at slow (limit 1.2 ns), at
  ``tdo``, against the mean of the 22 tck port registers. Read on both
  final databases (flow constraints, slow SPEF, propagated clocks): the
  inverter ``_161909_`` that gives ``tdo`` and ``tdo_en`` their falling
  edge drove them directly in r11; in r12 its output net, which is on the
  list of clock nets that the per-side option hands to the tree builder,
  got a tree of two sg13g2_buf_16 (``clkbuf_0__000205_``,
  ``clkbuf_1_1__f__000205_``), 0.24 ns for two loads. The list was not
  changed in this run.
* Round 3's repair_design stopped twice on RSZ-0074 (``net10424``, a
  global route that reaches one of its four pins), as in r11. It came
  after a first repair_design call that found nothing to repair and a
  repair_timing that changed nothing, so the round lost nothing; the
  cause in the router's state was not traced.
* The flow's merged SDC still times the bus_clk to tck pair at the lockup
  latch (above), and its reports still count that latch's zero setup
  slack as a failing tck endpoint.
* A test of the ECO stage on the trial's routed database (4 threads,
  flow/eco.tcl outside make, started while the run was in global route)
  ended the same way: rounds of 101 and 3 cells, a third without change,
  +0.255 / +0.036 ns in the flow's timing and no electrical violation. Its
  routed database was not the run's: the trial ran the tree, bus tree and
  global route at 3 threads, and its global route read -0.183 ns of setup
  against the run's +0.025 ns, so its figures are not the run's.

