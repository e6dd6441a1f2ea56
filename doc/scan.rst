Regent-SFE scan chains
======================

Regent-SFE has eight scan chains of sg13g2_sdfrbpq registers. The flow
stitches them after global placement (flow/scan.tcl, sourced by the
placement stage) and writes the chain definition to
``build/regent_sfe/scan_chains.txt``: for each chain its ports, its length and
its cells in shift order from ``scan_in`` to ``scan_out``, with the clock
domain of each cell and every lockup latch. That file is generated with the
layout and is the hand-off view of the chains, so the figures below are from
the placement run recorded in runs/, and a new placement can change the
cells and their order but not the rules.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Content
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - the event-bus registers from east to west, a lockup latch, then core
       registers of the westmost column
   * - 1 to 6
     - ``scan_in[n]``, ``scan_out[n]``
     - core registers, one column of the core each, from west to east
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - the TCK-domain registers (``tdo`` and ``tdo_en`` first), a lockup
       latch, then core registers of the eastmost column

We cut the core registers into columns by x so that every chain ends within
one register of the others, and walk each column in strips of 100 um from
south to north, east and west in turn. The TCK registers lead the chain
whose column holds the TAP.

The TAP controller (``u_tap.state_q``), the instruction register
(``u_tap.ir_shift_q``, ``u_tap.ir_q``) and the test-mode register are not on
any chain. Their scan inputs are tied low, so they hold the TAP in
Run-Test/Idle with test mode set through the whole scan session.

Clock domains and lockup latches
--------------------------------

In shift every scanned register runs on ``tck``, but on three trees: the
bare ``tck`` tree of the TAP, and the trees behind the core and bus clock
muxes. A chain that passes from one tree to another does so through a lockup
latch (sg13g2_dllrq_1, ``RESET_B`` tied high), open while the launching tree's
clock is low. The latch holds the bit for half a period, so the hop tolerates
any skew between the trees up to half a TCK period.

``tdo`` and ``tdo_en`` take the falling edge of ``tck``. They stand directly
behind ``scan_in[7]``, where each still shifts one bit per cycle: the bit enters
on the falling edge and the next register takes it on the rising edge. Behind
a rising-edge register they would lose its bit.

A synchronizer's second stage always follows its first stage, so no chain
ends on a first stage and the first stage feeds only its own second stage.

Protocol
--------

1. Hold ``trst_n`` high and load SCAN_CTRL with 1 through the TAP (IR code
   1000, then one bit in Shift-DR and Update-DR).
2. Return to Run-Test/Idle and keep TMS low and ``trst_n`` high until the
   scan session ends. TRST would clear test mode.
3. With every clock low, raise ``scan_en``. Both clock muxes then select
   ``tck``, and the clock gates are opened by their test enable.
4. Shift on ``tck`` at up to 25 MHz. Inputs change after the rising edge and
   outputs are strobed before it (16 ns budgets of the port table). A chain
   of n registers takes n shift cycles, except chain 7: its first register
   (``tdo``) takes ``scan_in[7]`` on the falling edge of the same cycle, so
   chain 7 takes one cycle fewer than its length (875 cycles for 876 cells
   in the netlist scan simulation of run r05).
5. With every clock low, lower ``scan_en``.
6. Capture with one pulse of each domain's own clock (``core_clk``,
   ``bus_clk``, ``tck``). In test mode the reset synchronizers are bypassed, so
   ``core_rst_n`` and ``bus_rst_n`` reset the scanned registers directly, the
   TCK registers included, and may be pulsed with the clocks low.
7. Repeat from step 3 to unload and load the next pattern.
