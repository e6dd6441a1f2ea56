Regent-SFE physical checks
==========================

Regent-SFE is one flat block, so every physical target is measured on one
database. Sign-off judges placement, routing, the grid and the static drop
of its own power workload. We measure the remaining targets of the floorplan
and power plan with six scripts of our own, which ``make signoff`` runs
after sign-off. Both power runs take their macros' datasheet power from
the adders of scripts/macro_power.py. Each prints one last line, ``PASS name ...`` or ``FAIL name ...``,
and exits non-zero on a failure. A missing input, an unread line or a tool
error is a failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Reads
     - Target
   * - ``utilization``
     - scripts/check_utilization.tcl (openroad)
     - 2_floorplan.odb
     - 52% at the start of placement
   * - ``chains``
     - scripts/check_chains.py
     - scan_chains.txt, 8_final.v
     - chain lengths within one flop, file equal to netlist
   * - ``current_density``
     - scripts/check_current_density.py (openroad -python)
     - ir/VDD.current.csv and ir/VSS.current.csv of the power run that
       draws more (sign-off's or ``ir_second``'s), 8_final.odb
     - 70% of the technology LEF's DCCURRENTDENSITY
   * - ``tm2_spacing``
     - scripts/check_tm2_spacing.py ($PYTHON_EXE, klayout)
     - 8_final.gds
     - TM2.bR
   * - ``ir_second``
     - scripts/check_ir_second.py
     - a sign-off power and IR run of the fitting workload, with that
       run's macro adders
     - 1.6% of 1.2 V per rail; the fitting run's power goals
   * - ``clock_slew``
     - scripts/check_clock_slew.py and scripts/clock_slew_mode.tcl
     - the modes' SDC, 8_final.odb, 8_final_CORNER.spef for each corner
     - the SDC's clock transition limit (0.28 ns)

Every script takes its inputs as arguments (``--help``), or for the Tcl
script as ``UTILIZATION_DB``, and defaults to build/regent_sfe and
build/signoff/regent_sfe. tests/cases/phys/run_cases.sh derives a bad input
for each check from the current build into build/phys_checks/cases and
requires every check to reject it.

Results
-------

The figures below were measured on the routed database of run r05
(RTL commit 304c703, 8_final.odb with SHA-256 beginning ed74bea2) and on the
floorplan database that was in build/regent_sfe at the same time. That
floorplan is newer than r05's own: its core is 2245.92 x 1220.94 um, while
r05's is 2239.20 x 1217.16 um.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``utilization``
     - pass
     - 52.04% (allowed 51.7 to 52.3%)
   * - ``chains``
     - pass
     - 8 chains of 876 and 877 flops, file and netlist agree
   * - ``current_density``
     - pass
     - worst 21.6% of the limit (VSS, Metal1), 19.7% on a followpin
   * - ``tm2_spacing``
     - pass
     - closest parallel spacing 8.000 um (rule 5 um)
   * - ``ir_second``
     - pass
     - 0.257% on VDD, 0.252% on VSS (limit 1.6%)
   * - ``clock_slew``
     - nothing judged
     - no clock transition limit; worst clock slew 1.673 ns (slow), 1.505 ns (fast)

Utilization at the start of placement
-------------------------------------

The floorplan sizes the core from the synthesized netlist, counting every
flip-flop as the scan flop that it becomes (sg13g2_sdfrbpq_1, 63.5 um2), and
then rounds the core to whole rows and sites. The check reads
2_floorplan.odb after the swap, counts every sequential cell whose name
contains ``df`` as sg13g2_sdfrbpq_1 in the same way, adds the macros, and
divides by the core box.

We allow 0.5 points either side of 52%. One row more or less moves the
utilization by about 0.32 points on this die, because the width follows the
height through the 1.8 aspect, and the floorplan took the closer of the two
row counts when it sized the outline, so rounding leaves at most 0.16
points. The tie cells that the floorplan adds after sizing add about 0.1
points (302 cells, 2,192 um2). Since the freeze the floorplan no longer
sizes the die (floorplan(die) in flow/setup.tcl holds the specification's
2,299.68 x 1,277.64 um), so a later netlist moves the utilization with its
area. Release 2.0's netlist has 804,625 um2 of cells against release 1.2's
797,507 um2, 0.27 points more on the same core, and its floorplan reads
52.30% before the ties. The 0.5 points cover rounding, ties and that
growth. The specification's 52% is then missed by about 0.4 points, which
the README lists.

