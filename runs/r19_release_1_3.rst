r19: release 1.3, make signoff with both releases from an empty build folder
==========================================================================

This run is ``make signoff RELEASE_1_3=1 THREADS=11`` in a fresh clone of
the repository at commit 6631e2d, with an empty build folder, in one make
call. It rebuilt release 1.2 from synthesis to its views, signed it off
with signoff/regent_sfe.toml and its own checks, built release 1.3 on the
final database that it had just built (patch, resynthesis for equivalence,
functional ECO, repair rounds, final stage, views), and signed the ECO'd
block off with signoff/regent_sfe_eco1.toml and the own checks of make
eco-signoff. Both sign-off runs ended with SIGNOFF PASS, every own check of
both releases passed, and make exited with status 0 after 190.7 minutes
(08:22 to 11:33).

Commit 6631e2d differs from 7c402ca only in the order of the sign-off
work after the final stage: release 1.3's sign-off run started once its
layout was built and release 1.2's rtl check had ended, instead of once
release 1.2's whole sign-off run had ended. That order did not hold
memory, and the run was steered by hand once (next section); commit
3706c59 restores 7c402ca's order, which is the one that the run had in
effect from then on.

Memory, and one hand step
-------------------------

Release 1.2's sign-off process still held 21.9 GB resident after its rtl
check had ended (its rtl group line came at 1,280 s). Release 1.3's sign-off
run, started beside it at about 10:27, read its RTL in Yosys (12.1 GB and
rising at 1 GB in 10 s), and the machine (48 GB, no swap) came down to
1.5 GB free with release 1.2's DRC still running. To keep the kernel's
out-of-memory handler from ending either run, release 1.3's sign-off
process's Yosys and then the process itself were stopped (SIGSTOP) at about
10:29 and 10:30, a 24 GB swap file was added, and both were continued
(SIGCONT) when release 1.2's sign-off run ended, at 10:40:41. The lowest
free memory logged was 77 MB, at 10:31:56, with 128 MB in swap. No process was killed and no command of the
run was changed; the stop counts in the time-outs of the stopped tools
(60 minutes times the configuration's patience of 4). The swap file is not
part of the project. Commit 3706c59 goes back to 7c402ca's order, in which
release 1.3's sign-off run starts when release 1.2's has ended; that is
the order that this run had from 10:40 on, but that order has not run in
full (run r17, at 7c402ca on r14's stage databases, was ended by the
machine's replacement).

Release 1.2, rebuilt
--------------------

Stage times at 11 threads on this machine: synthesis 43 s, floorplan 9 s,
global placement 207 s, placement 47 s, tree 173 s, shift hold 90 s,
global route 1,759 s, detailed route 805 s, ECO 2,570 s, final 127 s,
views about 4 minutes; about 1 hour 40 minutes in all, against run r14's
3 hours on the machine of that run.

The rebuild is not run r14's database. The tree stage's detailed
placement mirrors a different number of cells at different thread counts:
on this run's 4_place.odb, the tree stage run again at 11 threads gave a
5_cts.odb byte for byte equal to this run's (``Mirrored 21670
instances``), and at 4 threads ``Mirrored 21671 instances`` and another
database. Run r14's log, read before the machine was replaced, had 21671 at 11
threads on its machine, and run r18 (11 threads, empty build folder,
stopped when its machine was replaced) had 21670 and a 5_cts.odb that differed
from r14's in one register's orientation. The stage scripts, settings and
inputs of release 1.2 are those of r14: since commit ea7066e, rtl/,
flow/ and design.json changed only by four new scripts of the release 1.3
ECO, which no release 1.2 stage reads. Run r18 had found 1_synth.v to
4_place.odb byte for byte equal to r14's; this run's databases could not
be compared with r14's, which did not survive the machine's replacement.
The tree stage's database is not r14's (21,670 against 21,671 mirrored
cells), and each later stamp holds the hash of the database before it, so
from the shift hold stage on the stamps of this run are not r14's.
Release 1.3 here is therefore an ECO on this run's release 1.2 database,
and its figures are compared below with both.

Release 1.2's sign-off in this run (signoff/regent_sfe.toml, recorded in
runs/signoff.csv) ended::

   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock is not applicable in a clone that has no lock beside it; ``signoff
