# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed block](runs/r14_routed_layout.png)

The newest release is 1.3, an ECO on release 1.2's routed block that
adds the fixed-point stop and reads IDCODE 0x25FE0001. In run r19,
`make signoff` at commit 6631e2d (with RELEASE_1_3=1) from a clean
checkout with an empty build folder rebuilt release 1.2, signed it off,
built release 1.3 on that database and signed it off: both sign-off runs
end with **SIGNOFF PASS**, every own check of both releases passes, and
`make signoff` exits with status 0 (runs/r19_release_1_3.rst). Commit
9a79f66 rebuilds both releases (Releases, below).

Main holds release 2.0's sources, the next full spin: release 1.3's
function in the RTL, model and testbench, and IDCODE 0x35FE0001 (version
3, since release 2.0 is a new mask set with new scan chains). Those
sources, before the clock gating below, were signed off and not
released. Their baseline run r23, one `make
signoff THREADS=11` at commit 6465570 from a clean checkout with an empty
build folder, ended with **SIGNOFF PASS** and every goal of
signoff/regent_sfe.toml, every own check passed with its bad cases, and
`make signoff` exited with status 0 (runs/r23_baseline_2_0.rst). Runs r20
to r22 on the same sources failed on the outline, shift hold at the event
bus inputs, port skew at a gated chain end and two antenna nets, each
fixed in the flow (runs/r20_baseline_2_0.rst and
runs/r21_baseline_2_0.rst). Release 2.0 is not a release.

Since commit 1512505 main's RTL also gates the clocks of the BIST collars
and March sequencers outside a BIST run, the last part of release 2.0
(specification, BIST clock gates). A proof (own check `bist_equiv`) shows
the gated logic equal to the ungated baseline at every BIST output. Its
first layout, run r24 (runs/r24_gated_bist.rst), met every power goal of
the change outside the BIST window (fitting window 60.34 mW against
67.98 mW in run r23, BIST logic 0.18 mW of it).

