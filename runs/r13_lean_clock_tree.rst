r13: a lean clock tree, derived hold margins and the peak draw at datasheet macro power
========================================================================================

This run is ``make signoff THREADS=11`` in a fresh clone of the repository
at commit 0f517c5, with an empty build folder and the RTL of the freeze
(a0ba48b), in one make call, with the new flow settings given in the
environment: ``CTS_LEAN=1``, ``CTS_SHIFT_HOLD_MARGIN=0.05`` and
``CTS_SHIFT_PORT_HOLD_MARGIN=0.21``. They were off by default at that
commit, so that main still built release 1.1. The run is release 1.2's
candidate.

Peak draw on release 1.1
------------------------

Release 1.1 was signed off with the fitting run as sign-off's power
workload, because the macros' Liberty power gives all 14 macros only
12.7 mW in the BIST run. Their datasheets give 2.1 times as much in the BIST
run and 5.5 times as much in the fitting run. scripts/macro_power.py reads each macro's access rate from a run's
activity and gives sign-off the adder (``macro_mw``) that makes each macro
type's power its datasheet figure in place of Liberty's (specification,
Power). We ran sign-off's power and IR checks again on r12's routed
database with the adders of each run:

.. list-table:: Run r12's routed database, typical corner (estimates)
   :header-rows: 1

   * - Run
     - Macros, Liberty
     - Macros, datasheet
     - Power
     - Drop VDD, VSS
     - Current density
   * - fitting (mode ``func``)
     - 2.37 mW
     - 12.97 mW
     - 72.83 mW
     - 0.340%, 0.337%
     - 13.7%
   * - BIST (mode ``bist``)
     - 12.71 mW
     - 26.37 mW
     - 73.87 mW
     - 0.326%, 0.365%
     - 20.7%

The BIST run is the peak, so it is now sign-off's power workload, and
scripts/check_ir_second.py runs the fitting run with its own adders. The
BIST figure is an average over the whole test. All 14 macros run together
only in the first 4,480 cycles of March C-; with every macro at its full
datasheet power and the rest at the BIST run's average, the block draws
104.3 mW, with 0.451% and 0.477% of drop and 21.5% of the current density
limit, still within both limits.

Where the power goes
--------------------

scripts/power_breakdown.py splits sign-off's instance power by class and by
unit (the units of the placement picture, flow/unit_map.tcl). Run r12, with
the datasheet macro power:

.. list-table:: Power by class, run r12 (mW)
   :header-rows: 1

   * - Class
     - Fitting
     - BIST
   * - clock buffers and dummy loads
     - 21.53
     - 17.73
   * - clock gates and muxes
     - 0.28
     - 0.16
   * - registers behind a clock gate (2,704)
     - 5.66, of which clock pin 1.73
     - 0.54, of which clock pin 0.11
   * - other registers (4,355)
     - 23.10, of which clock pin 10.34
     - 23.33, of which clock pin 10.34
   * - macros, datasheet (Liberty)
     - 12.97 (2.37)
     - 26.37 (12.71)
   * - hold delay cells (1,835)
     - 0.41
     - 0.82
   * - repair buffers
     - 3.54
     - 4.11
   * - other logic
     - 5.34
     - 0.83
   * - total
     - 72.83
     - 73.87

The clock pin shares are estimates from the typical Liberty's clock pin
tables. By unit, the fitting run's largest after the clock tree (21.54 mW)
and the macros (12.97 mW) are the BIST controller and collars (5.94 mW,
idle but clocked), the update unit (4.38 mW) and the macro pin registers
(3.22 mW); each lane draws 1.95 to 2.42 mW. The clock tree and the
registers that hold their value on the bare clock are where the power goes,
so the tree comes first and clock gating second.

The tree
--------

Run r12's tree stage held 1,867 clock buffers, all sg13g2_buf_8 and
sg13g2_buf_16, with 5.8 registers a leaf net. The tree builder had given
each of the 76 gated nets an H-tree of up to 15 buffers, 777 in all. The
tree is now derived from the clock transition limit (doc/constraints.rst,
Clock tree) and built with ``cts(lean)``: sg13g2_buf_4 leaves of up to
eight registers, sg13g2_buf_8 tree buffers, each gated net split by
position behind leaves and one driver buffer beside its gate
(flow/clock_gated.tcl), and nets that their driver reaches alone left out
of the tree builder. That last rule takes the two sg13g2_buf_16 off the
inverted ``tck`` net of ``tdo`` and ``tdo_en``.

