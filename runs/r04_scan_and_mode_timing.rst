r04: scan chains at placement and timing by mode
================================================

This run rebuilt the flow from synthesis on RTL commit 304c703 (ingest,
packer and event bus added), with the chains stitched by flow/scan.tcl in
the placement stage, and then ran ``make -j4 timing-place``
(flow/report_modes.tcl), which reads build/regent_sfe/4_place.odb once for
each sign-off mode with ``SIGNOFF_MODE`` set. Clocks are ideal, parasitics
are estimated from placement, and the SDC's 5% derates and uncertainties
apply. Setup is at the slow corner and hold at the fast one.

Scan
----

::

   SCAN
     chains 8, lengths 877 876 876 876 876 876 876 876, lockups 2, off the chains 25

Chain 0 takes the 218 bus registers (216 bus flops and the two reset
synchronizer stages) and then a lockup latch on the bus clock. Chain 7
starts with ``tdo`` and ``tdo_en`` and the other 144 TCK registers, then a
lockup latch on ``tck``. The 25 registers off the chains are the TAP
controller (16), the instruction register (8) and test mode. The stitch
adds 1 s to the placement stage, which took 46 s.

The first attempt traced each flop's clock through the full clock net,
which holds about 6,000 pins, and took 77 s. Tracing one net once and
keeping the result brought it under a second.

Two hops of chain 0 are new paths between clocks outside shift: from
``scan_in[0]`` (tck) into the bus registers, and from the bus lockup latch
into a core register. crossings.sdc now bounds both like the other
crossings, with the reason written there.

Timing by mode
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk WNS (ns)
     - bus_clk WNS (ns)
     - tck WNS (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
   * - func
     - 0.552
     - 3.580
     - 1.233
     - 0
     - -0.270 (661 endpoints)
   * - shift
     - none
     - none
     - 1.234
     - 0
     - -0.270 (661 endpoints)
   * - capture
     - 0.552
     - 3.590
     - 1.233
     - 0
     - -0.270 (661 endpoints)
   * - bist
     - 0.552
     - 3.580
     - 1.233
     - 0
     - -0.270 (661 endpoints)

Setup meets every target (within 5% of each period, core_clk no worse than
-0.42 ns) in every mode. Hold fails at the macro inputs before the tree, as
the constraints note predicts (-0.648 ns at slow), and is repaired after
the clock tree. In shift every scanned register is on ``tck``, so the other
clocks have no paths.

Not checked here: the scan shift itself (no simulation yet), and timing
with a built tree.