Main's state is run r26 (runs/r26_clean_signoff.rst): `make signoff
THREADS=11` at commit 4e7f8cf, in a fresh clone with an empty build
folder and main's defaults, exited with status 0 after 261 minutes with
**SIGNOFF OPEN** regent_sfe (27 passed; open: goals) and every own check
passed. Setup +0.393 ns, hold +0.050 ns; clock network slew 0.223 ns
(limit 0.280 ns); fitting window 60.51 mW; 54,502 cells. Two goals fail,
both listed in tb/pending, the project's list of open items while the
specification's lock holds the testbench: port skew 0.697 ns (goal
0.25 ns; `tck` in shift at slow, the `tdo` register) and the BIST window
111.38 mW (goal 108.6 mW). Main's sources are not signed off until they
are repaired.

## Releases

Release 1.3 is the ECO'd block of run r19: `make signoff RELEASE_1_3=1
THREADS=11` at commit 6631e2d from an empty build folder, which built
release 1.2 with the flow of release 1.2 and release 1.3 on that database
(runs/r19_release_1_3.rst). The setting was then turned on by default
(commit 68fcc0d). The release run, `signoff run
signoff/regent_sfe_eco1.toml --release` on that database at commit
68fcc0d, ended with:

    SIGNOFF PASS regent_sfe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Releases 1.2 and 1.3 are rebuilt from commit 9a79f66, the last commit
whose sources are release 1.2's: in a clean checkout of it with an empty
build folder, `make signoff THREADS=11` builds and signs off release 1.2
and then release 1.3's ECO on it, and `make signoff RELEASE_1_3=0
THREADS=11` release 1.2 alone (run r19, both releases, took 3 hours 11
minutes at 11 threads). That flow's tree stage
ran optimize_mirroring at the flow's thread count, which did not always
repeat (runs/r20_baseline_2_0.rst, tree stage), so a rebuild need not give
run r19's databases bit for bit; the method of release 1.3's ECO is in
doc/eco_release_1_3.rst.

Release 1.2 is the routed database of run r14, built by the flow of
commit 402e1d4 with the settings that commit ea7066e turned on by
default (RTL a0ba48b): a clock tree of fewer and smaller buffers, hold
margins derived from how far later stages moved hold, and an ECO setup
margin derived from the setup goal. The release run, `signoff run
signoff/regent_sfe.toml --release` on that database at commit
ea7066e (signoff/pending empty, runs/signoff.csv at r14's figures),
ended with:

    SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.2.1 is the same database, signed off with each power workload
in the window of its highest sustained draw (specification, Power): the
all-macro BIST window is sign-off's power workload, the fitting window
is judged by the own check `ir_second`, the current density check reads
both, and release 1.2's power goals are judged on the whole fitting run.
The release run, `signoff run signoff/regent_sfe.toml --release` on
run r15's database (r14's) at commit 61222e5, ended with:

    SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1 was commit 6d76259 with run r12 (release run at c14e9ee), and
release 1.0 commit 3f519ec with run r11, in which one own check was open.

Each release hands over the routed block and GDS, timing models at the
slow, typical and fast corners, an SDC for each of the four modes with
its case values, the scan chain definition that the netlist scan
simulation reads, the test register map (doc/test_registers.rst) and the
integration notes (doc/integration.rst, with the figures of the release's run
from scripts/integration_figures.py).

Closed in 1.3: every sign-off group and every own check of both
releases in one make signoff, and every goal of the ECO's configuration.
Open: the items under Open below.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3f519ec | r11 | first release: the block at 120 MHz with scan, TAP and memory BIST, signed off by the sign-off command with one own check open |
| 1.1 | 6d76259 (flow), c14e9ee (release run) | r12 | core clock tree per side of the Gram rows: no clock pin over 0.28 ns, every own check passes, 1,515 cells and 5.1 mW less than r11 |
| 1.2 | 402e1d4 (flow), ea7066e (settings on, release run) | r14 | lean clock tree, derived hold and ECO setup margins: clock network 15.38 mW (21.81), fitting run 55.40 mW (62.22), 880 fewer delay cells |
| 1.2.1 | 9e60628 (power windows), 61222e5 (release run) | r15 (r14's database) | power signed off at the peak, the all-macro BIST window: 108.13 mW, drop 0.525%, current density 24.0% |
| 1.3 | 6631e2d (run), 68fcc0d (setting on, release run) | r19 | functional ECO on release 1.2's routed block: the fixed-point stop and IDCODE 0x25FE0001, 13 cells added and none moved |

Release 1.3 is an ECO on release 1.2's routed block. It adds the
fixed-point stop (PARAMS beat 8 bit 8, specification, Stop rule) and reads
IDCODE 0x25FE0001, where release 1.2 ignores that bit and reads
0x15FE0001. With the bit at 0 its results are those of release 1.2.
Release 2.0, main's sources, has release 1.3's function in the RTL and
reads 0x35FE0001; its testbench has a ninth run, `+test=fixed_point`, on
the cases fixed_point and fixed_point_pairs. Every bench that reads
IDCODE expects the bench define EXPECTED_IDCODE of design.json, the one
definition that sign-off, scripts/xsim.py and scripts/bist_sim.py pass
(doc/test_registers.rst, IDCODE).

| Behaviour | Release 1.2 and 1.2.1 | Release 1.3 | Release 2.0 (main, not released) |
|---|---|---|---|
| PARAMS beat 8 bit 8 | ignored | fixed-point stop enable, 0 after a core reset | as release 1.3 |
| IDCODE | 0x15FE0001 | 0x25FE0001 | 0x35FE0001 |
| Layout | runs r14 and r19 | release 1.2's with 13 cells added by ECO | its own, from main's flow |
| Built and signed off by | `make signoff RELEASE_1_3=0` at 9a79f66 | `make signoff` at 9a79f66 | `make signoff` on main |

### Release 1.2 against release 1.1

Run r14 against run r12, with the power of release 1.2's database in its
windows from run r15. Power is at the typical corner from zero-delay
activity, with each macro's datasheet power unless the row says Liberty,
and is an estimate.

| Item | Goal | r12 (release 1.1) | r14 (release 1.2) |
|---|---|---|---|
| Clock network power, fitting run | 16.0 mW | 21.81 mW | 15.38 mW |
| Power, fitting run, macros at Liberty power | 56.0 mW | 62.22 mW | 55.40 mW |
| Power, fitting run, macros at datasheet power | none | 72.83 mW | 66.01 mW |
| Power, fitting window, macros at datasheet power | none | not run | 67.59 mW (r15) |
| BIST run averaged over the whole test, static drop VDD / VSS | none | 73.87 mW, 0.326% / 0.365% | 69.62 mW, 0.309% / 0.351% |
| Peak draw (all-macro BIST window), static drop VDD / VSS | 1.6% | about 104.3 mW, 0.451% / 0.477% (an estimate from the whole run, DR-11) | 108.13 mW, 0.513% / 0.525% (r15) |
| Supply current density at the peak | 70% of the LEF limit | about 21.5% (the same estimate) | 24.0% in the BIST window, 15.0% in the fitting window (r15) |
| Setup, every mode | +0.15 ns | +0.252 ns | +0.221 ns |
| Hold, every mode and corner | >= 0 | +0.066 ns | +0.047 ns |
| Port skew bus_clk / core_clk / tck, worst mode | 0.25 / 0.25 / 1.2 ns | 0.136 / 0.139 / 0.518 ns | 0.135 / 0.084 / 0.227 ns |
| Clock network slew, own check | 0.28 ns | 0.189 ns | 0.216 ns |
| Clock buffers, dummy loads, hold delay cells | none | 1,873, 148, 1,835 | 1,536, 145, 955 |
| Standard cells | about 55,000 (first estimate about 32,000) | 55,333 | 54,153 |
| Outline, macros, pins, chains, RTL | unchanged | a0ba48b | unchanged |

Run r13 (runs/r13_lean_clock_tree.rst) was the first candidate with the
tree and hold margins and missed the setup goal (+0.087 ns); the ECO
setup margin was derived from that miss. Gating the BIST collars and
March sequencers, which run clocked through the whole fitting run, is
analysed in r13's record and not made.

## Targets and results

Figures are those of release 1.3, the newest release, the ECO'd block of run r19's `make
signoff` (sign-off groups of signoff/regent_sfe_eco1.toml and the own
checks of `make eco-signoff`), with release 1.2.1's (runs r14 and r15) in
brackets. Sign-off's power workload is the all-macro BIST window, the
peak, with each macro at its datasheet power in place of its Liberty
figure (specification, Power); the fitting window is judged by the own
check `ir_second`, and release 1.2's power goals by `power_goals` on the
whole fitting run. Power figures are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV, every mode | 8.333 ns, slack >= 0 (release 1.2 and 1.3: +0.15 ns) | +0.267 ns (r14: +0.221 ns) | r19 sign-off |
| Hold, every mode and corner | slack >= 0 | +0.048 ns at fast (r14: +0.047 ns) | r19 sign-off |
| Port register skew, worst mode | 0.5 ns (bus_clk, core_clk; release 1.2 and 1.3: 0.25 ns), 1.2 ns (tck) | 0.138 ns on bus_clk, 0.091 ns on core_clk, 0.237 ns on tck in shift (r14: 0.135, 0.084 and 0.227 ns) | r19 sign-off |
| Clock network slew, every pin, mode and corner | 0.28 ns (SDC) | 0.217 ns, no pin over (r14: 0.216 ns) | r19 own check |
| Clock pin slew at typical | 150 ps | 131.2 ps (r14: 130.7 ps) | r19 sign-off |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | all pass; worst slew 0.469 ns of 0.595 at a Gram data input, worst load 50.5 fF of 64 at a Gram DOUT | r19 sign-off |
| Global route overflow | 0 | 0 | r19 (release 1.2's stage) |
| Router violations | 0 | 0 | r19 |
| DRC deck | clean | clean, 862 rules | r19 sign-off |
| LVS, antenna, routing, grid | clean | clean | r19 sign-off |
| RTL check | pass | pass, 7 of 7 items | r19 sign-off |
| ECO: cells added, moved, resized, removed; nets rerouted | at most 20, 0, 0, 0; at most 80 (doc/eco_release_1_3.rst, Bounds) | 13, 0, 0, 0; 49 | r19 sign-off (goals, frozen) |
| Outline, ports, pins, pin order, placement of release 1.2 | unchanged | 0 changes | r19 sign-off (frozen) |
| Equivalence with the resynthesized release 1.3 RTL | pass | 7,058 registers, 109 outputs, 2,028 macro inputs | r19 sign-off |
| Clock network power, whole fitting run | 15.88 mW (release 1.2's 15.38 + 0.5) | 15.38 mW (r15: 15.38 mW) | r19 own check power_goals |
| Power, whole fitting run | 55.90 mW with the macros at Liberty power (release 1.2's 55.40 + 0.5) | 55.38 mW (r15: 55.40 mW) | r19 own check power_goals |
| Peak draw (all-macro BIST window, 4,484 cycles, datasheet macro power) | 108.63 mW (release 1.2.1's 108.13 + 0.5) | 108.06 mW (r15: 108.13 mW) | r19 sign-off |
| Fitting window (four pixels at the 96-iteration cap) | none | 67.57 mW, drop 0.316% (r15: 67.59 mW) | r19 own check ir_second |
| Static IR drop per rail at the peak | 1.6% | 0.521% VSS, 0.516% VDD (r15: 0.525%, 0.513%) | r19 sign-off |
| Supply current density, both windows | 70% of the LEF limit | 23.6% in the BIST window, 15.0% in the fitting window (VSS Metal1) (r15: 24.0%, 15.0%) | r19 own check |
| TopMetal2 spacing (TM2.bR) | 5 um | 8.000 um | r19 own check |
| Starting utilization | 52% | 52.12% | r19 own check (release 1.2's floorplan) |
| Scan chain lengths | within one | 879, and 880 on chain 5 (8 chains) | r19 own check |
| Netlist scan shift, BIST with injected faults, four-state reset | pass | pass (scan: 8 chains, 7,033 registers shifted, 12,396 TCK cycles; BIST: 17 runs, 25,667 cycles; four-state: 0 unknown of 3,135 output samples) | r19 own checks |
| IDCODE read on the ECO'd netlist | 0x25FE0001 | 0x25FE0001 read through the TAP | r19 own check xsim |
| Hand-off views read back | pass | 15 files, three corners and four modes | r19 |
| Iteration, 8 lanes | 44 cycles | 44 | r19 sign-off (bench) |
| 96-iteration pixel | 6,000 cycles | 5,313 | r19 sign-off (bench) |
| Coverage | 90% lines and branches | 99.9% and 99.8% | r19 sign-off |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | r19 sign-off |
| Standard cells | about 55,000 (specification, Size), first estimate about 32,000 | 54,169 (r14: 54,153) | r19 sign-off (placed cells) |

Release 2.0's sources before the clock gating were signed off by run r23 (not released):
setup +0.468 ns, hold +0.045 ns, port skew at most 0.233 ns (tck; bus_clk 0.150, core_clk 0.055 ns),
107.82 mW in the BIST window with 0.521% of drop, 67.98 mW in the
fitting window, of which the BIST collars, controller and March
sequencers draw 5.77 mW, and 54,447 cells. Its starting
utilization is 52.38%, since the outline stays the specification's while the
netlist grew (Open). runs/r23_baseline_2_0.rst gives every figure beside
run r19's.

## Floorplan

![Placement by unit](runs/r09_place_units.png)

The placer puts the update unit in the north band over the reference and
reconstruction logic, with lanes 0 and 1, and lanes 2 to 7 in the south
band, unlike the plan's bands. scripts/unit_position.tcl measures the
iteration loop on the routed database: every hop had at least +1.125 ns of
setup slack in r08, so the loop needs no fence (DR-8 in the review table).
The picture is flow/unit_image.tcl on r09's placed database.

## Clock tree

![Clock network](runs/r14_clock_tree.png)

The core clock's sinks are split at the corridor between the Gram rows
onto two taps in the centre gap, and a tree is built on each side
(flow/clock_sides.tcl), so that no clock branch runs round the rows.
Since release 1.2 the leaves are sg13g2_buf_4 under at most eight sinks
and the trunks sg13g2_buf_8 (doc/constraints.rst, Clock tree), each
gated net hangs its leaves on one driver beside its gate
(flow/clock_gated.tcl), and a net that its driver reaches alone, such as
the inverted tck net of ``tdo`` and ``tdo_en``, gets no tree. The picture
draws a line from each clock net's driver to each load, coloured by tree
(flow/clock_image.tcl on run r14's routed database): red above the rows,
blue below, green bus_clk, amber tck.

## RTL freeze

The RTL was frozen at commit 3383ff6, the RTL of runs r06 and r07. Sign-off's
RTL check on r07 then called for one change, made at commit a0ba48b: the
March compare pipeline stages became registers of their own names, and the
reconstruction address, a copy of the issue address register that
synthesis merged, is now that register. The RTL is frozen at a0ba48b, the
RTL of runs r08 and r09. The floorplan derived from it gives a die of
2,299.68 x 1,277.64 um (die_area_um2 = 2,938,163) with a core of
2,239.20 x 1,217.16 um at 52% utilization at the start of placement, and
that outline is a goal of the specification's limits. A later RTL change
needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, test register map, integration notes, design review table, constraints, scan chain definition, hand-off views, netlist and physical checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench with its SRAM models, and the benches of the netlist scan, BIST and four-state checks |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases (with their generator in model/) and the bad inputs of every own check, the IDCODE cases of the benches included |
| flow/ | Tcl flow library, stage scripts, ECO rounds, hand-off views and constraints by mode |
| formal/ | the equivalence proof of the gated BIST logic, with the baseline modules it compares against and their generator |
| scripts/ | the project's own checks, and the size, unit position, port path and layer capacitance reports |
| signoff/ | sign-off configuration and the specification's limits (the pending list is tb/pending while the lock holds the testbench) |
| runs/ | run table, run records with layout pictures, and the recorded sign-off figures |

## Tools

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with pytest and NumPy, Tcl with
tcllib, ImageMagick, make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/`
holds every generated file.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutants and coverage checks |
| `python3 -m pytest model` | the model's own checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make final` | the whole flow to the routed, filled and streamed block (about 3 hours on 8 threads) |
| `make views` | the hand-off views: LEF, Liberty at slow, typical and fast, an SDC per mode, netlists, SPEF, scan chain definition, GDS |
| `make signoff` | the flow and views of main's sources, the full sign-off run recorded in runs/signoff.csv, and every own check with its bad cases: those that read no sign-off output beside the sign-off run, the rest after it (261 minutes at 11 threads alone on this machine, run r26) |
| `make build/regent_sfe/reports/4_place_units.png` | the placement picture coloured by unit |
| `make build/regent_sfe/reports/8_final_clock.png` | the clock network picture, coloured by tree (also made by `make final`) |
| `python3 scripts/power_windows.py --fitting 64839.073 241931.989` | derives both power windows from the testbench's schedule and compares them with the configured ones |
| `python3 scripts/integration_figures.py --build build/regent_sfe --signoff build/signoff/regent_sfe --out FILE` | every run figure that the integration notes quote, after `make signoff` |
| `python3 scripts/integration_figures.py --build ECO_BUILD --base build/regent_sfe --signoff ECO_SIGNOFF --out FILE` | the same for an ECO'd block on main's, as for release 1.3 at 9a79f66 (runs/r19_integration_figures.txt) |
| `scripts/check_bist_equiv.sh` | the proofs that the gated BIST logic gives the ungated baseline's outputs (formal/bist_equiv, SBY with abc pdr), with three bad cases that must fail (tests/cases/bist_equiv); about 70 s, also in CI and `make signoff` (`--full` adds the proof of all three geometries on one controller, about 4 minutes) |
| `tests/cases/idcode/run.sh` | the IDCODE cases of the top-level bench: the sources pass its tap run, the RTL at 0x25FE0001 fails it, and the bench without EXPECTED_IDCODE does not build (also an own check of `make signoff`) |
| `make ci-place`, `make ci-early`, `make check-floorplan` | the CI steps after the bench |
| `bash .ci/run` | all CI steps, as CI runs them |

