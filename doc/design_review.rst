Design review
=============

The plan was reviewed before any design work. The review worked concrete
cases through it and kept only faults that could be shown with a failing
case, and a second reading of the plan added DR-13 to DR-16. DR-17 reviews
the floorplan change that followed the first routed run. Every finding
below has been fixed in the plan or in the specification. Each row names
the testbench run or flow run that covers it, and its status stays open
until that run has passed. A later change to the architecture is reviewed
in the same way and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - BIST was started by a toggle. After one completed run, a TRST pulse
       alone (or a core reset alone) flips the toggle, and March C- starts
       mid-pixel and overwrites the references and the Gram sets.
     - high
     - BIST_CTRL holds a request level. A run starts only on a rise seen
       after a low, and a fall aborts it.
     - bench run resets (each reset alone after a completed run, in
       mid-traffic), bench run bist (TRST during a run)
     - passed on RTL (bench runs resets and bist, commit 7cc965f)
   * - DR-2
     - TRST released through a synchronizer keeps the controller in
       Test-Logic-Reset for two more edges. A host that clocks TMS 0, 1, 0, 0
       right after TRST lands in Run-Test/Idle and reads no IDCODE.
     - high
     - ``trst_n`` clears the TAP controller, the instruction register and
       the test-mode register directly, and is released without a
       synchronizer.
     - bench run tap (IDCODE from the first TCK edge after TRST), on RTL and
       on the final netlist
     - passed on RTL (bench run tap, commit 7cc965f) and on the final netlist of run r07 (sign-off gatesim, bench on the synthesized and final netlists)
   * - DR-3
     - A request during correlation raises A_BIST_EN right after a
       functional read, against the macro's quiet-cycle rule, and the lanes
       take March data from the shared DOUT registers, so a wrong result
       leaves with a normal status. An abort inside a March element breaks
       the same rule.
     - medium
     - Grant only at a pixel boundary, with A_MEN and A_BIST_MEN low in the
       cycle before, the cycle of and the cycle after every A_BIST_EN change.
       The configuration reads invalid after a run until it is loaded again.
       A_CLK and A_BIST_CLK share one clock leaf.
     - bench run bist (request in correlation, in the iterations and in
       reconstruction, abort inside an element), with the assertion on the
       quiet window
     - passed on RTL (bench run bist, commit 7cc965f)
   * - DR-4
     - ``core_rst_n`` falling late in a cycle drops ``spec_tready`` inside
       the sender's setup window, so the sender counts a beat that ingest
       never took. ``bus_rst_n`` tears a word on ``evt_out`` in the same way.
     - medium
     - Port registers and the front ends behind them take a synchronous
       reset from the domain's reset synchronizer (completed by DR-14). The
       first beat, the first bus word and the handling of a cut packet are
       specified at the ports.
     - bench run resets (each reset at several offsets within a cycle, in
       mid-packet and in mid-bus-traffic), with the assertion that port
       outputs change only just after clock edges
     - passed on RTL (bench run resets, commit 7cc965f)
   * - DR-5
     - A scan capture that pulses ``trst_n`` to test the TCK-domain resets
       also clears test mode. The clock muxes leave TCK and the next shift
       fails on every chain.
     - medium
     - In test mode the scanned TCK-domain registers take ``core_rst_n``,
       and ``trst_n`` keeps only the controller, the instruction register
       and the test-mode register. The scan protocol holds ``trst_n`` high
       and TMS low.
     - netlist scan simulation (``core_rst_n`` pulsed in a capture, then a
       full shift)
     - passed on the final netlist of run r07 (scripts/scan_sim.py: 8 chains, 7,009 registers, reset capture of 5,512 registers, no mismatch)
   * - DR-6
     - A reference packet arrives while pixel n computes and n+1 waits.
       Written at once it corrupts both fits, and held in order it stretches
       the gap between results to about 7,600 cycles.
     - medium
     - REFERENCE and PARAMS packets wait until every spectrum ahead has been
       reconstructed. References are reloaded between scan lines, the
       interval with a reload is left out of the pixel_cycles figure, and
       the Gram sets stay double-buffered.
     - bench run workload (one reference reload, pixels checked on both
       sides)
     - passed on RTL (bench run workload, commit 7cc965f)
   * - DR-7
     - Trial synthesis moves LANES to 6. A bank then needs 768 words, the
       512x16 banks no longer fit and the Gram word layout changes.
     - medium
     - LANES stays 8 unless the trial synthesis is far from 32,000 cells,
       and any other count comes with a new memory list in the
       specification.
     - trial synthesis run record (cell count and the choice of LANES)
     - recorded in run r01; LANES kept at 8, see that record
   * - DR-8
     - The update unit with its scanned storage needs about 166,000 um2,
       while the centre gap has about 93,000 um2 and must also carry every
       north-south wire.
     - medium
     - The update unit sits in the south band between REF5 and REF6. The
       centre gap keeps only the bus mid stage and its repeaters.
     - first placement run record (layout picture and density map)
     - open (placement picture of r03 committed; the update unit is not fenced, its position is not checked)
   * - DR-9
     - A scan flop at the macro pins gives about 0.33 ns (slow) and 0.16 ns
       (fast) of hold against 0.89 ns and 0.36 ns needed on A_ADDR, which is
       about -0.6 ns and -0.25 ns of slack on some 1,800 macro inputs.
     - medium
     - Only the DOUT registers stand at the pins. The input registers stand
       back, and hold is repaired at both corners with budgeted delay cells,
       with a later clock leaf per macro as the fallback.
     - hold at both corners after clock tree synthesis, with the hold-cell
       count, in the run table
     - closed in run r08: the macros are clocked 0.5 ns before the mean register arrival (flow/macro_clock.tcl), the tree's hold repair placed 1,117 delay cells (2,091 in r07), and sign-off's hold slack is +0.022 ns or more in every mode and corner; slew at 78 macro data inputs behind long repaired wires stays open (signoff/pending electrical)
   * - DR-10
     - A core sized to 52% from the plain netlist reads about 55% once the
       flops are swapped for scan flops.
     - medium
     - The outline is sized with every register counted as the scan flop
       that it becomes.
     - utilization script at the start of placement (scripts/check_utilization.tcl)
     - passed (52.04% at the start of placement by scripts/check_utilization.tcl, run r07)
   * - DR-11
     - All-macro BIST draws about 57 mW of macro power against about 16 mW
       when fitting. A grid that meets the drop limit on the fitting run
       reads about 3.8% at 1.25 times the BIST peak.
     - medium
     - Sign-off's power workload is whichever of the two runs draws more,
       and a project script holds the other to the same limit and fails if
       it draws more. The datasheet estimate did not hold: on r05 the
       fitting run drew 65.4 mW and the BIST run 64.1 mW (12.7 mW of macro
       power), so the fitting run is sign-off's workload.
     - sign-off IR drop on the fitting workload, and the project's drop
       script on the BIST workload (bus at full traffic, mode ``bist``),
       per rail
     - passed in run r07: the fitting run drew more on r05 and is sign-off's workload (0.27% drop per rail), and the BIST run is held by scripts/check_ir_second.py (0.26% per rail)
   * - DR-12
     - The plan counted 13 loop stages against a cap of 12, and with lane 0
       anywhere but last on the chain, component 0 does not reach the update
       unit first.
     - low
     - The loop has 11 stages after the issue cycle, and lane 0 is the
       chain's last hop.
     - bench run workload (iteration_cycles figure)
     - passed on RTL (iteration_cycles 44, bench run workload, commit 7cc965f)
   * - DR-13
     - A BIST grant at a pixel boundary can still destroy accepted data. A
       request at beat 1,000 of a 2,048-beat reference load with no pixel in
       flight is granted at once, and the half-written references count as
       loaded. With spectrum N in flight and N+1 already taken, the run
       overwrites N+1.
     - high
     - After a request, ingest finishes the current packet through tlast,
       and every spectrum taken is fitted and handed to the packer before the
       grant. Every run clears all valid bits, so only packets that begin
       after the run can make the configuration valid.
     - bench run bist (request in mid-reference-load, request with one
       spectrum in flight and one waiting)
     - passed on RTL (bench run bist, commit 7cc965f)
   * - DR-14
     - A reset asserted asynchronously but used as a synchronous reset at
       the ports can change inside a port register's setup window, which
       tears an ``evt_out`` word and leaves flops metastable. ``spec_tready``
       can also stay high one edge after the engine was cleared, so a beat is
       accepted and lost.
     - medium
     - ``sfe_reset_sync`` synchronizes assertion as well as release. The
       ports close at the edge after its second stage falls, and the logic
       behind them is reset one cycle later.
     - bench run resets (reset at every offset within a cycle, with the
       port assertions), sign-off clock-domain crossing check
     - passed on RTL (bench run resets, commit 7cc965f) and in the crossings check of the sign-off run of r07
   * - DR-15
     - After a core reset in mid-packet the sender still holds a data beat,
       which ingest would decode as a header. That gives an extra result,
       shifted tags or a write into a configuration memory. Dropping through
       tlast alone loses a whole packet when the reset fell between packets.
     - high
     - After every core reset ingest drops beats through the first tlast,
       and the sender begins recovery with a NULL packet.
     - bench run resets (core reset in mid-packet, between packets and at
       power-up, each followed by a NULL packet)
     - passed on RTL (bench run resets, commit 7cc965f)
   * - DR-16
     - A core reset alone, with the BIST request still high, starts a run,
       because a request synchronizer that resets to 0 shows a rising edge
       once the reset ends.
     - high
     - Both synchronizer stages and the previous-value register reset to 1.
     - bench run bist (core reset alone during a run with the request held
       high, no restart), bench run tap (core reset with the clock stopped)
     - passed on RTL (bench runs bist and tap); the tap run pulses the core
       reset in test mode with the core clock stopped and then raises the
       request, which kills the mutant that drops the second stage's reset
   * - DR-17
     - The 120 um corridor between the Gram rows is enclosed by macros that
       block Metal1 to Metal4. Cells placed there (2,900 in the first routed
       run) route to both bands around the 784 um rows, so the openings
       overflow (333 units at the global route) and the nets detour.
     - high
     - The Gram rows stand back to back with no rows between them. The bus
       crosses over them on Metal5 and keeps its mid stage in the centre gap.
     - flow runs r05 (before), r06 and r07 (global route, detailed route)
     - global route without overflow and a clean router result in runs r06 and r07