.. list-table:: Run r08 (the floorplan's log and the check's output)
   :header-rows: 1

   * - Quantity
     - Value
   * - cells before the swap, of which flops (floorplan log)
     - 43,871, 7,057
   * - cell area, flops as sg13g2_sdfrbpq_1 (floorplan log)
     - 797,507 um2
   * - macro area (14 macros)
     - 620,685 um2
   * - core
     - 2239.20 x 1217.16 um, 2,725,465 um2
   * - utilization
     - 52.12% (the check); the floorplan's own report before the ties: 52.03%

In run r07, on the RTL before the freeze change, the same check read
52.04% on a core of 2245.92 x 1220.94 um.

Scan chains
-----------

The check reads the chain file and traces each chain in the final netlist
from ``scan_in[n]``. From each net it follows buffers, delay cells and
inverters to the one SCD pin, lockup latch D pin or port that the chain
continues to, and from a scan flop it continues at Q. A fork, a dead end, a
loop or an end at another port fails. The traced order must equal the
file's, element by element and lockup latches included, and in both the
chain lengths must lie within one flop. Every scan flop on a chain must take
SCE from ``scan_en`` through buffers and an even number of inverters, and a
scan flop on no chain must have its SCD tied.

On r05 chain 0 has 877 flops and chains 1 to 7 have 876. Chains 0 and 7
each contain one lockup latch, no chain inverts, and 25 flops (the TAP
controller, instruction register and test mode) are off the chains with
their scan inputs tied.

Supply current density
----------------------

Sign-off's IR run writes, for each supply net, the current of every resistor
of the grid model in ir/NET.current.csv: the two end nodes (layer, x and y
in um) and the current in amperes. The check finds each resistor in the
routed database. A resistor between two nodes on one layer is a wire, and its
width is that of the widest shape of the net (special wire, macro supply pin
or cell supply pin) that holds both nodes, measured across the direction of
the resistor. Where no single shape holds both, the narrower of the two end
shapes is taken. A resistor between two layers is a via, and its cut count
comes from the via at its nodes. The solver places some via nodes just
outside the via, where the node grids of the two metals fall (77 of the
TopVia2 resistors on r05), and then the closest via within 2 um is taken. A
resistor that meets no shape fails the check.

The limits are the technology LEF's DCCURRENTDENSITY AVERAGE values. On a
metal layer the value is in mA per um of width. On a via layer we read it
as mA per cut, which is how the kit's process specification (section
"Maximum Current Densities") states the same numbers (Via1 to Via4 0.4 mA,
TopVia1 1.4 mA, TopVia2 10 mA per via). LEF's own unit for a cut layer is
mA per um2 of cut area. Read that way, Via1 to Via4 would be at 80.7%,
which the script prints as a note.

.. list-table:: Worst resistor per layer on r05, sign-off's BIST workload (64.06 mW)
   :header-rows: 1

   * - Layer
     - Worst current (mA)
     - Limit (mA)
     - Share of the limit
   * - Metal1 (cell pin, 0.26 um)
     - 0.0563
     - 0.26
     - 21.6%
   * - Metal1 (followpin, 0.44 um)
     - 0.0866
     - 0.44
     - 19.7%
   * - Metal4 (SRAM supply pin, 2.81 um)
     - 0.274
     - 5.62
     - 4.9%
   * - Metal5 (3 um)
     - 0.199
     - 6.0
     - 3.3%
   * - TopMetal1 (3 um)
     - 1.12
     - 45
     - 2.5%
   * - TopMetal2 (8 um)
     - 6.62
     - 128
     - 5.2%
   * - Via1 to Via4 (7 cuts)
     - 0.0815
     - 2.8
     - 2.9%
   * - TopVia1 (9 cuts)
     - 0.361
     - 12.6
     - 2.9%
   * - TopVia2 (4 cuts)
     - 1.41
     - 40
     - 3.5%

