r15: release 1.2.1, the peak draw in the all-macro BIST window
==============================================================

Release 1.2 was signed off with the BIST run averaged over its whole
test, 32,953 core cycles, of which all 14 macros run together only in the
first 4,480. The specification defines the peak as all-macro BIST with the
event bus at full traffic, so the figure signed off was not the peak. This
run signs the same routed database off with each power workload in the
window of its highest sustained draw (specification, Power).

It is ``make signoff THREADS=6`` in a fresh clone at commit 9e60628, with
run r14's stage databases copied into its build folder. Their content
stamps equal r14's, so no stage from synthesis to final ran again; the
GDS was streamed again from the same DEF and the views were written
again. Sign-off and every own check ran in full. The layout is r14's
(runs/r14_routed_layout.png).

The windows
-----------

scripts/power_windows.py runs the locked testbench on the RTL under
Verilator with probes bound into the SRAM wrappers and the top level
(scripts/power_window_probe.sv), and reads each macro's enables as the
macro samples them::

   BIST run test=bist_power seed=8: A_BIST_EN rises at 808.301 ns on the last macro,
     u_gram_a0, u_gram_a1, u_gram_b0, u_gram_b1 take their last BIST access at 38173.473 ns
     u_ref0       4480 BIST accesses in 4484 cycles      (the same on all 14 macros)
     pixel interval  1: 5313 cycles, references [1024], Gram [3104], spectrum 1280, reference writes 0
     ...
     pixel interval  4: 5313 cycles, references [1024], Gram [3104], spectrum 1280, reference writes 0
     pixel interval  5: 5313 cycles, references [1024], Gram [3104], spectrum 1024, reference writes 0, not steady
   BIST window    from_ns = 808.301  to_ns = 38173.473  (4484 core cycles)
   fitting window from_ns = 64839.073  to_ns = 241931.989  (21252 core cycles)

Pixel 5 of the 96-iteration pass has no spectrum to load, because the
next packet is the reference reload, which begins two cycles after result
5. The fitting window therefore ends at result 4. Sign-off's own activity
run, on the final netlist, agrees cycle for cycle: it reads A_BIST_MEN high
for 0.99911 of the BIST window on every macro (4,480 of 4,484 cycles) and
the reference banks at 0.19273 of the fitting window (1,024 of 5,313).

Each window is guarded by its phase (scripts/macro_power.py ``--phase``).
A window that ends 100 cycles after the 64x64 March, and a fitting window
that runs on to result 6 over the reload, were counted by sign-off's power
check and rejected::

   bist_window_late: FAIL macro_power the window is not the bist phase: u_gram_a0.u_macro takes
                     BIST accesses at 0.97731 of the window's cycles (and 3 more)
   fitting_window_reload: FAIL macro_power the window is not the fitting phase: u_ref0.u_macro
                     accessed at 0.19396 of the cycles, the schedule's reference rate is 0.19273 (and 10 more)

Results
-------

Sign-off ended ``SIGNOFF PASS regent_sfe: 28 passed``, all 16 own checks
passed, and ``make signoff`` exited with status 0 (started 01:18, sign-off
done 02:26, own checks done 03:35)::

   PASS  power        5 of 5 items passed
           note: activity is counted from 808.301 to 38173.5 ns of the run's 274606
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=108.13 period_ns=8.333 setup_slack_ns=0.22122 hold_slack_ns=0.047423 ...
   SIGNOFF PASS regent_sfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   power_windows    pass   162 s  PASS power_windows BIST window 808.301 to 38173.473 ns, fitting window
                                  64839.073 to 241931.989 ns, both as configured
   macro_power      pass     1 s  PASS macro_power 14 macros, 56.761 mW by datasheet against 42.503 mW by Liberty
   ir_second        pass   483 s  PASS ir_second worst rail 0.316% of 1.2 V (limit 1.6%) at 67.59 mW,
                                  test=workload,seed=1 in mode func in the window 64839.1 to 241932 ns
   power_goals      pass   455 s  PASS ir_second worst rail 0.307% of 1.2 V (limit 1.6%) at 66.01 mW,
                                  test=workload,seed=1 in mode func over the whole run (844157.899 ns),
                                  clock_power_mw 15.38 mW, liberty_power_mw 55.40 mW
   current_density  pass    98 s  PASS current_density 1319066 segments in 2 runs, build/signoff/regent_sfe
                                  (108.13 mW): worst 24.0% of the LEF limit (VSS Metal1), allowed 70%;
                                  build/phys_checks/signoff_second (67.59 mW): worst 15.0% ...
   phys_cases       pass   703 s  PASS phys_cases every bad input rejected

