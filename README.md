# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Routed block](runs/r10_routed_layout.png)

The block is **not signed off**. Run r10 is `make signoff` from a clean
checkout (runs/r10_clock_edges_at_cause.rst). Its clock changes halved
r09's misses but did not close them: hold is -0.081 ns on 10 endpoints at
fast, bus_clk port skew is 0.684 ns against 0.5 ns, 5 register outputs
carry up to 310.4 fF against 300 fF, and 3 clock network pins are over
0.28 ns at slow. All four come from clock branches that cross the Gram
rows, which the tree builder does not see and which the repairs after it
buffer in series. signoff/pending lists them with their causes.

## Release 1.0

Release 1.0 is not made. Closure has not landed, and the release run
(`signoff run signoff/regent_sfe.toml --release`) did not run on r10's
database in this session. The hand-off it will deliver is in place: the
routed block and GDS, timing models at the slow, typical and fast corners,
an SDC for each of the four modes with its case values, the scan chain
definition that the netlist scan simulation reads, the test register map
(doc/test_registers.rst) and the integration notes (doc/integration.rst,
whose figures are still r08's except for the supply taps).

## Targets and results

Figures are from run r10's `make signoff` (sign-off groups and own
checks on its routed database) unless the row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV, every mode | 8.333 ns, slack >= 0 | +0.197 ns (r09: +0.302 ns) | r10 sign-off |
| Hold, every mode and corner | slack >= 0 | -0.081 ns at fast, 10 endpoints; -0.041 ns at typical, 3 (r09: -0.258 ns, 14) | r10 sign-off |
| Port register skew | 0.5 ns (bus_clk, core_clk), 1.2 ns (tck) | 0.684 ns on bus_clk (r09: 1.302 ns; r08: 0.336 ns) | r10 sign-off |
| Clock network slew, every pin, mode and corner | 0.28 ns (SDC) | 0.346 ns, 3 pins over at slow (r09: 0.333 ns, 8 over) | r10 own check |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 5 register outputs up to 310.4 fF against 300 fF; slew and fanout pass (r09: all pass) | r10 sign-off |
| Global route overflow | 0 | 0 | r10 |
| Router violations | 0 | 0 | r10 |
| DRC deck | clean | clean | r10 sign-off |
| LVS, antenna, routing, grid | clean | clean | r10 sign-off |
| RTL check | pass | pass, 7 of 7 items | r10 sign-off |
| Static IR drop per rail | 1.6% | 0.38% VSS, 0.37% VDD (r08: 0.85% VSS before the corridor fix; r09: 0.34%) | r10 sign-off |
| Supply current density | 70% of the LEF limit | 33.9% (VSS Metal1; r08: 62.8%) | r10 own check |
| TopMetal2 spacing (TM2.bR) | 5 um | 8.000 um | r10 own check |
| Starting utilization | 52% | 52.12% | r10 own check |
| Scan chain lengths | within one | 879, 8 chains | r10 own check |
| Netlist scan shift, BIST with injected faults, four-state reset | pass | pass (25,667 cycles for BIST) | r08 own checks |
| Hand-off views read back | pass | 15 files, three corners and four modes | r10 |
| Iteration, 8 lanes | 44 cycles | 44 | r10 sign-off (bench) |
| 96-iteration pixel | 6,000 cycles | 5,313 | r08 sign-off (bench) |
| Coverage | 90% lines and branches | 99.9% and 99.8% | sign-off groups on the bench of commit e92ba62 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | same |
| Standard cells | about 55,000 (specification, Size) | 56,717 (r09: 56,461) | r10 (scripts/size_breakdown.py) |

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
- Clock transition limit derived and set in the SDC, with an own check of
  every clock network pin at each corner and mode.
- Clock edges repaired per group of loads, after the tree and again on the
  global routes, and in the ECO ahead of its timing repair (run r10); the
  global route stage's repair_design runs ahead of the route, where the
  router no longer stops on GRT-0183.
- VSS hot spot of r08 traced to a follow-pin without via stacks beside the
  Gram halo; the corridor is now centred in a row, and the static drop is
  0.38% on VSS in r10 (0.85% in r08). The TopMetal2 tap stubs pass the
  DRC deck (r09's GDS). Supply taps are stubs to
  the die edge, all ten reachable by the chip.
- Hand-off views at three corners and an SDC per mode, the scan chain
  definition written from the routed database and simulated, and the size
  of the block stated by cause in the specification.

## Open

See signoff/pending and runs/r10_clock_edges_at_cause.rst. In short:

- Hold -0.081 ns on 10 endpoints at fast, bus_clk port skew 0.684 ns,
  5 register outputs up to 310.4 fF and 3 clock network pins up to
  0.346 ns, all in r10. The clock tree's branches cross the Gram rows on
  the placement estimate, and the global routes go round them. The clock
  slew steps after the tree then buffer those branches in series, and the
  ECO's hold repair times the new clock nets without wire. The next step
  is a tree built per side of the Gram rows, so that no branch crosses
  them.
- r10's sign-off run ended with SIGNOFF FAIL (electrical failed, slack and
  clocks open) and recorded its figures in runs/signoff.csv. Of the own
  checks only clock_slew, utilization, chains, current_density and tm2_spacing had run when
  its record was written.
- Release 1.0 is not made, and doc/integration.rst quotes r08's figures
  except for the supply taps.
- The res_tready input path spends its time in a round trip through the
  packer's select logic; a placement region at the east edge was
  proposed, not tried.
- Five mutant survivors stand with equivalence arguments (review table,
  M-4 to M-8), which sign-off still counts as survivors.