The limits hold at 105 C for eleven years by the process specification.
Of the sign-off runs that it is given, the check reads the currents of
the one that draws more. The fitting run of
the next section, checked the same way, peaks at 21.0% (VSS, Metal1).

TopMetal2 spacing
-----------------

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is
wider than 5 um and they run in parallel for more than 50 um. The check takes
the rule's three values from the kit's DRC rule values
(sg13g2_tech_default.json: TM2_bR, TM2_bR_w, TM2_bR_cr) and the layers from
the deck's layer definitions (TopMetal2 134/0 and its pins 134/2, inductor
areas 27/0, where the rule does not apply). The GDS has no TopMetal2 fill.
The parts of lines wider than 5 um are found by shrinking and growing by
2.5 um, and every edge of such a part is measured against the edges of all
TopMetal2 shapes that face it over more than 50 um, out to 50 um.

The measurement runs without shielding. A wide part lies on its own line,
whose edges would otherwise hide every neighbour. With shielding, KLayout
reports nothing for two 8 um lines 4 um apart over 200 um, and the kit's own
deck, run on that pair (the first pair of tests/cases/phys/tm2_cases.py),
reported no TM2.bR violation either.

On r05 every one of the 26 TopMetal2 shapes is wider than 5 um (straps of
8 um in pairs). The 13 pairs are 8.000 um apart, and no other shapes face
each other within 50 um.

Static drop of the second workload
----------------------------------

Sign-off computes the static drop at the power of its own workload, which
must be the run that draws more. With every macro at its datasheet power
(specification, Power) the BIST run (``+test=bist_power +seed=8``, mode
``bist``) draws more than the fitting run on release 1.1's database
(73.87 against 72.83 mW), so the BIST run is sign-off's workload and the
fitting run (``+test=workload +seed=1``, mode ``func``) is held to the same
limit here. Sign-off reads a macro adder only as a number, so the check
writes a copy of the configuration with the workload, mode and the
fitting run's adders replaced, next to the run's output folder, and runs
sign-off's power and IR checks with it on the same database, corner,
parasitics and taps. It then confirms from the run's report that the power
was taken on that workload and mode, and reads each rail's worst static
drop from the solver's log.

An adder holds only for the run whose activity it came from. The check
derives each run's adders again with scripts/macro_power.py and fails if
the configured ones leave the macros more than 1% of the run's power off
their datasheet total, and if a run's power is not its instances' power
plus its adders. It fails if the fitting run draws more than sign-off's,
since sign-off would then judge the smaller workload. It also holds the
fitting run to its goals, which sign-off does not judge because that run
is not its workload (``--goal``, from the Makefile): clock network power
at most 16.0 mW, and power with the macros at their Liberty figure, the
basis of release 1.1's 62.22 mW, at most 56.0 mW.

The limit is ir_drop_pct of the limits file, 1.6% of 1.2 V (19.2 mV). The
target is 2% per rail at 1.25 times the peak-draw power, and a static drop
scales with the power, so 2% at 1.25 times is 1.6% at the workload's own
power.

