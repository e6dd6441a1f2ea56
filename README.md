# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed block](runs/r07_routed_layout.png)

The block is **not signed off**. It is routed and streamed to GDS with a
clean router result, and the full sign-off command has run on it in all four
modes (run r07, layout of RTL commit 3383ff6). The misses that remain are
listed in signoff/pending with their figures and causes: about 0.01 ns of
setup on four reference-bank reads, one hold endpoint and the shift-mode
output hold of the event bus, slew and load limits on some macro pins, and
the register pairing of the RTL check. That run's verdict was SIGNOFF
FAIL: crossings, routing, antenna, drc and lvs failed only because their
pending rows from r05 no longer had anything to cover (they are removed
now), and clocks had no row yet (it has one now).

## Targets and results

Figures are from run r07 (sign-off run recorded in runs/signoff.csv, own
checks from `make signoff`'s scripts on the same database) unless the row
says otherwise.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV, every mode | 8.333 ns, slack >= 0 | WNS -0.008 ns, 4 endpoints (reference-bank reads) | r07 sign-off |
| Hold, fast corner | slack >= 0 | -0.059 ns, 1 endpoint (reference-bank data input) | r07 sign-off |
| Event bus output hold in shift | slack >= 0 | -0.075 ns, up to 58 of 117 ports at fast | r07 sign-off |
| bus_clk and tck setup | slack >= 0 | met in every mode | r07 sign-off |
| Clock slew at the typical corner | 150 ps | 284 ps at 3 of 7,036 clock pins | r07 sign-off |
| Global route overflow | 0 | 0 | r07 |
| Router violations, DRC deck | 0 | 0 and clean (macros as black boxes) | r07 |
| LVS | clean | clean (macros as black boxes) | r07 sign-off |
| Antenna | clean | clean | r07 sign-off |
| Static IR drop per rail at the workload's power | 1.6% | 0.27% (fitting run, sign-off), 0.26% (BIST run, own check) | r07 |
| Supply current density | 70% of the LEF limit | 42.6% (VDD, Metal1) | r07 own check |
| TopMetal2 spacing (TM2.bR) | 5 um | 8.000 um | r07 own check |
| Starting utilization | 52% | 52.04% | r07 own check |
| Scan chain lengths | within one | 876 to 877, 8 chains, 2 lockup latches | r07 own check |
| Netlist scan shift with reset capture | pass | 8 chains, 7,009 registers, no mismatch | r07 own check |
| Netlist BIST with injected faults | right macro and address within 50,000 cycles | stuck-at, alias and unselected-row faults found, 25,667 cycles | r07 own check |
| Four-state reset, control outputs | no X | 109 output bits known at every sample | r07 own check |
| Iteration, 8 lanes | 44 cycles | 44 | bench run workload |
| 96-iteration pixel | 6,000 cycles | 5,313 | bench run workload |
| Coverage | 90% lines and branches | 99.6% and 99.6% with 3 exclusions | make test |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 15 of 20 | make test |
| Standard cells | about 32,000 | 57,378 routed (38,981 logic, 14,044 buffers and inverters, 3,815 delay cells) | r07 |

The cell count is well over the plan's estimate: the delay-mapped synthesis
that meets timing has 44,483 cells before placement, and the tree, repair
and hold buffers add the rest (runs/r01_trial_synthesis.rst, runs/r07).

## RTL freeze

The RTL is frozen at commit 3383ff6, the RTL of runs r06 and r07. The
floorplan derived from it gives a die of 2,306.40 x 1,281.42 um
(die_area_um2 = 2,955,467) with a core of 2,245.92 x 1,220.94 um at 51.96%
utilization at the start of placement, and that outline is a goal from now
on. A later RTL change needs a reason from a report, a review or a failing
test; one such reason is already open (the RTL check's register pairing in
signoff/pending). Coverage runs in CI from the freeze.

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

- Specification, interface, design review table (DR-1 to DR-17, DR-17 the
  floorplan change after the first route).
- Bit-exact model, full RTL at 8 lanes with 14 macros; bench of 8 runs,
  coverage 99.6%, mutants 28 of 30 and 15 of 20.
- Scan chains stitched in placement order with lockup latches, chain
  definition and protocol in doc/scan.rst; netlist scan simulation.
- Clock trees within the fanout limit, macro clock pins on one leaf.
- Global route without overflow, clean detailed route, antenna repair,
  fill, GDS; ECO stage on the routed database.
- Full sign-off in all four modes at three corners; netlist BIST,
  four-state and physical checks; hand-off views with read-back check.

## Open

See signoff/pending for every item with its figure. In short:

- Timing: the macro clock tree arrives 1.27 ns after the register tree,
  the reverse of the plan, which costs the SRAM read paths; clocking the
  macros early is the next fix. The flow's ECO repairs hold in the flow
  constraints only, so the event bus misses output hold in shift.
- Electrical: macro data inputs with up to 2.3 ns of slew behind hold
  delay cells, and Gram DOUT pins loaded over their 64 fF limit.
- RTL check: 130 registers cannot be paired between the final netlist and
  the RTL (unpacked arrays in the March sequencer, and a sequencer register
  that synthesis names after a lane port); a trial with the arrays split
  paired the March registers. Equivalence of the final and synthesized
  netlists and the bench on both netlists pass.
- `make signoff` was run on the r07 build, not from a clean checkout; a
  clean rebuild takes about two hours of flow and one of sign-off.
