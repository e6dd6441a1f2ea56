Design review
=============

The plan was reviewed before any design work. The review worked concrete
cases through it and kept only faults that could be shown with a failing
case, and a second reading of the plan added DR-13 to DR-16. DR-17 reviews
the floorplan change that followed the first routed run, DR-18 and
DR-19 the power windows of release 1.2's peak draw, and DR-20 to DR-25 the
release 1.3 ECO, with the tests that cover them on main, whose sources
carry release 1.3's function since release 2.0. DR-26 reviews release
2.0's clock gating of the BIST logic. Every finding below has been fixed in the plan or in the specification.
Each row names the testbench run or flow run that covers it, and its
status stays open until that run has passed. A later change to the
architecture is reviewed in the same way and its findings are added here.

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
     - closed on the placements of runs r08 and r09 without a fence. The
       placer puts the update unit in the north band over the reference
       and reconstruction logic, not in the south band of the plan, which
       holds lanes 2 to 7 at about 50% of its area and could not take it
       beside them (runs/r09_place_units.png). scripts/unit_position.tcl
       gives its position and the iteration loop's paths: on r08's routed
       database every hop of the loop has at least +1.125 ns of setup
       slack at slow (lane 7 chain to lane 6), against +0.031 ns for the
       block's worst path in the flow's timing, so the loop does not need
       the planned position. The x broadcast to the lanes is the hop to
       watch, at +1.715 ns over 1,163 um.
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
     - closed in run r08: the macros are clocked 0.5 ns before the mean register arrival (flow/macro_clock.tcl), the tree's hold repair placed 1,117 delay cells (2,091 in r07), and sign-off's hold slack is +0.022 ns or more in every mode and corner; the slew at 78 macro data inputs behind long repaired wires that r08 left is gone in run r09 (sign-off's electrical group passes on its routed database); runs r09 and r10 then missed hold by up to 0.258 ns behind clock buffers that the ECO timed without wire, and run r11, whose last ECO round adds no clock buffer, has +0.051 ns in every mode and corner with nothing over an electrical limit; run r12, with the core clock's tree built per side of the Gram rows, has +0.066 ns with 1,835 delay cells in all (2,914 in r11); run r14 (release 1.2), with the lean clock tree and the derived hold margins, has +0.047 ns at fast with 955 delay cells in all, every one sg13g2_dlygate4sd3_1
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
       each in the window of its highest sustained draw, and a project
       script holds the other to the same limit and fails if it draws more.
       Every macro's power is taken from its datasheet in place of the
       Liberty figure, through sign-off's macro adders
       (scripts/macro_power.py).
       With Liberty's macro power alone the fitting run drew more in runs
       r05 to r12, because Liberty gives the 14 macros only 12.7 mW in BIST.
     - sign-off IR drop on the all-macro BIST window (bus at full traffic,
       mode ``bist``), the project's drop script on the fitting window, and
       the current density script on both windows, per rail, all with the
       datasheet macro power
     - passed on run r12's routed database with the datasheet macro power: the BIST run draws 73.87 mW (0.326% on VDD, 0.365% on VSS, 20.7% of the current density limit) and is sign-off's workload, and the fitting run 72.83 mW (0.340%, 0.337%, 13.7%); with all 14 macros accessed in every cycle the BIST bound is 104.3 mW (0.451%, 0.477%, 21.5%, an estimate). Before, with Liberty's macro power: run r07 0.27% (fitting, sign-off) and 0.26% (BIST); run r12 62.22 mW (0.301%) and 60.21 mW (0.317%). Run r14 (release 1.2), with the datasheet macro power in sign-off's own run: the BIST run draws 69.62 mW (0.309% on VDD, 0.351% on VSS, 16.2% of the current density limit) and the fitting run 66.01 mW (0.307% on each rail), estimates from zero-delay activity; the current density check read the BIST run only, and the all-macro bound was not computed again. Run r15 on run r14's database, each run in the window of its highest sustained draw (specification, Power): the all-macro BIST window draws 108.13 mW (0.513% on VDD, 0.525% on VSS, 24.0% of the current density limit) and is sign-off's workload, and the fitting window 67.59 mW (0.315%, 0.316%, 15.0%), estimates from zero-delay activity with the datasheet macro power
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
   * - DR-18
     - A power window that ends late is not caught by A_BIST_EN. The
       controller holds A_BIST_EN high on all 14 macros for the whole of
       March C-, while the 64x64 macros stop accessing after 4,480 cycles,
       so a BIST window that ends 100 cycles after their last access still
       reads A_BIST_EN high on every macro and understates the peak.
     - medium
     - scripts/macro_power.py guards each window by the accesses of its
       phase: in the BIST window every macro's BIST access rate (A_BIST_MEN
       while A_BIST_EN is high) must be at least 1 - 8/N over N cycles, and
       in the fitting window the reference, Gram and spectrum rates must be
       the pixel schedule's, so that a window over the reference reload
       fails too.
     - own check ``macro_power --phase bist`` and the bad cases
       ``bist_window_late`` and ``fitting_window_reload`` of
       tests/cases/phys (sign-off power runs with those windows)
     - passed in run r15: the BIST window reads 99.911% on every macro
       against 99.822% needed; the late window and the window over the
       reload are rejected
   * - DR-19
     - The second power run inherits the first run's window.
       scripts/check_ir_second.py wrote the fitting run's configuration as a
       copy of sign-off's with only workload, mode and adders replaced, so
       a BIST window in sign-off's ``[power]`` would be applied unchanged to
       the fitting run, over an interval where it still loads references.
     - medium
     - The second run gets its own window keys (``--from-ns``,
       ``--to-ns``) or is named a whole-run call (``--whole-run``). The
       script fails when sign-off's ``[power]`` has a window and none is
       given, checks that the report counts activity over the window asked
       for, and prints that window beside the power figure.
     - bad cases ``ir_second_no_window`` and ``ir_second_other_window`` of
       tests/cases/phys; own checks ``ir_second`` and ``power_goals``
     - passed in run r15: the fitting window reads 64,839.1 to 241,932 ns
       in its report, the whole-run call reads the whole run
   * - DR-20
     - Release 1.3 reads IDCODE 0x25FE0001, but the top-level bench (its
       tap and resets runs), tb/xsim_tb.sv and tb/bist_sim_tb.sv expect
       0x15FE0001. The patched bench fails at its first IDCODE read, and the
       four-state and BIST netlist checks fail on the ECO'd netlist.
     - medium
     - The expected IDCODE of all three benches is changed in
       eco/release_1_3.patch. scripts/xsim.py and scripts/bist_sim.py take
       the source root, so that release 1.3's checks compile the patched
       benches and main's keep the repository's.
     - sign-off's bench on the patched copy (signoff/regent_sfe_eco1.toml,
       tap and resets runs); own checks ``xsim`` and ``bist_sim`` of make
       eco-signoff on the ECO'd netlist

       On main (release 2.0): every bench expects design.json's bench
       define EXPECTED_IDCODE (0x35FE0001); sign-off's bench (tap and
       resets runs) and gatesim; own checks ``xsim`` and ``bist_sim`` on
       main's netlist; own check ``idcode_cases``, also a CI step (tests/cases/idcode:
       the RTL at 0x25FE0001 fails, the bench without the define does not
       build), and the IDCODE cases of ``netlist_cases`` (each netlist
       bench against another expected value).
     - passed on the RTL (bench 14 of 14 in CI), in trial run r16 on the
       ECO'd netlist, and in run r19's make signoff from an empty build
       folder (bench 14 of 14; xsim reads 0x25FE0001, bist_sim 17 runs)

       On main, run r23 (signed off, not released): bench 14 of 14 and
       gatesim 18 of 18 passed; own checks xsim (IDCODE 35fe0001) and
       bist_sim (17 runs) passed on main's netlist; idcode_cases rejected
       the RTL at 0x25FE0001 and the bench without the define;
       netlist_cases rejected both netlist benches run against 0x25FE0001.
   * - DR-21
     - The limit gate's 24 registers hang on three leaves of exactly eight,
       and the fanout limit of 8 binds clock nets too, so the new register
       cannot join a leaf of ``cap_q``.
     - medium
     - The new register gets its own sg13g2_buf_4 leaf from the gate's
       driver, beside the register. The ECO counts the loads of every net
       that it joins and stops above 8.
     - sign-off's electrical and clocks groups and the own check
       ``clock_slew`` on the ECO'd database

       On main the register is synthesized and the flow builds its clock
       leaf: sign-off's electrical and clocks groups and the own check
       ``clock_slew`` on main's database.
     - passed in trial run r16 (four leaves, the new register 0.02 to
       0.06 ns ahead of ``cap_q``, electrical 37 of 37, clock slew 0.216 ns)
       and in run r19 (electrical 37 of 37, clock slew 0.217 ns)

       On main, run r23: electrical 37 of 37 and clocks 38 of 38 passed;
       own check clock_slew passed (worst 0.183 ns).
   * - DR-22
     - Release 1.2's final database is filled, so an ECO on it finds no
       free site, and taking fill out could read as removed cells in
       ``[frozen]``.
     - medium
     - The ECO takes fill out only under the sites that it uses, and the
       final stage fills again. ``[frozen]`` placement ignores fill, which
       a copy of the final database with five fill cells removed showed, so
       the ECO starts from the final database.
     - sign-off's frozen and placement groups on the ECO'd database

       On main no ECO runs on a filled database; the finding stands for
       the next functional ECO, whose method is at 9a79f66
       (doc/eco_release_1_3.rst). No test on main.
     - passed in trial run r16 and in run r19 (frozen 5 of 5, no cell
       moved or removed, placement 3 of 3)

       Not run on main; stands for the next functional ECO.
   * - DR-23
     - The routed netlist has no net for the threshold comparison alone:
       synthesis folded the test-due condition into it, and the net that
       feeds the stop and converged registers is active-low. A zero test
       ORed into a net of the comparison leaves a fixed-point pixel running
       to the cap (T = 0, enable 1, ``largest_q`` = 0).
     - medium
     - The ECO finds the net by function: the one net of the two registers'
       cone that is low exactly when a test is due and the comparison holds,
       and ANDs the new term into it. Every net that it joins is checked from
       the Liberty functions of its cone before the edit.
     - sign-off's equiv (against the resynthesized patched RTL) and rtl,
       and gatesim of the patched bench's fixed_point run on the ECO'd
       netlist

       On main the stop term is synthesized from the RTL: the bench's
       fixed_point run, sign-off's gatesim (the fixed_point run on main's
       netlist) and equiv (main's netlist against its RTL).
     - passed in trial run r16 (rtl on its rerun) and in run r19 in one
       sign-off run: equiv 6 of 6 (7,058 registers), gatesim 18 of 18 with
       the fixed_point run on the ECO'd netlist, rtl 7 of 7

       On main, run r23: bench 14 of 14 (fixed_point run among them),
       gatesim 18 of 18 and equiv 6 of 6 passed.
   * - DR-24
     - The test register map and the netlist checks note gave IDCODE
       0x15FE0001 only, so a test program written from the map would reject
       a release 1.3 block.
     - medium
     - Both documents give each release's IDCODE.
     - reading of every document that gives the IDCODE

       On main the documents give release 2.0's IDCODE beside releases 1.2
       and 1.3; tests/cases/idcode/run.sh checks the RTL's constant and
       design.json's define, not the documents.
     - fixed in the documents; no check compares the register map with the
       RTL's constant

       Documents give release 2.0's IDCODE (0x35FE0001); idcode_cases
       passed in run r23; no check reads the documents.
   * - DR-25
     - The own checks planned for the ECO'd block left out the chain check,
       so a new register left off every chain with its scan inputs tied would
       pass, and no check holds the registers off the chains to release 1.2's
       25 TAP registers.
     - low
     - make eco-signoff runs ``chains`` on the rewritten chain file and the
       ECO'd netlist, with release 1.2's netlist as the reference whose
       registers off the chains must be the same (``--reference``).
     - own check ``chains`` of make eco-signoff; bad case
       ``chains_reference`` of tests/cases/phys

       On main the chains are new: own checks ``chains`` (chain file and
       netlist agree) and ``scan_sim`` on main's netlist; ``--reference``
       serves the next ECO, with its bad case ``chains_reference`` of
       tests/cases/phys.
     - chains passed in trial run r16 (879 to 880); the reference
       comparison was run by hand on r16's netlists (25 and 25 registers
       off the chains, the same names), and tests/cases/phys rejected its
       bad case on release 1.2's build; in run r19 make eco-signoff ran it
       with release 1.2's netlist as the reference and it passed (879 to
       880; 25 registers off the chains in both netlists)

       On main, run r23: chains (879 to 880, file and netlist agree) and
       scan_sim (7,033 registers shifted) passed; the reference comparison
       was not run on main.
   * - DR-26
     - The equivalence check of the gated BIST logic cannot fail on the
       bad case that the plan gave it. ``march_run`` falls at edge F and
       ``bist_active`` at F + 7, and in the ungated design the last register
       of the collars and sequencers changes at F + 5, when A_BIST_EN falls.
       An enable that closes one or two edges early therefore gives the same
       outputs and leaves the same state for the next run, so a correct
       proof passes it and the check is never seen to fail. The opening has
       no such margin, since ``status_clear`` is high only at the first
       gated edge.
     - medium
     - The check proves that the gated logic (controller, three
       sequencers, 14 collars, the macros' DOUT as free inputs) gives the
       baseline's fail bits, first-fail addresses, done, A_BIST_EN,
       A_BIST_MEN, A_BIST_WEN, A_BIST_REN and ``finished`` from reset, and
       its A_BIST_ADDR and A_BIST_DIN whenever A_BIST_EN is high. It must
       fail on two bad enables: one that closes with the entry to DRAIN,
       which leaves A_BIST_EN high (within a short proof through an abort in
       ENTER or RUN), and one that opens one edge late, which misses
       ``status_clear`` (a run with a mismatch is aborted, and the next run
       keeps its fail bit).
       The specification gives the closing margin as two gated edges and the
       opening as none (BIST clock gates).
     - own check ``bist_equiv`` (scripts/check_bist_equiv.sh, proofs in
       formal/bist_equiv/), which rejects the bad cases of
       tests/cases/bist_equiv/ in its own run
     - On main, run r24: ``bist_equiv`` passed in the run's make signoff
       (three proofs, and the bad cases ``drain``, ``late`` and
       ``read_enable`` rejected). Run r24 failed two goals of sign-off
       (tb/pending), so release 2.0 has not run it as a release.
   * - M-1
     - Mutant 7 of the mutants check in run r08 inverts bit 4 of
       ``read_addr_2_q`` in the spectrum March, so a failing spectrum macro
       would report a wrong first-fail address. Clean SRAM models never fail,
       so no bench run compared an address.
     - medium
     - The testbench's SRAM models (``tb/sram_fault_models.sv``) invert a
       stored word when the testbench asks. Bench run bist ends with two runs
       that invert one word in one macro of each geometry at complementary
       addresses (references 0x155 and 0x0AA, Gram 0x2D and 0x12, spectrum
       0xD6 and 0x29) while the March is in an element that reads the word
       later, and it requires exactly those fail bits and first-fail
       addresses in BIST_STATUS.
     - bench run bist (runs with inverted words)
     - caught by bench run bist
   * - M-2
     - Mutant 95 inverts ``address_q == '0`` in ``element_done`` of the Gram
       March, so the two down elements end after their first word and each
       background takes 388 cycles instead of 640. Clean memories still read
       back the background, so the run passed.
     - medium
     - The Gram word of M-1 is inverted 3,600 cycles after the BIST_CTRL
       update, in background 5 of a correct March. A March that has skipped
       the down elements has finished by then (about 2,720 cycles) and
       reports no fail.
     - bench run bist (runs with inverted words)
     - caught by bench run bist
   * - M-3
     - Mutant 101 inverts ``background_q == LAST_BACKGROUND`` in the Gram
       March, which then ends after background 0. Done still waits for the
       reference March, so the status looked the same.
     - medium
     - As M-2: the word inverted in background 5 is reported only by a March
       that runs all seven backgrounds.
     - bench run bist (runs with inverted words)
     - caught by bench run bist
   * - M-4
     - Mutant 1 holds ``handshake`` at 1 in ``param_wr_en_q`` of ingest, so
       every PARAMS_DATA cycle without a handshake writes a parameter.
     - low
     - None, the mutant is equivalent at the ports. Each extra write goes to
       parameter ``count_q``, the index of the next beat, and that beat
       overwrites it before the packet can end well. ``params_valid_q`` is
       set only by a good PARAMS packet, which writes all ten parameters in
       order, so a packet cut short or too long leaves no parameter in use.
       No fit runs during PARAMS_DATA, because PARAMS_WAIT waits for both
       spectrum buffers to be released, which happens only after a pixel's
       reconstruction or its invalid result, and ingest takes no spectrum
       before the packet ends. With ``scan_en`` at 1 every parameter register loads in
       every cycle in both designs, and a core reset clears them in both.
     - argument in this row
     - equivalent, survives in the mutants check
   * - M-5
     - Mutant 98 holds ``header_type == TYPE_GRAM`` at 1 for
       ``gram_valid_q`` only, so every header with tlast clears the valid bit
       of the set that the next GRAM packet loads.
     - low
     - None, the mutant is equivalent at the ports. Spectra read only
       ``gram_valid_q[!load_set_q]``, the active set. ``load_set_q`` changes
       only at the end of a GRAM packet or at a GRAM header with tlast, and
       both write the bit of the set that becomes active in the same cycle,
       while reset and ``bist_clear`` write both bits. The cleared bit is
       therefore written again before it is read.
     - argument in this row
     - equivalent, survives in the mutants check
   * - M-6
     - Mutant 21 holds ``issue_correlate`` at 1 in ``read_d`` of lane 6,
       which then also reads its reference bank in iteration issue cycles.
     - low
     - None, the mutant is equivalent at the ports. Reads change no stored
       word, only A_MEN, A_REN and the DOUT register of ``u_ref6``.
       ``bist_active`` holds A_MEN at 0 in BIST. DOUT is used by a
       correlation or reconstruction op three cycles after that op's own
       read, and by the collar compare three cycles after a March read. In
       the cycle of every extra read the op issued is an iteration op, whose
       operand is the Gram word, so no use takes a word from an extra read.
     - argument in this row
     - equivalent, survives in the mutants check
   * - M-7
     - Mutant 102 holds ``ref_ren_q`` of lane 7 at 1.
     - low
     - None, the mutant is equivalent at the ports. The macro ignores A_REN
       while A_MEN is 0, and in BIST it takes A_BIST_REN. The only change is
       a write-through on reference writes, which puts the written word into
       the DOUT register of ``u_ref7``. Reference writes happen with both
       buffers empty, and every later use of DOUT takes the word of its own
       read, as in M-6.
     - argument in this row
     - equivalent, survives in the mutants check
   * - M-8
     - Mutant 103 holds ``op_valid_q`` of lane 5 at 1, so the lane runs a
       phantom op in every cycle without an issue or reconstruction op.
     - low
     - None, the mutant is equivalent at the ports while ``scan_en`` is 0
       during a pixel, as the interface requires outside test mode. A
       phantom op has correlate and recon at 0, clear equal to !a8 and
       parity equal to a8, where a8 is bit 8 of the address from lane 4. The
       sequencer's counters put phantom ops at the same frame cycles in every
       pixel, whatever the data, cap or stop. The two right after
       correlation (frame cycles 34 and 35 of frame 0) have a8 at 1 and add
       into accumulator 1 before its chain load, but their operand is x(0),
       which ``pixel_start`` clears and the update unit first writes in the
       tail of frame 1. All others in frames have a8 at 0 and only overwrite
       accumulator 0, from cycle 39 at the earliest, one cycle after the
       chain has loaded it,
       and the next frame's first ops clear it. Those at cycles 0 and 1
       capture x(5) two cycles later, which the lane's own capture replaces
       in the same frame, and after the last frame ``issue_index`` stays 0. Around
       reconstruction they change only accumulators that reconstruction op 0
       or the next correlation clears. With ``scan_en`` at 1 the clock gates
       open in both designs, so a difference needs ``scan_en`` raised during
       a pixel, which sign-off sets aside under its rule for a clock gate's
       test pin.
     - argument in this row
     - equivalent with ``scan_en`` at 0, survives in the mutants check
   * - M-9
     - Release 2.0's draw, mutant 0: ``active_q`` of the BIST controller
       is never reset. It is the enable of every BIST clock gate, so the
       gates stay as they were while a core reset is held, open if the
       reset came in a run, until the first edge after the reset ends.
     - low
     - None, the mutant is equivalent at the BIST outputs. While the reset
       is held, the collar and sequencer registers that have a reset stay
       cleared, and the others drive only A_BIST_ADDR, A_BIST_DIN and the
       compare data, which are not used while A_BIST_EN and ``compare_en``
       are low. The first edge after the reset loads 0, since the state is
       IDLE. The engine's functional enables, which ``bist_active`` blocks,
       are cleared by the same reset.
     - own check ``bist_equiv``, run by hand on the mutant: the proofs of
       the three geometries passed
     - equivalent at the BIST outputs, survives in the mutants check
   * - M-10
     - Release 2.0's draw, mutant 4: A_BIST_REN of collar ref3 is held
       at 1.
     - low
     - None in the design. The testbench cannot see it: its SRAM model
       writes when A_BIST_WEN and A_BIST_REN are both high, the collar
       compares only in read cycles, and the macro ignores the BIST pins
       while A_BIST_EN is low. The testbench is held by the specification's
       lock, so the better test is the proof, which compares A_BIST_REN in
       every cycle.
     - own check ``bist_equiv``, bad case ``read_enable`` (the collar's
       A_BIST_REN register loading 1), rejected on A_BIST_REN
     - caught by the proof, survives in the mutants check

Rows M-1 to M-8 take the survivors of the mutants check of run r08 (3 of
30 over all modules and 5 of 20 in control logic). With the testbench's SRAM
models and the runs with inverted words, the same draw catches 28 of 30 and
17 of 20 (sign-off's bench, mutants and coverage groups, run with
``--only`` on the testbench of this change). The five survivors left are M-4 to M-8, which the check did not
prove equivalent, so they stay counted as survivors. Release 2.0's gated RTL gives the mutants check another draw,
with 26 of 30 and 17 of 20 caught. Two survivors are new, M-9 on a gate
line and M-10 on a collar pin register.
