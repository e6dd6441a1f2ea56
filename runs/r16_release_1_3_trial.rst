r16: release 1.3 trial, the functional ECO on release 1.2's database
====================================================================

This run is ``make eco-signoff THREADS=6`` in a fresh clone at commit
495b216, with run r14's stage databases copied into its build folder, so
that release 1.2's stages did not run again (their content stamps equal
r14's). It built the patched sources, resynthesized them, ran the
functional ECO, the repair rounds, the final stage and the views into
build/regent_sfe_eco1, and signed the ECO'd block off with
signoff/regent_sfe_eco1.toml and the own checks of make eco-signoff. It is
a trial of the release 1.3 flow, not the release: the issue's make signoff
from a clean checkout with an empty build folder has not run.

The change
----------

The ECO added 13 cells, moved none, resized none and removed 31 fill cells
under them (doc/eco_release_1_3.rst gives the cells and their functions)::

   comparison net _080085_, test due (low) _073991_, capture state u_tap.state_q\[7\]$_DFF_PN0_
   new register on chain 5 before result_iterations\[0\]$_DFFE_PN0P_, chain lengths 879 879 879 879 879 880 879 879
   cells added 13, cells moved 0, fill cells removed 31, nets routed again 43

The 43 nets are those that the new cells join. The most loaded after the
ECO are the limit gate's driver net (4 leaves), the parameter bit (6
loads) and the ``largest_q`` outputs (4 to 7). Stage times at 6 threads:
resynthesis 68 s, functional ECO 829 s, repair rounds 666 s, final 261 s,
stream 15 s, views 6 minutes.

.. image:: r16_eco_update_unit.png

The update unit's part of the ECO: the new cells in green, the rerouted
nets in yellow. runs/r16_eco_tap.png shows the TAP's four cells and
runs/r16_eco_block.png the whole block (flow/eco_image.tcl on r16's final
database).

Timing before and after the repair
----------------------------------

The repair rounds read a fresh extraction, changed no cell and settled in
round 1 (reports/7_eco_final_reading.txt: no violation on the final
extraction). The flow's reading equals release 1.2's ECO stage:

.. list-table:: Flow timing at the ECO stage (reports/7_eco_clocks.txt)
   :header-rows: 1

   * - Reading
     - core_clk setup, hold
     - tck hold
     - bus_clk setup, hold
   * - r14, release 1.2
     - +0.205, +0.032 ns
     - +0.029 ns
     - +2.899, +0.134 ns
   * - r16, before and after the repair
     - +0.205, +0.032 ns
     - +0.029 ns
     - +2.899, +0.134 ns

Results
-------

Sign-off of the ECO'd block ended ``SIGNOFF FAIL regent_sfe_eco1: 28
passed; failed: rtl``. The rtl check did not run to a verdict: its Yosys
read of the RTL was killed by the kernel's out-of-memory handler
(19.3 GB resident) while the release run of release 1.2.1 ran its own rtl
check on the same machine. Run again alone on the same database and
configuration (``signoff run signoff/regent_sfe_eco1.toml --only rtl``),
it passed, 7 of 7 items, with 351 of 23,195 compare points on random
cycles as in release 1.2. Every other group passed, among them::

   PASS  frozen       5 of 5 items passed           (ports, pins, pin_order, outline, placement: 0 changes)
   PASS  equiv        6 of 6 items passed           (against the resynthesized patched RTL, 7,058 registers)
   PASS  gatesim      18 of 18 items passed         (nine runs, fixed_point among them, on both netlists)
   PASS  bench        14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
     cells_added 13 (at most 20), cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 50 (at most 80)
     setup_slack_ns 0.22126 (at least 0.15), hold_slack_ns 0.047423 (at least 0), port_skew_ns 0.2269 (at most 0.25)
     power_mw 108.13 (at most 108.63)

All 13 own checks of make eco-signoff passed::

   chains           pass  PASS chains 8 chains traced, lengths 879 to 880 flops, file and netlist agree
   ir_second        pass  PASS ir_second worst rail 0.316% of 1.2 V (limit 1.6%) at 67.59 mW ... in the window
   power_goals      pass  PASS ir_second ... 66.01 mW ... clock_power_mw 15.38 mW, liberty_power_mw 55.40 mW
   current_density  pass  PASS current_density ... (108.13 mW): worst 24.0% ...; (67.59 mW): worst 15.0%
   clock_slew       pass  PASS clock_slew worst clock slew 0.216 ns ... 10469 pins in 12 mode and corner runs
   scan_sim         pass  PASS scan_sim chains 8, flops shifted 7033, mismatches 0 (... 12396 TCK cycles ...)
   bist_sim         pass  PASS bist_sim 17 runs; ... sweep 14 of 14 macros; longest load to read 26429 of 50000
   xsim             pass  PASS xsim ... 0 unknown of 3135 output samples, 0 function failures (IDCODE 25fe0001)
   floorplan        pass  check_floorplan: clean
   views            pass  PASS views: 15 files read back from build/regent_sfe_eco1/views

(tm2_spacing and macro_power passed as well.) The netlist scan simulation
shifts 7,033 registers where release 1.2 shifts 7,032, and the reset
capture reads 5,513 where it read 5,512.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r14/r15 (release 1.2.1)
     - r16 (release 1.3 trial)
   * - setup, hold, every mode and corner
     - +0.221, +0.047 ns
     - +0.221, +0.047 ns
   * - port skew, worst clock and mode (tck in shift)
     - 0.227 ns
     - 0.227 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.216 ns; 130.7 ps
     - 0.216 ns; 130.7 ps
   * - peak (all-macro BIST window), drop VDD, VSS
     - 108.13 mW, 0.513%, 0.525%
     - 108.13 mW, 0.513%, 0.525%
   * - whole fitting run: clock network, Liberty macro power
     - 15.38, 55.40 mW
     - 15.38, 55.40 mW
   * - current density, BIST and fitting windows
     - 24.0%, 15.0%
     - 24.0%, 15.0%
   * - standard cells, cell area
     - 54,153, 911,725 um2
     - 54,166, 911,921 um2
   * - registers, scan chain lengths
     - 7,057, 879
     - 7,058, 879 and one of 880

Not done
--------

- This was not the issue's make signoff from a clean checkout with an
  empty build folder: release 1.2's stages were copied from r14, and
  release 1.2's own sign-off did not run in it. ``make signoff
  RELEASE_1_3=1`` from a clean checkout is the next run, and the release
  needs it.
- The rtl check passed only on its rerun; the whole configuration has not
  passed in one sign-off run.
- flow/eco_functional_round.tcl works round a fault of flow/eco_round.tcl:
  when a step stops on RSZ-0074, its message takes ``lindex`` of a command
  that holds ``{*}``, which fails in the setup repair. The fault stays in
  release 1.2's script, whose stamp would otherwise change.
- The registers off the scan chains (release 1.2's 25 TAP registers) were
  counted by the chain check but not compared with release 1.2's (DR-25).
  The check's ``--reference`` option, added after this run, compares them:
  run by hand on r16's netlists it found the same 25 names.

