# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed block](runs/r08_routed_layout.png)

The block is **not signed off**: the sign-off verdict is SIGNOFF OPEN, with
one open group. `make signoff`, run from a clean checkout with an empty
build folder (run r08, RTL commit a0ba48b, layout of flow commit 96062f2),
rebuilt the block to GDS and its views and ran the full sign-off command in
all four modes: 27 checks pass, among them slack (setup +0.192 ns, hold
+0.022 ns over every mode and corner), clocks, rtl, drc, lvs, routing,
antenna, ir and power. Only `electrical` is open, and it stands in
signoff/pending: slew over the SRAM views' limit at 78 macro data inputs,
26 register outputs a little over 300 fF, and 5 SRAM DOUT pins a little
over 64 fF at the typical corner.

## Targets and results

Figures are from run r08 (sign-off run recorded in runs/signoff.csv, own
checks from `make signoff`'s scripts on the same database) unless the row
says otherwise.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV, every mode | 8.333 ns, slack >= 0 | +0.192 ns | r08 sign-off |
| Hold, every mode and corner | slack >= 0 | +0.022 ns | r08 sign-off |
| Output hold, event bus | slack >= 0 | +0.022 ns (shift, fast), +0.109 ns (other modes, fast) | r08 sign-off |
| Port register skew, every mode (shift included) | sign-off window (1.2 ns for tck) | 0.471 ns in shift at slow (r07: 1.129 ns) | r08 sign-off |
| Clock slew at the typical corner | 150 ps | 126.5 ps, 0 of 7,059 clock pins over | r08 sign-off |
| Electrical (slew, capacitance, fanout) | Liberty limits | 78 macro data inputs up to 1.70 ns against 0.595 ns at slow; 26 register outputs up to 324.5 fF against 300 fF; 5 DOUT pins up to 69.2 fF against 64 fF (typical) | r08 sign-off |
| Global route overflow | 0 | 0 | r08 |
| Router violations, DRC deck | 0 | 0 and clean (macros as black boxes) | r08 |
| LVS | clean | clean (macros as black boxes) | r08 sign-off |
| Antenna | clean | clean | r08 sign-off |
| RTL check (final netlist against the RTL) | pass | pass, 7 of 7 items | r08 sign-off |
| Static IR drop per rail at the workload's power | 1.6% | 0.85% VSS, 0.26% VDD (fitting run, 64.28 mW, sign-off); 0.84% (BIST run, 62.48 mW, own check) | r08 |
| Supply current density | 70% of the LEF limit | 62.8% (VSS, Metal1) | r08 own check |
| TopMetal2 spacing (TM2.bR) | 5 um | 8.000 um | r08 own check |
| Starting utilization | 52% | 52.12% | r08 own check |
| Scan chain lengths | within one | 879, 8 chains | r08 own check |
| Netlist scan shift with reset capture | pass | 8 chains, 7,032 registers, no mismatch | r08 own check |
| Netlist BIST with injected faults | right macro and address within 50,000 cycles | stuck-at, alias and unselected-row faults found, 25,667 cycles | r08 own check |
| Four-state reset, control outputs | no X | 109 output bits known at every sample | r08 own check |
| Own checks' bad cases | each fails its check | netlist cases: one generated bad netlist was the good one in r08 (see Open); rerun by hand after the fix | r08 |
| Iteration, 8 lanes | 44 cycles | 44 | r08 sign-off (bench) |
| 96-iteration pixel | 6,000 cycles | 5,313 | r08 sign-off (bench) |
| Coverage | 90% lines and branches | 99.6% and 99.6% with 3 exclusions | r08 sign-off |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 | r08 sign-off |
| Standard cells | about 32,000 | 55,163 routed (38,447 logic, 13,923 buffers and inverters, 2,284 delay cells) | r08 |

The cell count is well over the plan's estimate: the delay-mapped synthesis
that meets timing has 43,871 cells before placement, and the tree, repair
and hold buffers add the rest (runs/r01_trial_synthesis.rst, runs/r08).

## RTL freeze

The RTL was frozen at commit 3383ff6, the RTL of runs r06 and r07. Sign-off's
RTL check on r07 then called for one change, made at commit a0ba48b: the
March compare pipeline stages became registers of their own names, and the
reconstruction address, a copy of the issue address register that
synthesis merged, is now that register. The RTL is frozen at a0ba48b, the
RTL of run r08. The floorplan derived from it gives a die of
2,299.68 x 1,277.64 um (die_area_um2 = 2,938,163) with a core of
2,239.20 x 1,217.16 um at 52.03% utilization at the start of placement,
and that outline is a goal from now on. A later RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI from the
freeze.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review table, constraints, scan chain definition, hand-off views, netlist and physical checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, and the benches of the netlist scan, BIST and four-state checks |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases and the bad inputs of every own check |
| flow/ | Tcl flow library, stage scripts, ECO, hand-off views and constraints by mode |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | run table, run records with layout pictures, and the recorded sign-off figures |

## Tools

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with pytest, Tcl with tcllib, make,
and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutants and coverage checks |
| `python3 -m pytest model` | the model's own checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make final` | the whole flow to the routed, filled and streamed block (about 2 hours on 8 threads) |
| `make views` | the hand-off views: LEF, Liberty at slow and fast, netlists, SPEF, SDC, GDS |
| `make signoff` | the flow and views, the full sign-off run recorded in runs/signoff.csv, then every own check and its bad cases |
| `make ci-place`, `make ci-early`, `make check-floorplan` | the CI steps after the bench |
| `bash .ci/run` | all CI steps, as CI runs them |

## Closed

- Specification, interface, design review table (DR-1 to DR-17).
- Bit-exact model, full RTL at 8 lanes with 14 macros; bench of 8 runs,
  coverage and mutants in CI.
- Scan chains stitched in placement order with lockup latches, chain
  definition and protocol in doc/scan.rst; netlist scan simulation.
- Clock trees within the fanout limit, macro clock pins on one leaf, macros
  clocked 0.5 ns before the registers, the bus tree brought to the core
  tree's latency for the test modes.
- Global route without overflow, clean detailed route, antenna repair,
  fill, GDS; ECO stage on the routed database.
- `make signoff` from a clean checkout (run r08): full sign-off in all four
  modes at three corners, SIGNOFF OPEN with electrical the only open group;
  netlist BIST, four-state and physical checks; hand-off views with a
  read-back check.

## Open

See signoff/pending. In short:

- Electrical: 78 macro data inputs with up to 1.70 ns of slew against the
  SRAM views' 0.595 ns, behind buffers and delay cells that drive long
  wires. The ECO's second slew repair found 88 slew and 165 capacitance
  violations on the routed database and changed no cell; its new nets were
  timed with wire-load models (EST-0027). Why it left them is not settled.
  Also 26 register outputs up to 324.5 fF (limit 300 fF) and 5 SRAM DOUT
  pins up to 69.2 fF at the typical corner (limit 64 fF), which the flow
  does not time.
- `make signoff` in run r08 ended with exit status 2: every sign-off group
  but electrical and 12 of the 13 own checks passed, but one generated bad
  netlist of the scan check (RESET_B tied high) fell on a register without
  an asynchronous reset, so it equalled the good netlist and the check
  passed it. The generator now picks a register with such a reset; the
  netlist cases were rerun by hand on r08's netlist, not in a new
  `make signoff`.
- The static drop on VSS rose to 0.85% (0.27% in r07) at a clock buffer
  near (1744, 734) um, and the current density to 62.8% of the LEF limit on
  VSS Metal1 (42.6%); both within their limits, cause not looked into.
- Mutant survivors without a port-visible test (listed in the review
  table), and the cell count of 55,163 against the plan's 32,000.