We tried it on r12's placement at the tree stage (4 threads, read with
placement parasitics and 0.1 input activity, an estimate):

.. list-table:: Tree stage on r12's placement
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Clock power estimate
     - Setup, hold after repair
     - Delay cells
   * - r12
     - 1,867
     - 20.2 mW
     - +0.159, +0.020 ns
     - 1,063
   * - ``cts(lean)``, sg13g2_buf_8 tree buffers
     - 1,502
     - 13.8 mW
     - +0.085, +0.007 ns
     - 833
   * - ``cts(lean)``, sg13g2_buf_4 tree buffers
     - 1,507
     - 12.2 mW
     - +0.002, +0.013 ns
     - 992

With sg13g2_buf_4 tree buffers a register sits 16 buffers below the
clock port with 3.0 ns of latency at slow, and the worst ``res_tready``
path, read again with the tree built, lost 0.21 ns of setup against the
sg13g2_buf_8 tree (-0.155 against +0.055 ns). Release 1.2 asks at least
+0.15 ns of setup at sign-off in every mode, so the tree buffer is
sg13g2_buf_8. A first trial let a gate drive up to two leaves itself and
gave larger groups a driver at their centroid (43 drivers for 76 gates).
The gates stand up to a few hundred um from their registers, so 36 gate
nets were left at up to 0.785 ns of transition, and every gate now has a
driver beside it.

Hold delay cells
----------------

Of r12's 1,835 delay cells, 1,063 came at the tree stage and 760 in the
shift repair, 943 of them on scan inputs and 659 on macro inputs (543 on
the BIST inputs). The shift repair's 0.1 ns margin padded again the core
paths that the tree stage had repaired at 0.05 ns, since both read the same
paths and those moved alike (0.029 ns at the 99th percentile to the final
extraction). The margins are now derived from how far each stage's hold
moved to the final extraction in r12 (doc/constraints.rst, Hold margins):
0.05 ns at the tree stage, on the global routes and in the shift repair,
0.21 ns more at the outputs in shift, and 0.03 ns in the ECO.

Clock gating
------------

We read every register that is not behind a gate, the cycles in which its
value is used, and its power in both runs (typical corner, zero-delay
activity; every saving an estimate):

.. list-table:: Gating candidates, run r12 (mW, estimates)
   :header-rows: 1

   * - Group
     - Registers
     - Gates
     - Power, fitting
     - Saving, fitting
     - Saving, BIST
     - Enable
   * - BIST collars outside a BIST run
     - 710
     - 14
     - 3.72
     - 5.16 to 6.46
     - -1.22 to 1.26
     - ``bist_active``, a new port of the collar
   * - March sequencers outside a BIST run
     - 388
     - 3
     - 2.02
     - 2.84 to 3.56
     - -0.64 to 0.73
     - ``bist_active``, a new port
   * - packer result and skid registers
     - 337
     - 2
     - 1.50
     - 2.23 to 2.85
     - 2.47 to 3.09
     - ``load`` and ``take`` of the packer
   * - SRAM DOUT registers
     - 416
     - 14
     - 2.29
     - 1.86 to 2.78
     - 1.88 to 2.80
     - a read one cycle earlier, new logic
   * - ingest buffers and write data
     - 178
     - 6
     - 0.92
     - 1.12 to 1.46
     - 1.12 to 1.47
     - existing enables
   * - update stages 7 to 12
     - 275
     - 6
     - 1.48
     - 1.05 to 1.68
     - 1.94 to 2.45
     - existing valid bits
   * - reconstruction datapath
     - 132
     - 4
     - 0.70
     - 0.97 to 1.22
     - 0.88 to 1.12
     - existing valid bits
   * - lane product registers
     - 768
     - 16
     - 4.46
     - -0.68 to 1.71
     - 5.11 to 6.60
     - existing valid bits

The first two draw enough to matter: the BIST collars and March
sequencers are clocked through the whole fitting run and never change
there, and gating them on ``bist_active`` saves 8.0 to 10.0 mW of the
fitting run. The lanes are busy in 72% of the fitting run, so gating their
products would save little there. The reference addresses, the TAP data
register and the lane control bits save under 0.5 mW each, and the event
bus has no enable. The estimates do not count the enable logic, and the
collar, skid and DOUT registers would hold stale values in cycles that
nobody reads, which needs a sequential equivalence proof and a bench
check.

Gating is an RTL change, and this run keeps the RTL of the freeze. The
collar and March gating is the next change to the power, with this table
as its reason; it was not made or tried here.

Results
-------

