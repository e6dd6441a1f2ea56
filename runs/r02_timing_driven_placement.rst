r02: timing-driven global placement
===================================

Flows for IHP have turned timing-driven global placement off where scan was
inserted. We tried it on the r01_delay netlist, with the scan flops swapped in
at the floorplan and the chains not yet stitched (``PLACE_TIMING_DRIVEN=1 make
place`` in build/flow_work/td, 8 threads). The placer ran two timing-driven
passes without a fault:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 36314.055 um^2 (+3.98%)
   [INFO GPL-0110] Timing-driven: new target density: 0.61931974
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.

The resizer's changes are kept, so the high-fanout nets that repair_design
otherwise buffers with chains of sg13g2_buf_1 after placement are buffered
during placement instead. Setup at the slow corner now meets with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - bus_clk WNS (ns)
     - Design area (um2)
     - Global placement time (s)
   * - r01_delay
     - wirelength and routability
     - -1.372
     - -233.6
     - 3.623
     - 1,516,625
     - 150 (4 threads)
   * - r02_timing_driven
     - timing-driven as well
     - 0.266
     - 0.0
     - 3.090
     - 1,505,488
     - 522 (8 threads)

Timing-driven placement is now the default (place(timing_driven) in
flow/setup.tcl). It has not yet been tried with the chains stitched after
global placement, which is where the stitching step will show whether the
setting holds.
