# Regent-SFE

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it fits one 256-bin spectrum to up to 16
reference components by nonnegative least squares, with projected-gradient
iterations against a host-loaded Gram matrix. It is a flat hard block in IHP
SG13G2 with 14 SRAM macros, a 120 MHz core clock, a 100 MHz event bus passing
through it, full scan, an IEEE 1149.1 TAP and March C- memory BIST.

![Placed block](runs/r03_first_placement.png)

The block is **not signed off**. It is placed on its designed floorplan with
every mode meeting setup at placement. A first routed database and GDS exist
(run r05, commit 837f41e) but miss setup by 6.84 ns after extraction, with
548 router violations and 286 antenna nets, because nets detour around the
Gram macro rows. The open sign-off items stand in signoff/pending.

## Targets and results

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.333 ns | WNS +0.552 ns at placement, ideal clocks, every mode | r04, 41f61aa |
| Bus clock | 10 ns | WNS +3.58 ns at placement | r04, 41f61aa |
| TCK | 40 ns | WNS +1.23 ns at placement | r04, 41f61aa |
| Hold at the fast corner | 0 | -0.270 ns at placement (SRAM inputs, repaired after the tree) | r04, 41f61aa |
| Iteration, 8 lanes | 44 cycles | 44 | bench run workload, 4001e07 |
| 96-iteration pixel | 6,000 cycles | 5,313 | bench run workload, 4001e07 |
| BIST diagnosis through the TAP | 50,000 cycles | 26,428 | bench run bist, 4001e07 |
| Starting utilization | 52% | 52.18% | r03, 1ae32bd |
| Scan chain lengths | within one | 876 to 877, 8 chains, 2 lockup latches | r04, 41f61aa |
| Standard cells | about 32,000 | 44,958 without buffers and ties | r03, 1ae32bd |
| Core clock after routing, extracted | 8.333 ns | WNS -6.838 ns, hold -0.559 ns fast | r05, 837f41e |
| Global route overflow | 0 | 333 units around the Gram rows | r05, 837f41e |
| Static IR drop, current density, port budgets at sign-off | spec | not measured yet | |

The cell count is 40% over the plan's estimate with the delay-mapped
synthesis that meets timing. An area-mapped trial gave about 33,000 cells.
LANES stays at 8 (runs/r01_trial_synthesis.rst gives the reasons).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review table, constraints note, scan hand-off |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases and the floorplan check's bad cases |
| flow/ | Tcl flow library, stage scripts and constraints by mode |
| scripts/ | the floorplan target check |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table and run records |

## Tools

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 with pytest,
Tcl with tcllib, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every
generated file.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench and mutants checks |
| `python3 -m pytest model` | the model's own checks |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make ci-place` | the flow through placement with its CI checks |
| `make ci-early` | sign-off's early checks on the placed database, every mode |
| `make check-floorplan` | the floorplan targets, and the rejected bad cases |
| `bash .ci/run` | all of the above, as CI runs it |

## Closed

- Specification, interface, design review table (DR-1 to DR-16).
- Bit-exact model and generated cases; full RTL at 8 lanes with 14 macros.
- Testbench: 8 runs, all passing on the RTL; mutants 26 of 30 and 15 of 20.
- Constraints for func, shift, capture and bist; early sign-off passes in
  every mode on the placed database.
- Floorplan, power grid, scan swap and stitching, placement meeting setup in
  every mode.

## Open

- Routing closure: the corridor between the Gram rows holds logic that talks
  to the bands, so its nets detour around the macros (runs/r05); repair
  after global route, antenna repair after detailed route and a full
  sign-off run in every mode are still to be done.
- Netlist scan, BIST and four-state simulations; coverage; current density,
  TopMetal2 spacing and second-workload IR scripts.
- Cell count above the plan's estimate, and LANES kept at 8 although 6 lanes
  would be nearer 32,000 cells in the delay mapping (runs/r01_trial_synthesis.rst).
- Mutant survivors without a test yet (bench and mutants run on commit
  after b92a0da): a PARAMS write enable stuck high, the bus clock mux's TCK
  input inverted (shift only, no scan simulation yet), the request
  synchronizer's second stage without reset, lane read enables stuck high,
  and two March sequencer conditions that clean memories cannot show.