Sign-off ended ``SIGNOFF PASS regent_sfe: 28 passed``, all 13 own checks
passed (the fitting run's power goals in ``ir_second`` among them), and
``make signoff`` exited with status 0. The summary lines of ``floorplan``
and ``views_cases`` now end with the good case's verdict::

   ir_second        pass   343 s  PASS ir_second worst rail 0.307% of 1.2 V (limit 1.6%) at 66.01 mW, test=workload,seed=1
                                  in mode func, clock_power_mw 15.39 mW, liberty_power_mw 55.40 mW
   current_density  pass    39 s  PASS current_density 659488 segments, worst 16.1% of the LEF limit (VSS Metal1), allowed 70%
   clock_slew       pass    63 s  PASS clock_slew worst clock slew 0.219 ns at u_engine.u_update.g_x\[4\].value_q\[11\]$_DFF_PN0_/CLK
                                  (func, slow) within the limit of 0.280 ns, 10460 pins in 12 mode and corner runs
   floorplan        pass    22 s  check_floorplan: clean
   views_cases      pass   285 s  PASS views: 15 files read back from build/regent_sfe/views

The run still misses release 1.2's setup goal: +0.087 ns against at least
+0.15 ns. Every other
goal of the release is met. The settings therefore stay off by default,
main still builds release 1.1, and no release was made from this run.

.. list-table:: Stage times (11 threads)
   :header-rows: 1

   * - Stage
     - r12
     - r13
   * - synthesis, floorplan, placement
     - 55, 11, 247 and 71 s
     - 89, 19, 373 and 135 s
   * - clock tree, clock edges and repair
     - 303 s
     - 404 s
   * - bus tree and shift hold
     - 174 s
     - 169 s
   * - global route with repair
     - 2,350 s
     - 3,336 s
   * - detailed route with antenna passes
     - 1,892 s
     - 1,344 s
   * - ECO
     - 3,063 s, rounds of 102, 6 and 0 cells
     - 3,968 s, rounds of 111, 13 and 1 cells
   * - final and stream
     - 148 and 10 s
     - 215 and 16 s

A CI run (4 threads) and the tree trial's global route (4 threads) shared
the machine during r13's placement and global route, so its stage times
are not comparable with r12's. The placement was the same as r12's (the
same SHA-256 for 4_place.odb), and the tree stage gave the trial's figures
exactly. Global route ended with no overflow (34.2% of the resources
used) and detailed route with 0 violations. ECO round 3 still changed one
cell, and the stage's final reading found no violation
(reports/7_eco_final_reading.txt)::

   eco round 1: 111 new or resized cells
   eco round 2: 13 new or resized cells
   eco round 3: 1 new or resized cells
   eco: the last of 3 rounds still changed cells, so the final reading decides
   no violation on the final extraction

.. list-table:: Flow timing, core_clk, slow setup and fast hold (reports/\*_clocks.txt)
   :header-rows: 1

   * - Point
     - r12
     - r13
   * - tree stage, after repair
     - +0.159 / +0.020 ns
     - +0.085 / +0.007 ns
   * - global route, after repair
     - +0.025 / +0.065 ns
     - +0.058 / +0.051 ns
   * - detailed route, extracted (ECO round 1's reading)
     - +0.124 / +0.040 ns
     - +0.069 / +0.010 ns
   * - after the ECO (final extraction)
     - +0.121 / +0.041 ns
     - +0.058 / +0.031 ns

Before and after
----------------

Sign-off figures are from each run's ``make signoff``; r12's power, drop
and current density at the datasheet macro power are from the runs on its
database above. Power figures are estimates (typical corner, zero-delay
activity, datasheet macro power).

.. list-table::
   :header-rows: 1

   * - Item
     - r12 (release 1.1)
     - r13
   * - fitting run: clock buffers and dummy loads
     - 21.53 mW
     - 15.15 mW
   * - fitting run: clock network (sign-off's clock_power_mw), goal 16.0
     - 21.81 mW
     - 15.39 mW
   * - fitting run: registers, gated and ungated
     - 5.66 and 23.10 mW
     - 5.62 and 22.95 mW
   * - fitting run: hold delay cells, repair buffers
     - 0.41 and 3.54 mW
     - 0.26 and 3.52 mW
   * - fitting run: total, macros at Liberty power, goal 56.0
     - 62.22 mW
     - 55.40 mW
   * - fitting run: total, macros at datasheet power
     - 72.83 mW
     - 66.01 mW
   * - BIST run (the peak): clock network, total
     - 17.89 and 73.87 mW
     - 13.93 and 69.61 mW
   * - static drop at the peak, VDD and VSS (limit 1.6%)
     - 0.326% and 0.365%
     - 0.308% and 0.352%
   * - supply current density at the peak (limit 70%)
     - 20.7%
     - 16.1% (VSS Metal1)
   * - clock buffers (clkbuf, delaybuf, bus_clock_delay)
     - 1,873
     - 1,533
   * - clock dummy loads
     - 148
     - 145
   * - hold delay cells (tree, shift, global route, ECO)
     - 1,835 (1,063, 760, 5, 7)
     - 955 (833, 68, 28, 26)
   * - standard cells, cell area
     - 55,333, 954,351 um2
     - 54,138, 911,611 um2
   * - setup, every mode (goal +0.15 ns)
     - +0.252 ns
     - +0.087 ns
   * - hold, every mode and corner
     - +0.066 ns
     - +0.047 ns
   * - port skew at slow: bus_clk, core_clk, tck (goals 0.25, 0.25, 1.2 ns)
     - 0.136, 0.139, 0.518 ns
     - 0.136, 0.094, 0.165 ns
   * - clock network slew, own check (limit 0.28 ns)
     - 0.189 ns
     - 0.219 ns
   * - sign-off clock pin slew at typical (limit 150 ps)
     - 63.1 ps
     - 132.6 ps
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The worst sign-off clock pin slew at typical rose from 63 to 133 ps,
inside the 150 ps limit: the leaves are sg13g2_buf_4 and now carry up to
eight registers. The drop at the peak and the current density fell with
the BIST run's clock power.

The setup miss
--------------

The worst setup path is the same port path as in r12, ``res_tready`` into
``res_tdata`` (sign-off, func, slow)::

   4.2000    6.9773 ^ input external delay
   0.6018    7.5888 ^ hold17367/X (sg13g2_dlygate4sd3_1)
   0.1710    7.7598 ^ input386/X (sg13g2_buf_4)
   0.1027    7.8624 v _134434_/Y (sg13g2_nor2_1)
   0.2261    8.0885 v place12010/X (sg13g2_buf_4)
   1.0454    9.1339 ^ _135300_/Y (sg13g2_a21oi_1)      95.7 fF, 1.24 ns slew
   0.7479    9.8817 v _135301_/Y (sg13g2_o21ai_1)
   0.2297   10.1115 ^ _135305_/Y (sg13g2_a21oi_1)
                      0.0867   slack (MET)

The input delay counts from the mean arrival at the port's registers,
2.777 ns here, and the capture register's clock arrives at 2.457 ns. The
data spends 0.60 ns in a hold delay cell at the input and 1.79 ns in two
gates that drive 96 and 32 fF of wire. In r12 the same path had
sg13g2_nor2_2 and two sg13g2_buf_8 where r13 has sg13g2_nor2_1 and one
sg13g2_buf_4, and its two slow gates took 1.48 ns (+0.252 ns). The flow's
own timing after the ECO read +0.058 ns on core_clk, so the flow's repairs
saw this path near their margin and did not size it further. The cause
lies in the repair of one port path, not in the tree's skew: the port
register spread on core_clk fell from 0.139 to 0.094 ns. A fix would size
the two gates that drive the long wires, or place them at the east edge
beside the result registers, and was not tried in this run.

What was not checked
--------------------

* The release run: no release was made, since the setup goal is missed,
  and runs/signoff.csv keeps release 1.1's figures.
* The own checks ran with the scripts of commit 0f517c5. Afterwards
  scripts/check_ir_second.py compares the two runs at their exact
  datasheet totals; run again on r13's power runs with ``--reuse`` it
  passes with the same figures, and its new peak case (cells at half
  power, 47.99 mW) fails as it should.
* Clock gating of the BIST collars and March sequencers: analysed above,
  not made.
* The gated nets that flow/clock_gated.tcl leaves between a gate and its
  driver are not marked as clock nets in the database, and its groups are
  bounded by count, not by diameter, so the far-register step then added
  48 leaf buffers under gate leaves. Neither was changed in this run.
* The current density check judges the run that draws more, not both.

Pictures
--------

.. image:: r13_routed_layout.png

.. image:: r13_clock_tree.png

The clock network, driver to load, coloured by tree (flow/clock_image.tcl
on r13's routed database): 820 nets with 3,654 sinks above the Gram rows,
664 nets with 3,042 sinks below, against 1,819 core clock nets in r12.
Each gated net now hangs its leaves on one driver beside the gate, seen as
the small stars among the lane and update registers.