lock`` in the project's checkout prints LOCK PASS.) Every own check of
release 1.2 passed (16 of 16: utilization, chains, tm2_spacing,
power_windows, macro_power, ir_second, power_goals, current_density,
clock_slew, scan_sim, bist_sim, xsim, and the bad cases of netlist_cases,
phys_cases, floorplan and views_cases). Its figures against r14's:

.. list-table:: Release 1.2, run r14 and this run's rebuild
   :header-rows: 1

   * - Item
     - r14/r15
     - r19
   * - setup, hold, every mode and corner
     - +0.221, +0.047 ns
     - +0.267, +0.048 ns
   * - port skew bus_clk / core_clk / tck, worst mode
     - 0.135 / 0.084 / 0.227 ns
     - 0.138 / 0.091 / 0.237 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.216 ns; 130.7 ps
     - 0.217 ns; 131.2 ps
   * - peak (all-macro BIST window), drop VDD, VSS
     - 108.13 mW, 0.513%, 0.525%
     - 108.06 mW, 0.516%, 0.521%
   * - whole fitting run: clock network, Liberty macro power
     - 15.38, 55.40 mW
     - 15.38, 55.38 mW
   * - fitting window, drop; current density, BIST and fitting windows
     - 67.59 mW, 0.316%; 24.0%, 15.0%
     - 67.57 mW, 0.316%; 23.6%, 15.0%
   * - placed cells, cell area, wire length
     - 54,153, 911,725 um2, 4.021 m
     - 54,156, 911,763 um2, 4.023 m

The flow's own reading at the ECO stage (reports/7_eco_clocks.txt) was
core_clk +0.231/+0.031 ns, tck hold +0.029 ns and bus_clk +2.871/+0.123 ns
(r14: +0.205/+0.032, +0.029, +2.899/+0.134).

The change
----------

The ECO found the same nets as on r14's database and added the same 13
cells, moved none, resized none and removed 31 fill cells under them
(reports/7_functional.txt; doc/eco_release_1_3.rst gives the cells and their
functions)::

   comparison net _080085_, test due (low) _073991_, capture state u_tap.state_q\[7\]$_DFF_PN0_
   new register on chain 5 before result_iterations\[0\]$_DFFE_PN0P_, chain lengths 879 879 879 879 879 880 879 879
   cells added 13, cells moved 0, fill cells removed 31, nets routed again 43

.. list-table:: Cells added (reports/7_functional.txt, placement in um)
   :header-rows: 1

   * - Cell
     - Master
     - Placed at
   * - ``eco1_largest_zero_0`` to ``_3``
     - sg13g2_nor4_1
     - (1644.5, 929.9), (1582.6, 914.8), (1600.3, 922.3), (1588.3, 952.6)
   * - ``eco1_largest_zero``
     - sg13g2_and4_1
     - (1598.9, 929.9)
   * - ``eco1_fixed_stop_term``
     - sg13g2_nand3b_1
     - (1537.9, 918.5)
   * - ``eco1_below``
     - sg13g2_and2_1
     - (1474.1, 892.1)
   * - ``u_engine.u_update.fixed_stop_q$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1454.9, 903.4)
   * - ``eco1_fixed_stop_clock``
     - sg13g2_buf_4
     - (1459.7, 907.2)
   * - ``eco1_idcode_decode``
     - sg13g2_nor4_1
     - (494.4, 434.7)
   * - ``eco1_idcode_capture``
     - sg13g2_and2_1
     - (473.3, 427.1)
   * - ``eco1_idcode_bit28``, ``eco1_idcode_bit29``
     - sg13g2_nor2b_1, sg13g2_or2_1
     - (405.6, 434.7), (429.6, 434.7)

The 43 nets routed again are those that the new cells join; the most
loaded after the ECO are the ``largest_q`` outputs (4 to 7 loads), the
parameter bit's nets (6) and the limit gate's driver net (4 leaves). The
frozen comparison counts 49 rerouted nets (goal at most 80). The repair
rounds changed no cell (reports/7_eco_round1_changes.txt empty). Stage
times at 11 threads: resynthesis 44 s, functional ECO 418 s, repair
rounds 436 s, final 128 s, stream 6 s, views about 4 minutes.

.. image:: r19_eco_update_unit.png

