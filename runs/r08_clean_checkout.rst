r08: RTL change, macro and bus clocks, and make signoff from a clean checkout
=============================================================================

This run is ``make signoff THREADS=8`` in a fresh clone of the repository,
with an empty build folder: synthesis to GDS, the hand-off views, the
sign-off command with ``--record`` and the project's own checks. The clone
was taken at commit 96062f2. Before the sign-off step it was moved to
commit 2f814ab, which changes only signoff/pending (the rows that the
layout no longer needed, found by a partial sign-off of slack, clocks and
electrical on this database and of rtl on a build of the same RTL). No
flow input changed with it, so make rebuilt nothing: the layout is that of
a clean build of either commit.

Changes against r07
-------------------

* RTL (commit a0ba48b): the March compare pipeline stages are registers of
  their own names instead of unpacked arrays, and the reconstruction
  address is the issue address register, which held the same value and
  which synthesis merged. Both are the register pairing that sign-off's RTL
  check of r07 asked for. Bench, coverage and mutants pass on it.
* Macro clocks (flow/macro_clock.tcl): each macro is clocked 0.5 ns before
  the mean arrival at the core registers at slow. A buffer beside the
  macro, driven from the ancestor net of its leaf whose arrival gives that
  latency, takes A_CLK and A_BIST_CLK; the tree builder's balancing buffers
  that then drive nothing are removed.
* Registers farther than 150 um from their clock net's driver are moved
  behind a buffer of their own (48 buffers).
* Bus tree (flow/bus_clock.tcl): in the shift stage, buffers behind the bus
  clock mux until the bus registers' mean latency below it reaches the core
  registers' (8 buffers).
* Output hold in shift asked 0.2 ns more in the flow only, SRAM DOUT pins
  limited to 0.064 pF in the flow, and a second slew and load repair after
  the ECO's hold repair.

Flow results
------------

.. list-table:: Stage times (8 threads, a second flow of 6 threads beside it for part of the run)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 71 s
   * - global placement
     - 370 s
   * - clock tree and repair
     - 311 s
   * - bus tree and shift hold
     - 183 s
   * - global route with repair
     - 481 s
   * - detailed route with antenna rounds
     - 2,130 s
   * - ECO
     - 1,826 s
   * - fill, extraction, stream-out
     - 145 s
   * - views (slow, fast) and read-back check
     - 169 s

Macro clocks after the tree, against the mean core register arrival at
slow (reports/5_cts_macro_clock.txt)::

   u_gram_a0 -0.553  u_gram_a1 -0.625  u_gram_b0 -0.544  u_gram_b1 -0.582
   u_ref0    -0.447  u_ref1    -0.486  u_ref2    -0.532  u_ref3    -0.409
   u_ref4    -0.554  u_ref5    -0.423  u_ref6    -0.471  u_ref7    -0.471
   u_spec0   -0.496  u_spec1   -0.482

In r07 the same macros stood 0.2 to 0.8 ns after that mean. The hold repair
after the tree placed 1,117 delay cells, against 2,091 in r07.

Bus tree in the shift stage (reports/5_shift_hold_bus_clock.txt)::

    0 buffers: 218 bus registers at 1.607 ns, 6668 core registers at 2.383 ns below their muxes (slow)
    8 buffers: 218 bus registers at 2.394 ns, 6668 core registers at 2.383 ns below their muxes (slow)

Global route, congestion per layer after the last iteration (usage of the
derated resources; no overflow on any layer)::

   Metal2   45.59%   Metal3   52.83%   Metal4   21.10%   Metal5   29.89%

The router's violation counts by iteration were 15,698, 2,723, 2,253, 30,
1, 1, 0, and 525, 22, 11, 0 after the antenna round.

.. list-table:: core_clk setup at slow and hold at fast, flow constraints
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - +0.067
     - +0.041
   * - global route, after repair
     - +0.052
     - -0.003 (1 endpoint)
   * - routed, before the ECO (extracted, scaled)
     - -2.674 (99 endpoints)
     - +0.009
   * - after the ECO
     - +0.031
     - +0.043

Before the ECO the worst paths ran, as in r07, from the March compare
registers of the reference banks (``ref_compare_data``) to the collars'
fail address registers: each bit fans out to the eight collars, and its
flop drove 0.38 pF. The ECO resized 61 cells, added 22 repair buffers and 4
hold buffers (99 new or resized cells, 297 nets routed again); two antenna
rounds left no antenna net.

The block has 55,163 standard cells without fill: 38,447 logic cells,
13,923 buffers and inverters, 2,284 delay cells, 320 ties and 189 antenna
diodes (r07: 57,378 with 3,815 delay cells).

Sign-off
--------

``signoff run signoff/regent_sfe.toml --record`` took 55 minutes on this
database, 50 of them in the DRC deck. The last line::

   SIGNOFF OPEN regent_sfe (not signed off): 27 passed; open: electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no copy of the lock beside