The all-macro window's drop is 6.15 mV on VDD and 6.30 mV on VSS, and the
sign-off run's adders are those of its own window (0.9167, 1.3489 and
0.7644 mW for the 512x16, 64x64 and 256x16 macros), within 0.001 mW of
what the window's activity gives. The BIST window draws 38.5 mW more than
the whole BIST run of r14: the macros 30.4 mW more at their datasheet
power, and the rest of the block 8.1 mW more, with all three March
sequencers and all 14 collars at work. The clock network draws
13.82 mW in the window. runs/signoff.csv holds 108.126 mW, recorded by
``signoff run --only power,ir --record`` on the same database before this
run and written again by it.

Before and after
----------------

The database is r14's, so timing, skew and size are r14's. Power figures
are estimates (typical corner, zero-delay activity, datasheet macro power).

.. list-table::
   :header-rows: 1

   * - Item
     - r14 (release 1.2)
     - r15 (release 1.2.1)
   * - sign-off's power workload
     - BIST run, whole test (274.6 us)
     - all-macro BIST window, 4,484 cycles (37.4 us)
   * - power at the peak
     - 69.62 mW
     - 108.13 mW
   * - macros in that run, datasheet (Liberty)
     - 26.37 mW (12.71 mW on r12)
     - 56.76 mW (42.50 mW)
   * - static drop at the peak, VDD and VSS (limit 1.6%)
     - 0.309% and 0.351%
     - 0.513% and 0.525%
   * - supply current density (limit 70%)
     - 16.2%, the BIST run only
     - 24.0% in the BIST window and 15.0% in the fitting window (VSS Metal1)
   * - fitting run judged by ir_second
     - whole run, 66.01 mW, 0.307% and 0.307%
     - window of four pixels, 67.59 mW, 0.315% and 0.316%
   * - whole fitting run: clock network, Liberty macro power (goals 16.0, 56.0)
     - 15.38 and 55.40 mW
     - 15.38 and 55.40 mW (own check power_goals)
   * - setup and hold, every mode and corner
     - +0.221 and +0.047 ns
     - +0.221 and +0.047 ns (same database)
   * - port skew bus_clk, core_clk, tck
     - 0.135, 0.084, 0.227 ns
     - unchanged (same database)
   * - standard cells, cell area
     - 54,153, 911,725 um2
     - unchanged (same database)

The chip's budget for its own drop up to the taps falls to 1.36% on VDD
and 1.34% on VSS while BIST runs (integration notes, Peak draw and static
drop).

Not checked
-----------

- The windows are judged at zero delay, so glitch power is left out, as
  in every earlier power figure.
- In the fitting window only Gram set B is read, but sign-off's adder is
  per macro type, so the drop and current maps spread set B's power over
  all four Gram macros (about 1.2 mW a macro).
- Release 1.1's all-macro figure (104.3 mW, 0.451% and 0.477%, 21.5%) was
  an estimate on r12's database, from the whole BIST run's average with
  every macro at its full datasheet power, and was not made on this
  database. The window measures 3.8 mW more on a database whose whole BIST
  run draws 4.25 mW less, so that estimate understated the peak.

Release run
-----------

``signoff run signoff/regent_sfe.toml --release`` on this database, in a
clone at commit 61222e5 (this record's commit, signoff/pending empty,
runs/signoff.csv at this run's figures), ended with::

   SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That is release 1.2.1.
