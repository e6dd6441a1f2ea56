Regent-SFE hand-off views
=========================

Regent-SFE goes to chip integration as a hard block. Its views are written
from the final routed database (``build/regent_sfe/8_final.odb``) by
flow/views.tcl, in one openroad session for each corner of
``common(corners)`` and one for each mode's SDC, and land in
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
   * - ``regent_sfe_typ.lib``
     - timing model of the functional mode
     - typical, 1.20 V, 25 C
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
   * - ``regent_sfe_typ.spef``
     - parasitics of every routed net
     - typical
   * - ``regent_sfe_fast.spef``
     - parasitics of every routed net
     - fast
   * - ``regent_sfe_func.sdc``, ``regent_sfe_shift.sdc``,
       ``regent_sfe_capture.sdc``, ``regent_sfe_bist.sdc``
     - constraints of each mode, clocks propagated, from ``write_sdc``
     - every corner, reference pins from slow
   * - ``regent_sfe_scan.txt``
     - scan chains and test protocol (doc/scan.rst)
     - none

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so the top reaches the block only at its pins. Signal pins lie on
Metal3 (east and west edges) and Metal4 (north and south edges). The supply
pins are the five 8 um TopMetal2 taps of each rail along the north and south
edges, ``VDD`` and ``VSS`` with ``USE POWER`` and ``USE GROUND``.

Each SDC is the flow SDC as sign-off reads it in that mode (``SIGNOFF_MODE``),
with the mode's case analysis written into the file, the port budgets
measured from the mean clock arrival (``-reference_pin`` on a register's
clock pin), the ``sg13g2_buf_4`` driving cells, the 20 fF loads and the 5%
derates. The test mode register is named by its output pin
(``test_mode$_DFFE_PN0P_/Q`` in run r08).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Test mode
     - Port delays count from
   * - func
     - 0
     - 0
     - ``core_clk``, ``bus_clk``, ``tck`` (TAP and scan ports)
   * - shift
     - 1
     - 1
     - ``tck`` for every port, with 16 ns budgets
   * - capture
     - 0
     - 1
     - as in func
   * - bist
     - 0
     - 0
     - as in func

Sign-off picks the reference pins in a session for each mode and corner. Each
mode SDC of the views is written in a session of its own, because OpenSTA
keeps case analysis and port delays across ``read_sdc``, with the slow SPEF,
so its reference pins are those of the slow corner.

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
scaled by ``adjust_rc`` by ``common(cap_scale,CORNER)``: 1.12 at slow, 1.0 at
typical and 0.88 at fast, which are the factors of sign-off's own corner
SPEFs. Resistance is not scaled. On r05 the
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

``make views`` writes the model and SPEF of every corner in
``common(corners)``, one session each (the slow session also writes the
abstract, the netlists and the scan chain definition), then the SDC of each
mode in a session of its own from the slow SPEF. It copies the GDS and reads
every view back with scripts/check_views.tcl. On 4 threads for the routed
database of run r08 the slow session took 64 s, the typical 56 s, the fast
51 s, each mode 24 to 28 s and the check 40 s. With ``make -j`` the corner
sessions run side by side at ``VIEWS_THREADS`` (default 4) threads each, and
the mode sessions follow the slow one.

The check reads the abstract and the netlists in openroad, the models and
the SPEF in OpenSTA, and each SDC onto the linked plain netlist. It fails
where a file is missing, empty or unreadable, where the abstract, the models
and the netlist disagree on the ports, where a model is not at its corner's
voltage and temperature, where a driven net has no parasitics, where a clock
is ideal, where an SDC lacks its closing line or the driving cell or load of
a port, or where it holds ``scan_en`` or the test mode register at another
value, or counts port delays from other clocks, than the table above gives
for its mode. It fails as well where the chain definition lacks a protocol
record, lists a chain out of order or of another length than it gives, or
names a cell that is not a scan register or lockup latch of the netlist.
Since each corner's model comes from a session that loads that corner alone
(with several corners loaded the fast model would take the slow corner's
clock-to-output delays and hide hold misses at a top), the check also reads
each model's cell delay tables as text and fails unless every pin's largest
cell delay (clock-to-output and clock tree path) falls from the slow model
to the typical one and from that to the fast one; a table that does not
parse fails the model. On run r23's views that largest delay fell on all
120 pins with timing, worst 5.72 ns slow, 3.60 ns typical and 2.36 ns fast. Its
last line is ``PASS views`` or ``FAIL views`` with the failed kinds of view.
``make check-views-cases`` damages one view at a time in a linked copy of the
folder (tests/cases/views/) and requires the check to fail on exactly that
view. On run r08 every one of the eight cases (truncated GDS, LEF, slow
model, plain netlist, functional SDC and chain definition, a shift SDC with
``scan_en`` held at 0, and a missing fast SPEF) was rejected on its own view.
A ninth case, the fast model carrying the slow model's tables under its own
header (tests/cases/views/liberty_fast_slow_delays.tcl), was rejected on
run r23's views by the corner order alone ("the fast model's largest cell
delay is not below the typ model's on 120 of 120 pins"), and the other eight
still on their own view; this was run by hand with scripts/check_views.tcl
on r23's views folder, not in a make run.

Caveats
-------

- The views are only as good as the routed database. The README gives its
  sign-off state, and a database that is not signed off gives views that are
  not either.
- The SRAM macros have the kit's slow, typical and fast models. Their fast
  model is characterized at -55 C, the cells' at -40 C, so the fast block
  model mixes the two temperatures.
- The corner SPEFs rest on an estimate, a capacitance scale on the nominal
  extraction, not on extraction rules calibrated at each corner.
- The models cover the functional mode only. Scan shift, scan capture and
  memory BIST must be timed at the top with the netlist, the SPEF and the
  block's SDC of that mode. In the functional mode ``scan_in`` still has
  setup and hold arcs to the first register of each chain.
- The reference pins of every mode SDC are picked at the slow corner, where
  sign-off picks them at each corner. At the typical and fast corners the
  budgets count from a register that is near, but not always nearest, the
  mean clock arrival.
- Setup and hold arcs are scalar (no input slew index), and the arcs of one
  pin can come out in another order from run to run.