The update unit's part of the ECO: the new cells in green, the rerouted
nets in yellow. runs/r19_eco_tap.png shows the TAP's four cells and
runs/r19_eco_block.png the whole block (flow/eco_image.tcl on this run's
final database of release 1.3).

Timing before and after the repair
----------------------------------

The repair rounds read a fresh extraction of the ECO'd database and
settled in round 1 with no change (reports/7_eco_final_reading.txt: no
violation on the final extraction), so the reading before and after the
repair is the same:

.. list-table:: Flow timing at the ECO stage (reports/7_eco_round1_clocks.txt, reports/7_eco_clocks.txt)
   :header-rows: 1

   * - Reading
     - core_clk setup, hold
     - tck hold
     - bus_clk setup, hold
   * - r14, release 1.2
     - +0.205, +0.032 ns
     - +0.029 ns
     - +2.899, +0.134 ns
   * - r19, release 1.2 rebuilt
     - +0.231, +0.031 ns
     - +0.029 ns
     - +2.871, +0.123 ns
   * - r19, release 1.3, before and after the repair
     - +0.231, +0.031 ns
     - +0.029 ns
     - +2.871, +0.123 ns

(The flow's single SDC reads zero tck setup slack at the chain 0 lockup
latch, which borrows time; sign-off's modes do not.)

Sign-off of release 1.3
-----------------------

Sign-off of the ECO'd block (signoff/regent_sfe_eco1.toml, recorded in
runs/signoff.csv) ended::

   SIGNOFF PASS regent_sfe_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed           (ports, pins, pin_order, outline, placement: 0 changes)
   PASS  equiv        6 of 6 items passed           (against the resynthesized patched RTL, 7,058 registers)
   PASS  gatesim      18 of 18 items passed         (nine runs, fixed_point among them, on both netlists)
   PASS  bench        14 of 14 items passed
   PASS  rtl          7 of 7 items passed           (351 of 23,195 compare points on random cycles)
   PASS  drc          3 of 3 items passed           (862 rules)
   PASS  lvs          12 of 12 items passed
   PASS  goals        12 of 12 items passed
     cells_added 13 (at most 20), cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 49 (at most 80)
     setup_slack_ns 0.26714 (at least 0.15), hold_slack_ns 0.047777 (at least 0), port_skew_ns 0.23675 (at most 0.25)
     power_mw 108.06 (at most 108.63)

