# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed block](runs/r11_routed_layout.png)

In run r11, `make signoff` from a clean checkout, the sign-off command
ends with **SIGNOFF PASS** (runs/r11_eco_rounds_and_far_loads.rst). Over
every mode and corner setup slack is +0.472 ns and hold slack +0.051 ns,
bus_clk port skew is 0.111 ns, nothing is over an electrical limit, and
DRC and LVS are clean.
One of the project's own checks is still open: the clock slew check finds
one clock tree pin at 0.308 ns at slow against the SDC's 0.28 ns, on a
branch that goes round the Gram rows (signoff/pending), and `make signoff`
exits with status 2 for it. Until it passes, closure is not complete. A
clock tree built per side of the rows, tried through detailed route on
r11's placement, removes those branches and is the next run's tree.

## Release 1.0

Release 1.0 is commit 3f519ec and the routed database of run r11. The
release run, `signoff run signoff/regent_sfe.toml --release` on that
database, ended with:

    SIGNOFF PASS regent_sfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It hands over the routed block and GDS, timing models at the slow, typical
and fast corners, an SDC for each of the four modes with its case values,
the scan chain definition that the netlist scan simulation reads, the test
register map (doc/test_registers.rst) and the integration notes
(doc/integration.rst, with r11's figures from
scripts/integration_figures.py).

Closed in 1.0: every sign-off group, with setup, hold, port skew,
electrical limits, DRC, LVS, static drop, power, the bench, coverage and
mutants. Open in 1.0: the one clock network pin over 0.28 ns named above,
which the project's own check reports and sign-off's clock checks do not.

Changes by release:

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 3f519ec | r11 | first release: the block at 120 MHz with scan, TAP and memory BIST, signed off by the sign-off command with one own check open |

## Targets and results

Figures are from run r11's `make signoff` (sign-off groups and own
checks on its routed database) unless the row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV, every mode | 8.333 ns, slack >= 0 | +0.472 ns (r10: +0.197 ns) | r11 sign-off |
| Hold, every mode and corner | slack >= 0 | +0.051 ns at fast (r10: -0.081 ns, 10 endpoints) | r11 sign-off |
| Port register skew | 0.5 ns (bus_clk, core_clk), 1.2 ns (tck) | 0.111 ns on bus_clk, 0.195 ns on core_clk (r10: 0.684 ns on bus_clk) | r11 sign-off |
| Clock network slew, every pin, mode and corner | 0.28 ns (SDC) | 0.308 ns, 1 pin over at slow (r10: 0.346 ns, 3 over) | r11 own check |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | all pass (r10: 5 register outputs up to 310.4 fF) | r11 sign-off |
| Global route overflow | 0 | 0 | r11 |
| Router violations | 0 | 0 | r11 |
| DRC deck | clean | clean, 862 rules | r11 sign-off |
| LVS, antenna, routing, grid | clean | clean | r11 sign-off |
| RTL check | pass | pass, 7 of 7 items | r11 sign-off |
| Static IR drop per rail | 1.6% | 0.34% VSS, 0.34% VDD (r10: 0.38% and 0.37%; r08: 0.85% VSS before the corridor fix) | r11 sign-off |
| Supply current density | 70% of the LEF limit | 26.5% (VSS Metal1; r10: 33.9%, r08: 62.8%) | r11 own check |
| TopMetal2 spacing (TM2.bR) | 5 um | 8.000 um | r11 own check |
| Starting utilization | 52% | 52.12% | r11 own check |
| Scan chain lengths | within one | 879, 8 chains | r11 own check |
| Netlist scan shift, BIST with injected faults, four-state reset | pass | pass (25,667 cycles for BIST) | r11 own checks |
| Hand-off views read back | pass | 15 files, three corners and four modes | r11 |
| Iteration, 8 lanes | 44 cycles | 44 | r11 sign-off (bench) |
| 96-iteration pixel | 6,000 cycles | 5,313 | r11 sign-off (bench) |
| Coverage | 90% lines and branches | 99.9% and 99.8% | sign-off groups on the bench of commit e92ba62 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | same |
| Standard cells | about 55,000 (specification, Size) | 56,848 (r10: 56,717) | r11 (scripts/size_breakdown.py) |

## Floorplan

![Placement by unit](runs/r09_place_units.png)

The placer puts the update unit in the north band over the reference and
reconstruction logic, with lanes 0 and 1, and lanes 2 to 7 in the south
band, unlike the plan's bands. scripts/unit_position.tcl measures the
iteration loop on the routed database: every hop had at least +1.125 ns of
setup slack in r08, so the loop needs no fence (DR-8 in the review table).
The picture is flow/unit_image.tcl on r09's placed database.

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
| tests/cases/ | generated test cases and the bad inputs of every own check |
| flow/ | Tcl flow library, stage scripts, ECO rounds, hand-off views and constraints by mode |
| scripts/ | the project's own checks, and the size, unit position, port path and layer capacitance reports |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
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
| `make signoff` | the flow and views, the full sign-off run recorded in runs/signoff.csv, then every own check and its bad cases |
| `make build/regent_sfe/reports/4_place_units.png` | the placement picture coloured by unit |
| `python3 scripts/integration_figures.py --build build/regent_sfe --signoff build/signoff/regent_sfe --out FILE` | every run figure that the integration notes quote, after `make signoff` |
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
  so its hold repair reads every clock net extracted; a clock split across
  a macro gets an sg13g2_buf_16 beside its driver; late ``evt_*`` port
  register leaves move to on-time parents.
- Clock transition limit derived and set in the SDC, with an own check of
  every clock network pin at each corner and mode.
- VSS hot spot of r08 traced to a follow-pin without via stacks beside the
  Gram halo; the corridor is now centred in a row (static drop 0.85% on
  VSS in r08, 0.38% in r10). Supply taps are TopMetal2 stubs to the die
  edge, all ten reachable by the chip, and pass the DRC deck.
- Hand-off views at three corners and an SDC per mode, the scan chain
  definition written from the routed database and simulated, and the size
  of the block stated by cause in the specification.
- Release 1.0 from run r11.

## Open

See signoff/pending and runs/r11_eco_rounds_and_far_loads.rst. In short:

- One clock tree pin at 0.308 ns at slow against the SDC's 0.28 ns
  (project's own check). Its branch runs from above the Gram rows to
  registers below them and goes round the rows. A tree built per side of
  the rows (flow/clock_sides.tcl, off by default) removed every such
  branch in a trial on r11's placement. Routed, before any ECO, that trial
  has no clock pin over 0.28 ns (worst 0.195 ns) and meets setup and hold
  in the flow's timing; it has not been taken through the ECO and
  sign-off.
- The res_tready input path spends its time in a round trip through the
  packer's select logic; a placement region at the east edge was
  proposed, not tried.
- Five mutant survivors stand with equivalence arguments (review table,
  M-4 to M-8), which sign-off still counts as survivors.