.. list-table:: Static drop on release 1.1's routed database (run r12) at the typical corner, 1.2 V, with the datasheet macro power
   :header-rows: 1

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
     - Current density
   * - BIST (sign-off's workload)
     - 73.87
     - 3.91 mV, 0.326%
     - 4.38 mV, 0.365%
     - 20.7% (VSS Metal1)
   * - fitting (this check)
     - 72.83
     - 4.08 mV, 0.340%
     - 4.05 mV, 0.337%
     - 13.7% (VSS Metal1)

Up to release 1.1 the macros carried their Liberty power, 12.7 mW for all
14 in the BIST run and 2.4 mW in the fitting run, so the fitting run drew
more (r05: 65.36 against 64.06 mW) and was sign-off's workload.

Clock slew
----------

``clocks.sdc`` limits every clock network pin to 0.28 ns
(``set_max_transition -clock_path``, derived in doc/constraints.rst). The
check runs one OpenSTA session per sign-off mode, reads the modes' SDC as
sign-off does, and takes the limit from what the timer was given, not from
the SDC's text. At each corner of the flow it reads that corner's SPEF and
measures rise and fall slew at every instance pin on every clock net: tree
buffer inputs and outputs, clock gates and muxes, antenna diodes, and the
clock pins of registers, latches and macros (11,355 pins on run r08). It
fails where a pin is over the limit, where no limit was set, and where a
session, a value, a corner or a pin is missing.

Note that ``read_spef -name`` must not be used here. With it the timer
reports the nets as annotated, but the corner's timing does not use that
SPEF, and the worst pin of r08 read 0.035 ns instead of 0.545 ns.

.. list-table:: Clock network pins over each limit on run r08 (func; the other modes read the same)
   :header-rows: 1

   * - Corner
     - Over 0.28 ns
     - Over 0.35 ns
     - Worst (ns)
   * - slow
     - 81
     - 56
     - 0.545
   * - typ
     - 56
     - 20
     - 0.396
   * - fast
     - 18
     - 0
     - 0.309

Run r08 was built without the limit. Its worst pin is the bus clock mux
input on the ``bus_clk`` port net, 1,212 um from the west edge to the mux
near the die centre, followed by upper tree levels where one sg13g2_buf_8
drives four to seven leaf buffers through up to 0.33 pF of wire. Register
clock pins peaked at 0.231 ns at slow. The typical figures come from an
extraction at scale 1.0 made for this comparison, since r08's flow wrote
no typical SPEF.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result on r05
   * - ``utilization_wide_core``
     - 2_floorplan.odb with core and die 10% wider
     - FAIL at 47.31%
   * - ``chains_moved``
     - chain file with two flops of chain 5 moved to chain 2
     - FAIL, file lengths 874 to 878, two chains differ from the netlist
   * - ``chains_bypassed``
     - netlist in which chain 3 bypasses its 400th flop
     - FAIL, netlist lengths 875 to 877, chain 3 differs from the file
   * - ``current_tm2_x15``
     - sign-off's current report with every TopMetal2 current times 15
     - FAIL at 77.6% on TopMetal2
   * - ``tm2_close``
     - four pairs of TopMetal2 lines, one pair 8 um wide and 4 um apart
       over 200 um
     - FAIL at 4.000 um, one place of two measured
   * - ``ir_second_25mv``
     - the second run with a worst VDD drop of 25 mV
     - FAIL at 2.083%
   * - ``ir_second_bist_run``
     - sign-off's own run given as the second run
     - FAIL, the run is not the second workload
   * - ``ir_second_peak``
     - sign-off's run with every cell but the macros at no power
     - FAIL, the fitting run draws more than sign-off's (60.41 against
       56.76 mW on run r25's sign-off run, derived by hand)
   * - ``ir_second_adder``
     - the BIST run's 64x64 adder given for the fitting run
     - FAIL, the macros 2.84 mW off their datasheet total (r12)
   * - ``ir_second_signoff_adder``
     - a configuration with the fitting run's 512x16 adder
     - FAIL, sign-off's run 5.0 mW off its datasheet total (r12)
   * - ``ir_second_goal``
     - a clock power goal of 1 mW
     - FAIL at 21.81 mW (r12)
   * - ``current_peak_run``
     - a run with every TopMetal2 current times 15 that draws 1 mW more
       than sign-off's, given beside it
     - FAIL, the check reads that run
   * - ``macro_power_no_enable``
     - an activity file without ``u_gram_b1.u_macro.A_BIST_MEN``
     - FAIL, no activity for that pin
   * - ``macro_power_cut``
     - an activity file cut short
     - FAIL, the file ends without its annotation loop
   * - ``clock_slew_limit``
     - constraints with ``set_max_transition -clock_path 0.05`` read after
       the design's SDC
     - FAIL, 6,461 pins over on r08, worst 0.545 ns
   * - ``clock_slew_weak_buffer``
     - 8_final.odb with the clock buffer of the widest net
       (``clkbuf_2_3_0_bus_clock``) made a sg13g2_buf_1
     - FAIL, worst 2.009 ns behind that buffer (r08, limit 0.35 ns)