## Closed

- Specification, interface, test register map, integration notes, design
  review table (DR-1 to DR-17, with DR-8 closed on the placement and the
  loop's slack).
- Bit-exact model, full RTL at 8 lanes with 14 macros; bench of 8 runs with
  SRAM models that can invert a stored word, coverage and mutants in CI.
- Electrical faults of r08 taken at their cause (run r09): Metal5 wire
  capacitance fitted to extraction, sign-off's capacitance scale per corner
  in every estimate, the typical corner loaded, buffers beside loads that
  routing detours make slow, and an ECO in rounds on fresh extraction.
- Register outputs over their capacitance limit (run r11): the far-load
  step had looked register pins up by a name that the database escapes, so
  it never buffered one; it now maps them through the timer.
- Hold and port skew (run r11): the ECO's last round adds no clock buffer,
  so its hold repair reads every clock net extracted; late ``evt_*`` port
  register leaves move to on-time parents.
- ECO limits after the last round (run r26): a clock split whose halfway
  point is on a macro puts an sg13g2_buf_16 past the end of the macro
  block on the shorter way round; a round from ``eco(rounds)`` on is the
  last only when no clock pin on its input's extraction is over the
  transition limit (up to ``eco(clock_rounds)`` more rounds); after each
  round's antenna diodes, a driver over the fanout limit has its farthest
  loads split behind buffers. `make signoff` from a clean checkout gets
  through the ECO, and the own checks clock_slew (0.223 ns) and
  phys_cases pass.
- Clock transition limit derived and set in the SDC, with an own check of
  every clock network pin at each corner and mode.
- VSS hot spot of r08 traced to a follow-pin without via stacks beside the
  Gram halo; the corridor is now centred in a row (static drop 0.85% on
  VSS in r08, 0.38% in r10). Supply taps are TopMetal2 stubs to the die
  edge, all ten reachable by the chip, and pass the DRC deck.
- Hand-off views at three corners and an SDC per mode, the scan chain
  definition written from the routed database and simulated, and the size
  of the block stated by cause in the specification.
- Clock network slew (run r12): the core clock's tree is built per side
  of the Gram rows, so no clock branch crosses them; no clock network pin
  is over 0.28 ns (worst 0.189 ns), and signoff/pending is empty.
- Power (release 1.2, run r14): the BIST run is the peak once the
  macros draw their datasheet power, and is sign-off's power workload; a
  lean core clock tree and derived hold margins take the fitting run's
  clock network from 21.81 to 15.38 mW and the block from 62.22 to
  55.40 mW (Liberty macro power), with 880 fewer hold delay cells; tck
  port skew fell from 0.518 to 0.227 ns.
- Peak draw (release 1.2.1, run r15): each power workload is judged in
  the window of its highest sustained draw, derived from the testbench's
  schedule by scripts/power_windows.py and guarded by the macro accesses
  of its phase; the all-macro BIST window is sign-off's workload, the
  current density check reads both windows, and the second run no longer
  inherits sign-off's window (DR-18, DR-19).
- Release 1.3 (run r19): the fixed-point stop and IDCODE 0x25FE0001 as
  a functional ECO on release 1.2's routed block, 13 cells added and none
  moved; `make signoff` from an empty build folder builds and signs off
  both releases, with every own check of each (DR-20 to DR-25).
- Release 1.0 from run r11, release 1.1 from run r12, release 1.2 from
  run r14, release 1.2.1 from run r15, release 1.3 from run r19.
- Release 2.0's sources on main: release 1.3's fixed-point stop in the
  RTL, model, testbench and cases, IDCODE 0x35FE0001, and one definition
  of the expected IDCODE for every bench (design.json's EXPECTED_IDCODE),
  with cases in which the RTL at 0x25FE0001, a bench without the define and
  the netlist benches against another value fail. Release 1.3's patch,
  ECO scripts and configuration left main; they are at 9a79f66.
- flow/eco_round.tcl names a repair step that stopped on RSZ-0074 by its
  first word; lindex on a command holding `{*}` had raised an error there.
- optimize_mirroring runs at one thread (flow/open.tcl, mirror_cells):
  at several threads the tree stage's mirroring did not repeat, and at one
  it wrote the same database under three thread counts and CPU sets.
- Flow faults that release 2.0's netlist showed, each traced and fixed
  (runs/r20_baseline_2_0.rst): the global placer diverged at the tool's
  step bound (now place(max_phi_coef) = 1.02); the clock slew repair's
  insert_buffer stopped with EST-0104 after a master swap (placement
  parasitics estimated again first); TritonCTS cloned the bus clock mux
  for the exit stage when the placer had put the bus mid stage beside the
  entry stage (the mid stage is now fenced at the die's centre, as the
  plan places it); the ECO stage's final reading stopped on the flow-only
  bus_clk to tck pair (above).
- make signoff runs the own checks that read no sign-off output beside the
  sign-off run, and the five that do after it.
- Release 2.0's baseline (run r23, commit 6465570): the specification's
  outline as a setting (floorplan(die)), 0.15 ns more hold asked at the
  inputs in the shift stage, the placer's step bound at 1.02, no scan chain
  starting or ending behind a clock gate, the ECO's port clock target at
  0.15 ns, and a larger buffer where diodes leave an antenna net over the
  limit (runs/r21_baseline_2_0.rst, runs/r23_baseline_2_0.rst).

## Open

- Release 2.0's clock gating of the BIST logic (tb/pending, run r26's
  figures): the BIST window drew 111.38 mW against the goal of
  108.6 mW. In run r24, where this was traced, the gated nets of the
  collars cost 4.96 mW of clock buffers there where the trees they left
  saved 1.61 mW: a Gram collar's registers lie on both sides of the Gram
  rows, and flow/clock_gated.tcl gives them leaves that span the rows,
  which the slew repair then chains with edge buffers. Three trials of
  the gated nets are in run r24's record; the best, a driver and leaves
  on each side of the rows (cts(gated_sides), off by default), drew
  109.72 mW. `tck` port skew in shift was 0.697 ns against 0.25 ns: the
  `tdo` register's clock passes two edge buffers that the global route
  stage's clock slew step added (runs/r26_clean_signoff.rst).
- Release 2.0 starts placement at 52.17% utilization by the own check (run r26),
  against the specification's 52%: the outline is the specification's
  (a goal since the RTL freeze), and release 2.0's netlist has 0.9% more
  cell area than release 1.2's, for which the outline was sized. The
  check allows 0.5 points (doc/physical_checks.rst).
- The ECO's gate-area step for antenna nets (flow/eco_round.tcl) ran in run r23's first ECO round (four buffers upsized); it handles buffers only, and a round that changes no cell ends before the antenna check (runs/r23_baseline_2_0.rst).
- Releases 1.2 and 1.3 rebuild at 9a79f66 with that commit's flow, whose
  tree stage mirrors at the flow's thread count and did not always repeat
  (at 4 threads, 21,671 cells in one run and 21,670 in another from one
  placed database; run r14's machine, 21,671 at 11 threads). The cause
  inside OpenROAD's mirroring was not traced further than the step.
- In run r19 the two sign-off runs overlapped and the machine ran short of
  memory; release 1.3's sign-off was stopped by hand for 10 minutes and a
  swap file added (runs/r19_release_1_3.rst). At 9a79f66 make signoff runs
  them in the order in which they do not overlap (commit 3706c59); that
  order has not run from an empty build.
- No mutant was drawn on the fixed-point stop's RTL lines in run r19; the
  bench's runs on purposely wrong RTL stood in. The enable's reset value is
  not observable at the ports.

See runs/r26_clean_signoff.rst, runs/r25_main_defaults.rst, runs/r24_gated_bist.rst, runs/r23_baseline_2_0.rst, runs/r21_baseline_2_0.rst, runs/r20_baseline_2_0.rst, runs/r19_release_1_3.rst, runs/r15_power_windows.rst,
runs/r14_release_1_2.rst and runs/r13_lean_clock_tree.rst.
tb/pending holds the two misses above, with run r26's figures. These are weaknesses that
no sign-off group or own check fails on:

- Two survivors of the mutants check on the gated RTL stand in the review
  table (M-9, M-10): the controller's `active_q` never reset, which the
  proofs show equivalent at the BIST outputs, and A_BIST_REN held at 1,
  which the testbench's SRAM model cannot see and the proof's bad case
  `read_enable` catches.

- The res_tready input path is still the worst setup path (+0.221 ns in
  r14): an sg13g2_a21oi_1 drives 96 fF behind a 0.60 ns input hold delay
  cell on a round trip through the packer's select logic. The ECO's setup
  margin sizes it when routing leaves it under 0.20 ns (a trial on r13's
  database), and a placement region at the east edge was not tried.
- The BIST collars and March sequencers are gated on main's RTL since
  1512505; in run r24 the fitting window fell by 7.64 mW to 60.34 mW.
- The global route stage goes on with setup misses and electrical
  violations that its repair left, for the ECO to repair (r14: -0.613 ns
  behind one overloaded register output).
- Sign-off's macro adder is per macro type, so in the fitting window,
  where only Gram set B is read, the drop and current maps spread set B's
  power over all four Gram macros (about 1.2 mW a macro; specification,
  Power).
- flow/clock_gated.tcl does not mark the net between a gate and its
  driver as a clock net, and bounds its leaf groups by count, not by
  diameter (r13: 48 far-register buffers under gate leaves).
- The flow's single SDC, with scan enable and test mode free, timed a
  bus_clk to tck pair at the chain 0 lockup latch that no sign-off mode
  has (r11: -0.006 ns of hold in the flow's report only; run r20's fourth
  start: -0.024 ns, which stopped its ECO stage). Since commit 54f4e9e the
  flow's view does not check hold from bus_clk to tck; the sign-off modes
  are unchanged.
- The ECO's last round stopped repair_design twice on RSZ-0074 in release
  1.2's runs (a global route of one net that reaches one of its four
  pins); the round changed nothing, and sign-off found no electrical
  violation.
- Five mutant survivors stand with equivalence arguments (review table,
  M-4 to M-8), which sign-off still counts as survivors.
