r03: first placement of the committed RTL and the CI checks
==========================================================

``make ci-place`` was run three times on the committed RTL in build/regent_sfe
with 8 threads, and the CI checks (flow/ci_checks.tcl) failed twice before
the flow was fixed. The third run, on flow commit 1ae32bd, is the reference
placement below.

First run: supplies
-------------------

::

   FAIL supply: fanout7293/VDD is not on a POWER net
   FAIL supply: 10388 supply pins in all are unconnected
   [WARNING PSM-0039] Unconnected instance u_collar_ref1.bist_din\[2\]$_DFF_P_/VSS at location (424.743um, 1080.777um).
   FAIL supply: check_power_grid VSS: PSM-0069

Port buffers and repair buffers were added after the floorplan's
global_connect, so their supply pins had no net. Both placement stages now run
global_connect before they write the database. The cells that check_power_grid
found unconnected sat in the 48 um rows between two reference banks, where no
TopMetal1 strap of the 100 um pitch crossed the rails. The TopMetal1 pairs are
now 3 um wide at a 36 um pitch, so a pair crosses every row segment.

Second run: SRAM straps and reset inputs
----------------------------------------

::

   [WARNING PSM-0039] Unconnected instance u_gram_a1.u_macro/VDDARRAY! at location (583.760um, 576.932um).
   FAIL endpoints: unconstrained endpoint u_core_reset_sync.stage1_q$_DFF_P_/D

The 64x64 macro's VDDARRAY! pins are only 19 um tall, and the Metal5 straps of
the SRAM grid, which count from the macro's edge, missed them on the two Gram
macros in R0. The grid now starts with a VDD strap 8 um from the edge at a
24 um pitch, which crosses the periphery and array bands of every macro in
both orientations.

The two reset-synchronizer inputs are bounded by set_max_delay with their hold
check removed, as an asynchronous input should be, and check_setup lists them
because they have no hold check. The CI check now accepts an endpoint that
check_setup lists only if a setup path to it is constrained. The 14,068 scan
inputs (SCD, SCE) that are listed wait for the chain stitching and are
accepted only while they are unconnected.

Ties
----

One tie cell per tied pin gave 2,100 ties, 1,497 of them on the reset pins of
flops that have no reset in the RTL. Ties are now shared by up to eight pins of
one register or macro, which leaves 304 and brings the utilization at the
start of placement from 52.65% to 52.18%.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - CI failures
     - core_clk WNS (ns)
     - core_clk hold WNS (ns)
     - Utilization at start (%)
   * - first (3159528)
     - 14
     - -1.372
     - -0.309
     - not measured
   * - second
     - 3
     - 0.785
     - -0.304
     - 52.65
   * - third (1ae32bd)
     - 0
     - 0.370
     - -0.256
     - 52.18

The first run still used wirelength-driven global placement (r02). The third
run's RTL has 44,958 cells without buffers and ties (7,034 flops),
and the die is 2,306.40 x 1,281.42 um with a core of 2,245.92 x 1,220.94 um.
Setup slack is with ideal clocks after detailed placement at the slow corner.
bus_clk meets by 3.47 ns and tck by 1.35 ns. Hold at the fast corner is
before the clock tree and is not repaired yet. The run took 10 min 53 s
(global placement 500 s), and the layout is in r03_first_placement.png.

The least slack is on these register groups:

::

   0.370  u_engine.pixel_buffer -> u_engine.u_recon.magnitude_q[*]
   0.453  u_engine.u_update.step_shift_q[*] -> u_engine.u_update.g_x[*].value_q[*]
   0.535  u_engine.u_update.error_q[*] -> u_engine.u_update.step_low_q[*]
   0.882  u_ref0.u_macro/A_DOUT[*] -> u_collar_ref0.dout_q[*]

Not checked here: the clock tree, routing, IR drop and the scan chains.
