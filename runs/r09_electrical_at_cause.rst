r09: electrical at its cause, clock transition limit, supply taps, and make signoff from a clean checkout
========================================================================================================

This run is ``make signoff THREADS=8`` in a fresh clone of the repository
with an empty build folder. The RTL is that of the freeze (a0ba48b). It
did not run through in one go, and its sign-off step did not finish within
the session:

* A first clone of commit 804ec8e stopped in placement, because the scan
  stitcher gave chains of 880 and 878 flops on the new floorplan. Commit
  2a1487c fixes that (flow/scan.tcl), and the run started again in a new
  clone with an empty folder. Synthesis to detailed route ran once, at that
  commit.
* The ECO's second round stopped twice, both times with RSZ-0074 (a net
  whose global route reaches one of its pins only). The clone was moved to
  the fix each time and make was run again in the same folder, where only
  the ECO stage reran: first at commit ee7035d (rounds in sessions of their
  own), then at commit f6ab6bb (antenna passes inside incremental routing,
  rounds after the first without rebuffering, and a repair that meets
  RSZ-0074 skipped). No input of the stages before the ECO changed.
* ``make signoff`` then went on to the views and the sign-off command. The
  session ended before that command finished, so the figures below come
  from the flow's own reports, from ``signoff run --only
  slack,electrical,clocks`` on the final database, and from the project's
  clock slew check. None of it is a sign-off verdict.

Causes found on r08 and what changed
------------------------------------

We read r08's routed database and extraction (build/r08, the flow's own
SPEF, which agreed with sign-off's pin for pin) before changing the flow.

* SRAM data-input slew, 78 pins in r08. The two worst (1.70 and 1.47 ns)
  sat behind ``wire18457`` and ``wire18456``, sg13g2_buf_1 cells that the
  ECO's second repair_design had inserted: they are not in 7_route.odb.
  With only SPEF loaded, the resizer times its new nets by wire-load
  models, of which the kit has none (EST-0027), so it saw no wire and
  chose the smallest buffer for 0.19 pF. The other pins are nets that run
  round the Gram rows: ``net13448`` has 613 um between its pins and 1,543 um
  routed, since a0's pins face north and a1's south and no vertical layer
  crosses the pair. repair_design buffers along the Steiner tree, which
  crosses the rows, so it judged such nets sound at every stage; the ECO
  "repaired" them without a change.
* Wire estimates. A least-squares fit of extracted net capacitance against
  routed length per layer over r08's 4,846 nets of 20 fF or more
  (scripts/fit_layer_cap.py) gives 0.207 fF/um on Metal5, where the
  platform's setRC.tcl has 0.086; Metal3 and Metal4 came within 15%. Long
  nets run on Metal5, so the global-route estimate read them at half their
  load (extracted over estimated: median 0.99, 90th percentile 2.08), and
  the flow's slow corner took no part of sign-off's 1.12 capacitance scale.
* Register outputs over 300 fF (26 in r08) and DOUT over 64 fF at typ (5):
  the same estimate gap, and the flow timed no typical corner.
* The 0.545 ns clock edge of r08 is the ``bus_clk`` port net itself:
  1,212 um from the west edge to the bus clock mux near the die centre,
  1,168 um of it on Metal5, with an antenna diode beside the mux. Upper
  tree levels, one sg13g2_buf_8 driving four to seven leaf buffers through
  up to 0.33 pF, came next (0.48 ns).
* The VSS drop of 0.85% (0.27% in r07) came from the floorplan. r08's core
  has 322 rows where r07's had 323, so the Gram corridor, centred at half
  the core height, fell on a row boundary. The VSS follow-pin at
  y = 733.32 um then ran 0.14 um outside u_gram_b0's halo, pdngen set no
  via stack on it over the macro's 863 um and said nothing, and the 237
  cells of that row, 19 clock buffers among them, were fed from its two
  ends. The Metal1 current density of 62.8% is that follow-pin next to its
  western stack.

The flow changes, each in the stage that made the fault:

* Floorplan: the Gram corridor is centred in a row. The supply taps are
  TopMetal2 stubs from each rail's outer strap to the die edge, and the
  other rail's strap is cut 5 um clear of each stub that crosses it. In r08
  six of the ten taps lay behind the other rail's strap, out of the chip's
  reach; sign-off's sources moved to the stub ends.
* Every stage: the slow, typical and fast libraries are loaded, and the
  wire estimates take sign-off's scale per corner and the fitted Metal5
  value (flow/open.tcl).
