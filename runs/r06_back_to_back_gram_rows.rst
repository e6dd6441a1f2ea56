r06: Gram rows back to back, first clean route
=============================================

This run took RTL commit 3383ff6 from synthesis to GDS in build/regent_sfe
with 8 threads, with two changes against r05: the floorplan and the repair
after the global route.

Floorplan
---------

In r05 the Gram rows stood 120 um apart. The rows are 784 um long and the
macros block Metal1 to Metal4, so the strip between them could only be
left through the centre gap or the two ends. The placer still put 2,939
cells there, about 640 nets per row detoured, and the global route ended
with 333 units of overflow around the rows (runs/r05). The rows now stand
back to back with no rows between them (``floorplan(corridor)``), the
event bus crosses over them on Metal5, and its mid stage sits in the centre
gap. DR-17 in the review table records the change.

The placement picture shows the logic spread evenly around the Gram rows
and along the centre gap, with nothing enclosed.

Global route
------------

The global route now uses its own layer adjustments (Metal2 0.65, Metal3
0.5, above 0.15), keeps more of the lower layers for pin access, and ends
without overflow after 21 extra iterations (7 min 10 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          190482         91720           48.15%             0 /  0 /  0
   Metal3          360023        193013           53.61%             0 /  0 /  0
   Metal4          462683         97857           21.15%             0 /  0 /  0
   Metal5          600950        182911           30.44%             0 /  0 /  0
   Total          1614138        565501           35.03%             0 /  0 /  0

Slew, setup and hold are then repaired on the routed wires, and the changed
nets are routed again. Antenna diodes go in before the detailed route.

.. list-table:: Slow-corner setup and fast-corner hold, flow constraints
   :header-rows: 1

   * - Stage
     - core_clk setup WNS (ns)
     - hold WNS (ns)
   * - after the tree
     - +0.230
     - +0.037
   * - global route, before repair
     - -0.451
     - -0.355
   * - global route, after repair
     - +0.079
     - -0.229 (30 endpoints)
   * - routed, extracted with sign-off's corner scaling
     - -1.725
     - -0.084 (73 endpoints)

Detailed route
--------------

The router converged in seven iterations (17,005, 2,740, 2,475, 47, 2, 2,
0 violations). Nine nets broke the antenna rule; after a round of diodes
and a second route, one net was left (``ref_op_data[13]``, ratio 296 on
Metal3 against 200). The stage took 33.5 minutes. The block has 56,393
cells without fill: 38,981 logic cells, 13,944 buffers and inverters, 2,971
delay cells, 312 ties and 171 antenna diodes.

Sign-off on this database
-------------------------

A full ``signoff run`` on this database (no ECO stage yet) gave:

* routing clean, placement, equivalence, gate simulation, power, mutants
  and coverage passing;
* grid, macros and lvs failing on one cause: ``VDDARRAY!`` of the four Gram
  macros is cut off from VDD. pdngen dropped the Metal5 VDD strap over each
  Gram array band because it fell inside the other row's halo, 12 um away;
* slack: setup -1.60 ns at slow on the BIST compare paths into the Gram
  collars (``gram_compare_data`` to ``fail_address``, 46 endpoints), hold
  -0.046 ns at fast (34 endpoints), shift output hold -0.026 ns at
  ``evt_out``;
* clocks: 401 ps of slew at the typical corner at 7 of 7,036 clock pins,
  against 150 ps. The level-7 nets of the register tree reach leaf buffers
  up to 770 um away, and some of them detour around the Gram rows on
  Metal2;
* electrical: slew and capacitance misses on the same long nets, and two
  tck-tree buffers that drive 16 sinks against the fanout limit of 8.

Fixes that followed
-------------------

* Gram rows 20 um apart, so that no strap falls in the other row's halo.
  A floorplan run then showed three VDD straps over each Gram macro again.
* Clock nets routed on Metal3 to Metal5 only.
* Clock buffers over the fanout limit split by position after the tree.
* Shift hold repaired with a 0.1 ns margin.
* A new ECO stage on the routed database: extracted parasitics scaled per
  corner as sign-off scales them, repair of slew, setup and hold, and
  antenna rounds. Its first trial stopped in the router with DRT-1010
  (non-orthogonal wires): extraction had reordered the wires of 43 nets in
  the same session. Extraction now runs in a session of its own.

.. image:: r06_routed_layout.png
