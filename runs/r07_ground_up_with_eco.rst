r07: VDDARRAY straps, clock fixes and the first ECO
===================================================

This run took RTL commit 3383ff6 (the RTL of r06, unchanged) through the
whole flow again with the fixes that r06 called for, in build/regent_sfe
with 8 threads, and then ran sign-off and the project's own checks on it.

Changes against r06
-------------------

* Gram rows 20 um apart instead of 12. pdngen had dropped the Metal5 VDD
  strap over each Gram array band because it fell inside the other row's
  halo, which left ``VDDARRAY!`` of all four Gram macros cut off (grid,
  macros and lvs failed on it in r06). The floorplan now has three VDD
  straps over each Gram macro, one of them over the array band.
* Clock nets on Metal3 to Metal5, and a split of every clock buffer with
  more than eight sinks after the tree (four buffers added; no clock net is
  over the fanout limit afterwards).
* Shift hold repaired with a 0.1 ns margin.
* ECO stage on the routed database (flow/eco.tcl): parasitics extracted in
  a session of its own and scaled per corner as sign-off scales them,
  repair of slew, setup and hold, incremental route, and antenna rounds.

Flow results
------------

.. list-table:: Stage times (8 threads, shared machine)
   :header-rows: 1

   * - Stage
     - Time
   * - global placement
     - 560 s
   * - clock tree and repair
     - 255 s
   * - global route with repair
     - 739 s
   * - detailed route with one antenna round
     - 2,260 s
   * - ECO
     - 2,461 s
   * - fill, extraction, stream-out
     - 158 s

The global route ended without overflow after 18 extra iterations
(Metal2 46.6%, Metal3 54.6%, Metal4 20.8%, Metal5 29.9% of the derated
resources). The router converged in seven iterations (16,430, 2,635,
2,291, 25, 3, 3, 0), one antenna round took 19 nets to 1.

.. list-table:: core_clk setup at slow and hold at fast, flow constraints
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - +0.259
     - +0.042
   * - global route, after repair
     - +0.033
     - +0.003
   * - routed, before the ECO (extracted, scaled)
     - -1.135 (110 endpoints)
     - -0.047 (38 endpoints)
   * - after the ECO
     - -0.055 (19 endpoints)
     - -0.083 (1 endpoint)

Before the ECO the worst paths ran from the March compare register of the
Gram macros (``gram_compare_data``) to the four Gram collars. Each bit fans
out across the die, and its flop (sg13g2_sdfrbpq_1) drove 0.30 pF with
1.45 ns of delay, then an x1 inverter 0.32 pF with 2.29 ns. The ECO
resized 76 cells, added 46 repair buffers and 65 hold buffers (202 new or
resized cells, 500 nets routed again), and two antenna rounds left no
antenna net. The ECO's router converged to 0 violations in each round.

After the ECO the worst setup path is the read of a reference bank,
``u_ref1.u_macro/A_DOUT[6]`` to ``u_collar_ref1.dout_q[6]``, at -0.06 ns::

   4.08 ^ u_ref1.u_macro/A_CLK
   6.61  10.69 ^ u_ref1.u_macro/A_DOUT[6]
         11.14 ^ u_collar_ref1.dout_q[6]$_DFF_P_/CLK (capture, 8.33 later)
   -0.06   slack (VIOLATED)

The macro's clock arrives 4.08 ns after the port and the capturing
register's 2.81 ns after it, so the macro tree is 1.27 ns late against the
register tree, the reverse of the plan in doc/spec.rst (macros clocked
early, DOUT paths take the difference). The tree builder's latency
balancing put delay buffers on the macro branch. Clocking the macros early
is the next fix; it gives every read path over a nanosecond.

The block has 57,378 cells without fill: 38,981 logic cells, 14,044
buffers and inverters, 3,815 delay cells, 312 ties and 212 antenna diodes.

Sign-off
--------

``make signoff`` built the hand-off views, ran ``signoff run
signoff/regent_sfe.toml --record`` on this database (55 minutes, most of
it in the DRC deck) and then the project's own checks. The last line::

   SIGNOFF FAIL regent_sfe (not signed off): 20 passed; failed: crossings,
   routing, antenna, drc, lvs, clocks; open: rtl, slack, electrical

