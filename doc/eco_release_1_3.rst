Release 1.3 ECO
===============

Release 1.3 adds the fixed-point stop and the IDCODE revision
(specification, Releases) to release 1.2's routed block, the way a block is
changed once its masks exist. No placed cell of release 1.2 moves or
changes size.

This note keeps the method for the next functional ECO. Main's sources now
describe release 2.0, which has release 1.3's function in the RTL, so the
ECO's scripts left main's default path; they are at commit 9a79f66, with
the files named below:

* eco/release_1_3.patch, the changed RTL, model, testbench and cases, written
  by eco/make_patch.sh from a patched copy of the sources; make applied it
  to a copy in build/release_1_3/src (eco/relocate_design.py rewrote that
  copy's design.json), while rtl/, model/ and tb/ stayed release 1.2's;
* flow/eco_functional.tcl, the script on the routed database: it finds the
  nets to change by query and checks each one by its function from Liberty
  before it edits;
* flow/eco_functional_rounds.tcl and flow/eco_functional_round.tcl, the
  repair rounds with release 1.2's cells locked and dont_touch;
* flow/eco_image.tcl, the pictures of the new cells and rerouted nets;
* signoff/regent_sfe_eco1.toml, the sign-off configuration with
  ``[frozen]`` items and the bounds below as goals;
* the Makefile's release 1.3 sections and RELEASE_1_3.

At that commit, ``make signoff THREADS=11`` rebuilds release 1.2 from its
sources and then makes and signs off release 1.3 on it (run r19);
``make signoff RELEASE_1_3=0 THREADS=11`` rebuilds release 1.2 alone. The
tree stage of that flow ran optimize_mirroring at the flow's thread count,
which did not always repeat (runs/r20_baseline_2_0.rst, tree stage), so a
rebuild there need not give run r19's database bit for bit.

The ECO ran on release 1.2's final database as the same make run rebuilt
it, in these stages, each content-stamped like the main flow's:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``make release13-sources``
     - the patched copy of the sources
   * - ``make eco-synth``
     - the patched RTL through flow/synth.tcl, the reference for equivalence
   * - ``make eco-functional``
     - flow/eco_functional.tcl on build/regent_sfe/8_final.odb
   * - ``make eco-repair``
     - release 1.2's ECO rounds on fresh extraction, with release 1.2's
       cells locked (flow/eco_functional_rounds.tcl)
   * - ``make eco-final``, ``make eco-views``
     - fill, netlist, parasitics, GDS and the hand-off views
   * - ``make eco-signoff``
     - all of the above, signoff/regent_sfe_eco1.toml and the own checks

The change
----------

Synthesis of the patched RTL adds one register, ``fixed_stop_q`` beside
``cap_q`` and ``threshold_q`` on the limit register's gated clock, and
changes two functions: the stop and converged registers' next state, and
the TAP's capture of data register bits 28 and 29 in IDCODE. The script
finds every net by query and checks its function from the Liberty
functions of its cone before it joins it, so that a query that lands on
the wrong net stops the ECO.

.. list-table:: Cells added on run r14's database
   :header-rows: 1

   * - Cell
     - Master
     - Function
   * - ``u_engine.u_update.fixed_stop_q$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - the enable, D from the parameter bus bit 8 beside ``cap_q``'s, reset
       from the limit registers' reset net, named as resynthesis names it
   * - ``eco1_fixed_stop_clock``
     - sg13g2_buf_4
     - its own clock leaf on the limit gate's driver net
   * - ``eco1_largest_zero_0`` to ``_3``
     - sg13g2_nor4_1
     - zero tests of four bits of ``largest_q`` each
   * - ``eco1_largest_zero``
     - sg13g2_and4_1
     - ``largest_q`` = 0
   * - ``eco1_fixed_stop_term``
     - sg13g2_nand3b_1
     - low when a test is due, ``largest_q`` = 0 and the enable is 1
   * - ``eco1_below``
     - sg13g2_and2_1
     - the comparison net ANDed with that term, into the stop and converged
       registers
   * - ``eco1_idcode_decode``
     - sg13g2_nor4_1
     - the instruction register holds IDCODE (0010)
   * - ``eco1_idcode_capture``
     - sg13g2_and2_1
     - capture in IDCODE
   * - ``eco1_idcode_bit28``, ``eco1_idcode_bit29``
     - sg13g2_nor2b_1, sg13g2_or2_1
     - bit 28 captures 0 and bit 29 captures 1 in IDCODE

Synthesis folds the "test due" condition (``test_q`` and not
``pixel_start``) into the threshold comparison, so the routed netlist has
no net that carries ``largest_q < threshold_q`` alone. The net that feeds
both the stop and converged registers is low exactly when a test is due
and the comparison holds. The new term is therefore ANDed into that net,
not ORed into a comparison net, and the script checks both functions
before it edits.

The limit gate's 24 registers hang on three leaves of exactly eight, and
IHP's fanout limit of 8 binds clock nets too. The new register gets its
own sg13g2_buf_4 leaf from the gate's driver, placed beside it, so that it
sees ``cap_q``'s insertion delay (0.02 to 0.06 ns early at each corner,
within the ECO's hold margin). Every net that the script joins (clock,
reset, ``scan_en``, the parameter bit, the ``largest_q`` outputs) is counted
first, and the script stops above 8 loads.

The register goes into a chain of the shortest length, in front of the
nearest register of its clock domain whose predecessor is one too, so that
no lockup latch is needed. On run r14's database, and on run r19's, that is chain 5, and the
chains hold 879 and 880 registers. The chain definition is written again from the ECO'd database.

Placement and routing
---------------------

The final database is filled. The script takes fill out only under the
sites that it uses and places each cell beside its loads on free sites.
Sign-off's ``[frozen]`` placement item ignores fill (a copy of the final
database with five fill cells removed read no removed cell), so the ECO
starts from the final database. Release 1.2's cells are locked around
every detailed placement, in the antenna pass and in the repair rounds,
and they are dont_touch in the rounds, since a repair that sized a locked
register made it overlap its neighbour. The rounds work on the database
with all fill out, as release 1.2's ECO stage did, and the final stage
fills again.

Only the nets that changed are routed: global routing is incremental, the
wires of each joined net are destroyed, and detailed routing routes them
and whatever neighbours it rips up.

Bounds
------

The goals of signoff/regent_sfe_eco1.toml bound the change from the patch's
synthesis difference:

* cells added at most 20: one register and its clock leaf, five gates for
  a 16-bit zero test, two for the stop term, and for the IDCODE decode and
  capture four gates and up to four inverters of instruction bits (17), and
  up to three repair buffers on the new nets;
* cells moved, resized and removed 0, since release 1.2's cells are locked
  and dont_touch;
* nets rerouted at most 80: the nets that the new cells join, at most one
  a pin (54 pins), and half as many again for the neighbours that the
  router rips up.

In the trial on run r14's database the ECO added 13 cells and rerouted 50
nets (43 joined, 7 neighbours). In run r19, release 1.3's make signoff on
its own rebuild of release 1.2, it added the same 13 cells and rerouted 49
nets (43 joined, 6 neighbours; runs/r19_release_1_3.rst).