it; ``make test`` in the working checkout, which has one, compared it and
passed (commit a0ba48b). Design, size, structure,
bench, antenna, placement, equiv, grid, parasitics, slack, corners,
crossings, coverage, macros, clocks, exceptions, constrained, sdc, power,
gatesim, routing, mutants, ir, lvs, rtl, drc and goals pass. The RTL check
pairs every register now; 350 of 23,192 compare points (the lanes'
multiplier product registers) rest on its 20,000 random cycles rather than
a proof, as its note says.

.. list-table:: Worst slack by mode and corner (ns), sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output hold
   * - func, capture, bist at slow
     - +0.192 (res_tready to res_tdata[15])
     - +0.248 (u_collar_ref7.bist_din[7] to u_ref7 A_BIST_DIN[7])
     - +0.344 (evt_out[2])
   * - func, capture, bist at fast
     - +2.488
     - +0.055 (lane 2 stage1_index_q[1] to stage2_index_q[1])
     - +0.109 (evt_out[2])
   * - shift at slow
     - +1.526 (scan_in[1] to tdo)
     - +0.248
     - +0.057 (evt_out[2])
   * - shift at fast
     - +2.308
     - +0.055
     - +0.022 (evt_out[2])

Port register skew in shift at slow is 0.471 ns against the limit of
1.2 ns (r07: 1.129 ns, with the event bus registers 1.13 ns early). Clock
slew at the typical corner is at most 126.5 ps at 0 of 7,059 clock pins
over 150 ps (r07: 284 ps at 3 pins). Power on the fitting workload is
64.28 mW; the static drop is 0.85% on VSS (10.3 mV, at a clock buffer at
1744, 734 um) and 0.26% on VDD. The VSS figure is three times r07's 0.27%,
and the own current density check reads 62.8% of the LEF limit on VSS
Metal1 (r07: 42.6%); both are within their limits, and the cause was not
looked into.

Electrical stays open (signoff/pending): 78 SRAM data inputs over the
views' 0.5952 ns slew limit at slow (worst 1.70 ns at
``u_gram_a0.u_macro/A_DIN[29]``), 26 register outputs at up to 324.5 fF
against 300 fF, and 5 SRAM DOUT pins at up to 69.2 fF against 64 fF at the
typical corner.

The own-check step of ``make signoff`` printed (status, time and the last
line of each log, cut to width)::

   utilization      pass     0 s  PASS utilization 52.12% at the start of placement, target 52.0% +- 0.30
   chains           pass     3 s  PASS chains 8 chains traced, lengths 879 to 879 flops, file and netlist agree
   current_density  pass    49 s  PASS current_density 688422 segments, worst 62.8% of the LEF limit (VSS Metal1), allowed 70%
   tm2_spacing      pass     3 s  PASS tm2_spacing closest parallel spacing 8.000 um, at least 5 um (TM2.bR), 13 parallel runs measured
   ir_second        pass   333 s  PASS ir_second worst rail 0.842% of 1.2 V (limit 1.6%) at 62.48 mW, test=bist_power,seed=8 in mode bist
   clock_slew       pass    47 s  PASS clock_slew nothing to judge: the constraints set no clock transition limit; worst clock slew 0.545 ns (func, slow)
   scan_sim         pass   163 s  PASS scan_sim chains 8, flops shifted 7032, mismatches 0 (flush, 11 loads read back by name, reset capture of 5512 regi
   bist_sim         pass   104 s  PASS bist_sim 17 runs; clean no fail in 25667 cycles; stuck_at u_gram_b1 address 45 in 25667 cycles; decode u_ref5 addr
   xsim             pass    15 s  PASS xsim 109 output bits checked, 600 core / 500 bus / 125 tck cycles, 0 unknown of 3135 output samples, 0 function fa
   netlist_cases    FAIL   302 s  make[2]: *** [Makefile:195: check-netlist-cases] Error 1
   phys_cases       pass    94 s  PASS phys_cases every bad input rejected
   floorplan        pass    21 s  FAIL pins: spec_tvalid is on the east edge, expected north
   views_cases      pass   142 s  FAIL views: spef failed in build/regent_sfe/views_cases/spef_missing

Twelve of the thirteen passed (the last lines of ``floorplan`` and
``views_cases`` are those of their bad cases, which must fail). The
netlist cases failed, and with them ``make signoff`` (exit status 2): the
bad case that ties one register's RESET_B high took the third register of
chain 7, which on this placement is ``u_collar_ref7.dout_q[11]``, a
register without an asynchronous reset whose RESET_B is tied high already.
The bad netlist was then the good one, and the scan check rightly passed
it; make stopped there, so the BIST and four-state bad cases did not run
in this step. The case generator (tests/cases/scan_sim/derive.py) now takes
the first register from that position on whose name marks an asynchronous
reset. Run by hand on this run's netlist after the sign-off run, the three
scan bad cases, the BIST bad cases and the four-state bad cases each failed
the check as they must: swapped (2 mismatches), cut (8,078), reset (2,
now on ``u_engine.g_lane[7].u_lane.accumulator1_q[2]``), BIST 3 of 3 bad
inputs rejected for their reason, four-state 3 of 3 bad netlists rejected
on the output that lost its reset. ``make signoff`` was not run again.

.. image:: r08_routed_layout.png