* Clock tree: ``set_max_transition -clock_path 0.28`` for every clock
  (derived in doc/constraints.rst from sign-off's 150 ps at typical). After
  the tree, a clock net whose loads come within 20% of the limit gets a
  buffer halfway to them, up to five passes (flow/clock_slew.tcl); 15 tree
  buffers that fed only dummy loads are removed (22 in r08's netlist).
* Global route: after repair_design, loads within 20% of their slew or
  capacitance limit get a buffer beside them, and a driver over its limit
  hands its far loads to buffers beside it, on the global-route estimates,
  which follow the detours (flow/far_loads.tcl).
* ECO: up to three rounds of repair, route and extraction, ending when a
  round changes nothing. Each round repairs on extraction, then adds the
  far-load and clock buffers, which the next round sees extracted.
  sg13g2_buf_1 is left out there. Placement estimates loaded under the
  extracted wires would have given the resizer's new nets a wire, but
  repair_timing then stopped with GRT-0703 under incremental routing, so
  the rounds stand in for them.

Results
-------

.. list-table:: Stage times (8 threads)
   :header-rows: 1

   * - Stage
     - r08
     - r09
   * - synthesis
     - 71 s
     - 55 s
   * - global placement
     - 370 s
     - 328 s
   * - clock tree, clock edges and repair
     - 311 s
     - 545 s
   * - bus tree and shift hold
     - 183 s
     - 232 s
   * - global route with repair
     - 481 s
     - 1,356 s
   * - detailed route with antenna passes
     - 2,130 s
     - 2,435 s
   * - ECO
     - 1,826 s (one round)
     - 4,277 s (two rounds, each about 35 minutes)

Clock tree. After the tree, the clock slew repair added 35 buffers in five
passes and the worst clock load went from 0.891 to 0.221 ns at slow on the
placement estimates (logs/5_cts.log); 15 stub buffers with their dummy
loads were removed::

   clock slew pass 1: worst 0.891 ns before, 27 buffers added
   clock slew pass 2: worst 0.375 ns before, 6 buffers added
   clock slew pass 3: worst 0.259 ns before, 1 buffers added
   clock slew pass 4: worst 0.252 ns before, 1 buffers added
   clock slew pass 5: worst 0.221 ns before, 0 buffers added

Global route. With the calibrated estimates the stage starts far worse
than in r08 and ends where r08's routed database really stood:

.. list-table:: Flow timing, slow setup and fast hold (reports/*_clocks.txt, core_clk)
   :header-rows: 1

   * - Point
     - r08
     - r09
   * - global route, before repair
     - -1.619 / -0.059 ns
     - -5.259 / -0.649 ns
   * - global route, after repair
     - +0.052 / -0.003 ns
     - -0.363 / -0.042 ns
   * - detailed route, extracted
     - -2.674 / +0.009 ns
     - +0.156 / -0.017 ns
   * - ECO, extracted after the last round
     - +0.192 / +0.022 ns (sign-off)
     - +0.046 / -0.284 ns

The estimate gap of r08, 2.7 ns between global route and extraction, is
gone: r09 is 0.5 ns better extracted than estimated.

.. list-table:: Slew, capacitance and fanout over their limits in the flow's own reports (clock pins apart)
   :header-rows: 1

   * - Point
     - r08
     - r09
   * - global route, before repair
     - not reported
     - 365 slew, 105 capacitance, 0 fanout (153 SRAM pins, worst A_DIN 3.49 ns)
   * - global route, after repair
     - not reported
     - 9 slew, 3 capacitance, 10 fanout
   * - detailed route, extracted
     - 238 slew and capacitance (2 corners)
     - 9 slew (two SRAM pins at 0.62 and 0.60 ns), 1 capacitance (0.42 pF), 10 fanout
   * - after ECO round 1, extracted
     - (no second round)
     - 0
   * - after the last ECO round
     - 78 slew, 26 capacitance, 5 DOUT (sign-off)
     - 1 fanout (``input387/X``, 9)

Each ECO round's repairs and buffers (logs/7_eco_round1.log and
7_eco_round2.log)::

   round 1: repair_design 14 slew, 21 capacitance, 10 fanout; far loads 27 buffers;
            clock slew worst 0.597 ns, 23 buffers; 84 new or resized cells
   round 2: repair_design stopped on RSZ-0074 (net10425) and was skipped;
            hold 12 buffers; far loads 2 buffers; clock slew worst 0.536 ns,
            13 buffers; 49 new or resized cells

The second round's clock buffers came after its hold repair and were not
timed again, since two rounds is the limit: the ECO's final extraction
reads hold -0.284 ns at fast on 16 endpoints, which the first round's
extraction did not have (-0.048 ns).

Sign-off groups on the final database (``signoff run signoff/regent_sfe.toml
--only slack,electrical,clocks``, 157 s for each group)::

   FAIL  electrical   37 of 38 items passed
         fail pending/*: nothing fails under the pending row regent_sfe:electrical: remove the row
   FAIL  slack        66 of 78 items passed
         fail hold/bist/typ_1p20V_25C: -0.25786 ns (at least 0), u_engine.broadcast_x[4]$_DFF_PN0_/Q
              to u_engine.g_lane[7].u_lane.coefficient_low_q[4]$_DFF_PN0_/D; 12 of 15545 endpoints miss
         fail port_skew/func/slow_1p08V_125C/bus_clk: 1.3023 ns (at most 0.5), evt_out[43]$_SDFF_PN0_/CLK
              at 4.464, mean 3.162; 8 of 144 port registers over
   figures: period_ns=8.333 setup_slack_ns=0.30223 hold_slack_ns=-0.25786

.. list-table:: Before and after, by class (sign-off at slow unless stated)
   :header-rows: 1

   * - Class
     - r08
     - r09
   * - a. SRAM data-input slew
     - 78 pins, worst 1.703 ns (limit 0.595)
     - 0 pins
   * - b. register outputs over 300 fF
     - 26, worst 324.5 fF
     - 0
   * - c. SRAM DOUT over 64 fF at typical
     - 5, worst 69.2 fF
     - 0
   * - d. ECO repair
     - one round; its second repair_design changed no cell and its
       first made the 1.70 ns net
     - two rounds on fresh extraction; the first removed every
       non-clock electrical miss
   * - clock pin slew at typical (sign-off)
     - 126.5 ps
     - 59.9 ps
   * - worst clock network pin at slow (own check)
     - 0.545 ns, 81 pins over 0.28 ns
     - 0.333 ns, 8 pins over 0.28 ns
   * - setup, worst over modes and corners
     - +0.192 ns
     - +0.302 ns
   * - hold, worst over modes and corners
     - +0.022 ns
     - -0.258 ns (14 endpoints)
   * - port skew, bus_clk
     - 0.336 ns
     - 1.302 ns (limit 0.5)
   * - standard cells
     - 55,163
     - 56,461

The project's clock slew check on the final database (scripts/check_clock_slew.py)::

   FAIL clock_slew 8 clock pins over the limit of 0.280 ns in 4 of 12 mode and corner runs;
        worst 0.333 ns at clkbuf_edge16602/A (func, slow), driven by clkbuf_edge20129/X

The views were written at three corners and four modes and read back
(``PASS views: 15 files read back``). The sign-off command's full run, the
IR and current density checks and the other own checks did not run on r09
in this session, so the supply fix (corridor mid-row, taps as stubs) has no
measured drop yet.

Size. 56,461 standard cells and 978,029 um2 (scripts/size_breakdown.py on
8_final.odb), against 55,163 in r08: 2,926 delay cells (2,284), 634 wire
buffers (390), 51 far-load buffers and 35 clock-edge buffers, and 15 fewer
clock stubs.

Pictures: the routed block (r09_routed_layout.png) and the placement
coloured by unit (r09_place_units.png, flow/unit_image.tcl on 4_place.odb).

Left open or unchecked
----------------------

* Hold and port skew regressed, both from the ECO's clock buffers. The
  clock slew repair splits a clock net by inserting a buffer, which adds a
  buffer delay to one branch of the tree. In the first round the hold
  repair followed and mended it; in the second and last round nothing
  timed the 13 new buffers, and on the bus tree they delayed the leaf of
  8 event bus output registers by 1.3 ns. The next change is to size clock
  drivers where the edge is driver-limited, to split only branches whose
  latency the repair can rebalance, and to time hold after the clock step
  in the same round (the clock step now comes last, because a timing
  repair after it stopped with GRT-0703 under incremental routing).
* The 8 clock pins over 0.28 ns all sit on nets that cross the Gram rows
  between x 1,500 and 1,740 um. The tree builder clusters sinks on both
  sides of the rows, and the split buffers stand halfway along a route that
  goes round them. ``clock_tree_synthesis -obstruction_aware`` and a split
  per side of the rows were not tried.
* The ECO's second round met RSZ-0074 in repair_design (``net10425``, whose
  global route reaches one of its eight pins), which the round skipped.
  Where the stale route comes from (the detailed route stage's antenna
  diodes, placed outside incremental routing, are the likely source) is
  not settled.
* The res_tready input path has the least setup slack of the port groups
  (+0.031 ns in the flow's timing of r08; scripts/port_paths.tcl), and its
  time goes into a round trip of about 800 um through the packer's select
  logic, not into the distance to its register (116 um). A region for the
  packer's output stage at the east edge is the proposed fix; it was not
  tried.
* The full sign-off run, IR drop, current density, DRC and LVS of r09, and
  the own checks other than clock slew, did not run in this session.
