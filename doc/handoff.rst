Regent-SFE hand-off views
=========================

Regent-SFE goes to chip integration as a hard block. Its views are written
from the final routed database (``build/regent_sfe/8_final.odb``) by
flow/views.tcl, in one openroad session for each corner, and land in
``build/regent_sfe/views/`` unless ``VIEWS_DIR`` names another folder.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``regent_sfe.gds``
     - layout, copied from the flow's ``8_final.gds``
     - none
   * - ``regent_sfe.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``
     - none
   * - ``regent_sfe_slow.lib``
     - timing model of the functional mode
     - slow, 1.08 V, 125 C
   * - ``regent_sfe_fast.lib``
     - timing model of the functional mode
     - fast, 1.32 V, -40 C
   * - ``regent_sfe.v``
     - netlist without supplies or fill cells, for simulation and timing
     - none
   * - ``regent_sfe_pwr.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, fill included, for LVS
     - none
   * - ``regent_sfe_slow.spef``
     - parasitics of every routed net
     - slow
   * - ``regent_sfe_fast.spef``
     - parasitics of every routed net
     - fast
   * - ``regent_sfe.sdc``
     - functional mode constraints, clocks propagated, from ``write_sdc``
     - both

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so the top reaches the block only at its pins. Signal pins lie on
Metal3 (east and west edges) and Metal4 (north and south edges). The supply
pins are the five 8 um TopMetal2 taps of each rail along the north and south
edges, ``VDD`` and ``VSS`` with ``USE POWER`` and ``USE GROUND``.

The SDC is the functional mode as sign-off reads it: ``scan_en`` and the test
mode register held at 0 by case analysis, the port budgets measured from the
mean clock arrival (``-reference_pin`` on a register's clock pin), the
``sg13g2_buf_4`` driving cells, the 20 fF loads and the 5% derates.

Timing models
-------------

Each model is written by ``write_timing_model`` with only its own corner
loaded, because with both corners in one session the fast model takes the
slow corner's clock-to-output delays. The models hold:

- setup and hold arcs from each data input to its clock;
- clock-to-output arcs indexed by output load;
- the clock insertion delay of ``core_clk``, ``bus_clk`` and ``tck``
  (``min_clock_tree_path`` and ``max_clock_tree_path``), which the top's
  clock tree must allow for.

Input driving cells are held back while a model is written, so every arc
starts from an ideal edge at the port. With the driving cells kept, the slow
model of the r05 routed database grew by 228 ps of ``core_clk`` insertion
delay, 360 ps of ``evt_out[0]`` clock-to-output and 327 ps of ``evt_in[0]``
hold, all of it the SDC's buffer, which the top replaces with its own
drivers. The SDC written beside the models keeps the driving cells.

The models carry no on-chip variation derate. ``write_timing_model`` ignores
``set_timing_derate``: on r05 the slow model was the same to the last digit
with the SDC's 5% derates in effect and with them removed. The top applies
its own derates to the block's arcs.

``write_timing_model`` gives the supply ports as plain inputs. We rewrite them
as ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage, so that a
top does not time them as signal ports.

Parasitics
----------

The kit has one calibrated rule set for OpenRCX (``IHP_rcx_patterns.rules``,
the flow's). Each corner's SPEF is that extraction with every capacitance
scaled by ``adjust_rc``, by 1.12 at slow and 0.88 at fast, which are the
factors of sign-off's own corner SPEFs. Resistance is not scaled. On r05 the
slow SPEF holds 889.9 pF of net capacitance, equal to sign-off's slow
extraction, against 794.5 pF nominal.

We did not use the kit's uncalibrated min, nominal and max rules from open
tools. On r05 they gave 2,080 pF (min) and 2,588 pF (max) of net capacitance,
mostly coupling (5.5 times the calibrated value at max), and pushed the slow
``core_clk`` insertion delay from 2.6 to 3.7 ns.

The 311 dummy loads of the clock tree (``clkload*``) drive no net, so they
have no parasitics.

Rebuilding
----------

``make views`` writes the slow and fast views (the slow session also writes
the abstract, the netlists and the SDC), copies the GDS and reads every view
back with scripts/check_views.tcl. On 4 threads for r05 the slow session took
81 s, the fast one 66 s and the check 31 s. With ``make -j2`` the two corner
sessions run side by side, at ``VIEWS_THREADS`` (default 4) threads each.

The check reads the abstract and the netlists in openroad, the models and
the SPEF in OpenSTA, and the SDC onto the linked plain netlist. It fails
where a file is missing, empty or unreadable, where the abstract, the models
and the netlist disagree on the ports, where a model is not at its corner's
voltage and temperature, where a driven net has no parasitics, where a clock
is ideal, or where the SDC lacks the driving cell or load of a port. Its last
line is ``PASS views`` or ``FAIL views`` with the failed kinds of view.
``make check-views-cases`` damages one view at a time in a linked copy of the
folder (tests/cases/views/) and requires the check to fail on exactly that
view. On r05 every one of the six cases (truncated GDS, LEF, slow model,
plain netlist and SDC, and a missing fast SPEF) was rejected on its own view.

Caveats
-------

- The views are only as good as the routed database. The README gives its
  sign-off state, and a database that is not signed off gives views that are
  not either.
- There is no typical view. Sign-off also times the typical corner.
- The SRAM macros have the kit's slow and fast models. Their fast model is
  characterized at -55 C, the cells' at -40 C, so the fast block model mixes
  the two temperatures.
- The corner SPEFs rest on an estimate, a capacitance scale on the nominal
  extraction, not on extraction rules calibrated at each corner.
- The models cover the functional mode only. Scan shift, scan capture and
  memory BIST must be timed at the top with the netlist, the SPEF and the
  block's own mode constraints. In the functional mode ``scan_in`` still has
  setup and hold arcs to the first register of each chain.
- Setup and hold arcs are scalar (no input slew index), and the arcs of one
  pin can come out in another order from run to run.