Its rtl check ran to a verdict in the same run as every other group. The
own checks of make eco-signoff::

   chains           pass PASS chains 8 chains traced, lengths 879 to 880 flops, file and netlist agree
   tm2_spacing      pass PASS tm2_spacing closest parallel spacing 8.000 um, at least 5 um (TM2.bR), 19 parallel runs measured
   macro_power      pass PASS macro_power 14 macros, 56.761 mW by datasheet against 42.503 mW by Liberty
   ir_second        pass PASS ir_second worst rail 0.316% of 1.2 V (limit 1.6%) at 67.57 mW, test=workload,seed=1 in mode func in the window 64839.1 to 241932 ns (177092.91...
   power_goals      pass PASS ir_second worst rail 0.307% of 1.2 V (limit 1.6%) at 65.98 mW, test=workload,seed=1 in mode func over the whole run (844157.899 ns), clock_pow...
   current_density  pass PASS current_density 1319372 segments in 2 runs, build/signoff/regent_sfe_eco1 (108.06 mW): worst 23.6% of the LEF limit (VSS Metal1), allowed 70%;...
   clock_slew       pass PASS clock_slew worst clock slew 0.217 ns at clkbuf_far16953/A (func, slow) within the limit of 0.280 ns, 10463 pins in 12 mode and corner runs
   scan_sim         pass PASS scan_sim chains 8, flops shifted 7033, mismatches 0 (flush, 11 loads read back by name, reset capture of 5513 registers; 12396 TCK cycles, run...
   bist_sim         pass PASS bist_sim 17 runs; clean no fail in 25667 cycles; stuck_at u_gram_b1 address 45 in 25667 cycles; decode u_ref5 address 300, u_spec1 address 166...
   xsim             pass PASS xsim 109 output bits checked, 600 core / 500 bus / 125 tck cycles, 0 unknown of 3135 output samples, 0 function failures, first X none
   floorplan        pass check_floorplan: clean
   views            pass PASS views: 15 files read back from build/regent_sfe_eco1/views

The netlist scan simulation shifts 7,033 registers where release 1.2
shifts 7,032, and the reset capture reads 5,513 where it read 5,512; the
four-state check reads IDCODE 25fe0001 (own_xsim.log); the chain check
finds the same 25 registers off the chains in release 1.2's netlist and in
the ECO'd one.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r14/r15 (release 1.2.1)
     - r19, release 1.2 rebuilt
     - r19, release 1.3
   * - setup, hold, every mode and corner
     - +0.221, +0.047 ns
     - +0.267, +0.048 ns
     - +0.267, +0.048 ns
   * - port skew bus_clk / core_clk / tck, worst mode
     - 0.135 / 0.084 / 0.227 ns
     - 0.138 / 0.091 / 0.237 ns
     - 0.138 / 0.091 / 0.237 ns
   * - clock network slew, own check; clock pin slew at typical
     - 0.216 ns; 130.7 ps
     - 0.217 ns; 131.2 ps
     - 0.217 ns; 131.2 ps
   * - peak (all-macro BIST window), drop VDD, VSS
     - 108.13 mW, 0.513%, 0.525%
     - 108.06 mW, 0.516%, 0.521%
     - 108.06 mW, 0.516%, 0.521%
   * - whole fitting run: clock network, Liberty macro power
     - 15.38, 55.40 mW
     - 15.38, 55.38 mW
     - 15.38, 55.38 mW
   * - current density, BIST and fitting windows
     - 24.0%, 15.0%
     - 23.6%, 15.0%
     - 23.6% in the BIST window, 15.0% in the fitting window (VSS Metal1)
   * - placed cells, cell area
     - 54,153, 911,725 um2
     - 54,156, 911,763 um2
     - 54,169, 911,959 um2
   * - registers, scan chain lengths
     - 7,057, 879
     - 7,057, 879
     - 7,058, 879 and one of 880

The power goals of release 1.2 in the ECO's configuration are r14's
figures plus 0.5 mW (108.63 mW at the peak; 15.88 and 55.90 mW on the
whole fitting run), so this run's release 1.3 is held to r14's database,
not only to its own rebuild.

Release run
-----------

After runs/signoff.csv took this run's figures (commit fb5cca7) and the
setting was turned on (commit 68fcc0d), the release run, ``signoff run
signoff/regent_sfe_eco1.toml --release --out
build/signoff_release_eco1`` in a fresh clone at 68fcc0d on this run's
build folder (signoff/pending empty), ended with::

   SIGNOFF PASS regent_sfe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its record group, which reads runs/signoff.csv, passed 18 of 18 items,
and its rtl (1,285 s), drc and every other group ran to a verdict in the
one run, which took about 22 minutes alone on the machine (11:35 to 11:57).

Not done, and weaknesses
------------------------

- The run was steered by hand once: release 1.3's sign-off was stopped
  for about 10 minutes and a swap file added, so that the machine did not
  run out of memory (above). Commit 3706c59 restores the order in which
  the two sign-off runs do not overlap; it has not run from an empty build
  folder.
- Release 1.2's flow is not bit-reproducible across thread counts and
  machines (above), so the stamps of release 1.2's stages from the tree
  stage on are not r14's, and release 1.3 is the ECO on this run's rebuild
  of release 1.2, not on r14's database. The cause inside OpenROAD's tree
  stage was not traced. The rebuild's figures differ from r14's by at
  most 0.046 ns and 0.07 mW (table above).
- Sign-off's lock group is not applicable in a clone with no lock beside
  it; ``signoff lock`` in the project's checkout prints LOCK PASS.
- flow/eco_functional_round.tcl still works round the RSZ-0074 fault of
  flow/eco_round.tcl, which stays in release 1.2's script.
- No mutant was drawn on release 1.3's new RTL lines; sign-off's mutants
  check drew its 30 and 20 on the patched sources and caught 28 and 17,
  with the same five survivors as release 1.2. The enable's reset value is
  not observable at the ports.
- The integration notes were not rewritten for release 1.3: their release
  1.3 section gives the figures that differ from run r14's
  (runs/r19_integration_figures.txt).