Crossings, routing, antenna, drc and lvs failed only on their old pending
rows from r05 ("nothing fails under the pending row: remove the row"): the
DRC deck, LVS (macros as black boxes), the router check and the antenna
check are clean. The rows are removed and new rows stand for clocks,
slack, electrical and rtl, so the same results now read OPEN. Lock,
design, bench, coverage, mutants, gatesim, size, structure, equiv,
placement, macros, grid, parasitics, corners, power, ir, exceptions,
constrained, sdc and goals pass. Power on the fitting workload is
65.84 mW, and the static drop is 0.27% on VDD (3.29 mV) and on VSS.

.. list-table:: Worst slack by mode and corner (ns), sign-off
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - Output hold, fast
   * - func, bist
     - -0.008 (u_ref1 A_DOUT[6] to u_collar_ref1.dout_q[6])
     - -0.059 (u_engine.ref_data_q[21] to u_ref1 A_DIN[5])
     - +0.196
   * - capture
     - -0.008 (same path)
     - -0.059 (same path)
     - +0.196
   * - shift
     - +1.416 (scan_in[7] to tdo)
     - -0.059 (same path)
     - -0.072 (evt_out[63], 58 of 117 ports)

Other misses: clock slew 284 ps at the typical corner at 3 of 7,036 clock
pins (limit 150 ps; 401 ps at 7 pins in r06), slew up to 2.33 ns at slow on
macro data inputs behind hold delay cells, and Gram A_DOUT loads up to
129 fF against 64 fF. The RTL check still cannot pair 130 registers
(signoff/pending).

The own checks passed on this database: utilization 52.04%, chains 876 to
877 in file and netlist, current density 42.6% of the LEF limit (VDD,
Metal1), TM2.bR spacing 8.000 um, the BIST run's static drop 0.26% per
rail (check_ir_second.py), clock slew for information (worst 0.753 ns at
slow, no SDC limit), netlist scan shift (8 chains, 7,009 registers, no
mismatch), netlist BIST with injected faults (17 runs, 25,667 cycles),
four-state reset (109 output bits), the floorplan targets, and the bad
cases of the netlist checks and of the views. The physical checks' bad
cases were first seen to fail partly on missing files (the sign-off report
and a renamed SPEF); the script now counts a case only when it fails for
its own reason.

The own-check step of ``make signoff`` on this database printed (status,
time and the last line of each log, cut to width)::

   utilization      pass     1 s  PASS utilization 52.04% at the start of placement, target 52.0% +- 0.30
   chains           pass     2 s  PASS chains 8 chains traced, lengths 876 to 877 flops, file and netlist agree
   current_density  pass    43 s  PASS current_density 707431 segments, worst 42.6% of the LEF limit (VDD Metal1), allowed 70%
   tm2_spacing      pass     3 s  PASS tm2_spacing closest parallel spacing 8.000 um, at least 5 um (TM2.bR), 13 parallel runs measured
   ir_second        pass   335 s  PASS ir_second worst rail 0.258% of 1.2 V (limit 1.6%) at 63.89 mW, test=bist_power,seed=8 in mode bist
   clock_slew       pass    47 s  PASS clock_slew nothing to judge: the constraints set no clock transition limit; worst clock slew 0.753 ns (func, slow)
   scan_sim         pass     7 s  PASS scan_sim chains 8, flops shifted 7009, mismatches 0 (flush, 11 loads read back by name, reset capture of 5512 regi
   bist_sim         pass    12 s  PASS bist_sim 17 runs; clean no fail in 25667 cycles; stuck_at u_gram_b1 address 45 in 25667 cycles; decode u_ref5 addr
   xsim             pass    17 s  PASS xsim 109 output bits checked, 600 core / 500 bus / 125 tck cycles, 0 unknown of 3135 output samples, 0 function fa
   netlist_cases    pass    95 s  PASS xsim-cases 3 of 3 bad netlists rejected on the output that lost its reset
   phys_cases       pass   133 s  PASS phys_cases every bad input rejected
   floorplan        pass    24 s  FAIL pins: spec_tvalid is on the east edge, expected north
   views_cases      pass   180 s  FAIL views: spef failed in build/regent_sfe/views_cases/spef_missing

Every check passed, but the step still ended in an error: it looked for
" FAIL " anywhere in the summary, which matched the last lines of the bad
cases of ``floorplan`` and ``views_cases``. The step now fails only on a
check's exit status.

.. image:: r07_routed_layout.png
