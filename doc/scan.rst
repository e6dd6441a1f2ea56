Regent-SFE scan chains
======================

Regent-SFE has eight scan chains of sg13g2_sdfrbpq registers. The flow
stitches them after global placement (flow/scan.tcl, sourced by the
placement stage) and records them in ``build/regent_sfe/scan_chains.txt``,
which scripts/check_chains.py compares with the final netlist. The hand-off
view of the chains is the chain definition that ``make views`` writes beside
the other views (``regent_sfe_scan.txt``, described below). It is traced in
the routed database and holds the test protocol as well, and it is the file
that the netlist scan simulation reads. The figures below are from run r08.
A new placement can change the cells and their order, but not the rules.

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
   * - the TAP's chain (1 in run r08)
     - ``scan_in[n]``, ``scan_out[n]``
     - the TCK-domain registers (``tdo`` and ``tdo_en`` first), a lockup
       latch, then core registers of its column
   * - the others
     - ``scan_in[n]``, ``scan_out[n]``
     - core registers, one column of the core each, from west to east

We cut the core registers into columns by x so that every chain ends within
one register of the others, and walk each column in strips of 100 um from
south to north, east and west in turn. The TCK registers lead the chain
whose column holds the TAP. In run r08 every chain holds 879 registers,
7,032 in all.

The TAP controller (``u_tap.state_q``), the instruction register
(``u_tap.ir_shift_q``, ``u_tap.ir_q``) and the test-mode register are not on
any chain. Their scan inputs are tied low, so they hold the TAP in
Run-Test/Idle with test mode set through the whole scan session. There are
25 such registers in run r08.

Clock domains and lockup latches
--------------------------------

In shift every scanned register runs on ``tck``, but on three trees: the
bare ``tck`` tree of the TAP, and the trees behind the core and bus clock
muxes. A chain that passes from one tree to another does so through a lockup
latch (sg13g2_dllrq_1, ``RESET_B`` tied high), open while the launching tree's
clock is low. The latch holds the bit for half a period, so the hop tolerates
any skew between the trees up to half a TCK period. A lockup latch adds no
shift cycle.

``tdo`` and ``tdo_en`` take the falling edge of ``tck``. They stand directly
behind ``scan_in`` of the TAP's chain, where each still shifts one bit per
cycle: the bit enters on the falling edge and the next register takes it on
the rising edge. Behind a rising-edge register they would lose its bit.

A synchronizer's second stage always follows its first stage, so no chain
ends on a first stage and the first stage feeds only its own second stage.

Protocol
--------

1. Hold ``trst_n`` high and load SCAN_CTRL with 1 through the TAP
   (instruction 1000, then one bit in Shift-DR and Update-DR).
2. Return to Run-Test/Idle and keep TMS low and ``trst_n`` high until the
   scan session ends. TRST would clear test mode.
3. With every clock low, raise ``scan_en``. Both clock muxes then select
   ``tck``, and the clock gates are opened by their test enable.
4. Shift on ``tck`` at up to 25 MHz with ``core_rst_n`` and ``bus_rst_n``
   high. Inputs change 16 ns after the rising edge and outputs are strobed
   36 ns after it, within the 16 ns budgets of the port table. A chain of n
   registers takes n shift cycles, except the TAP's chain: its first register
   (``tdo``) takes ``scan_in`` on the falling edge of the same cycle, so that
   chain takes one cycle fewer than its length (878 cycles for 879 registers
   in run r08).
5. With every clock low, lower ``scan_en``.
6. Capture with one pulse of each domain's own clock (``core_clk``,
   ``bus_clk``, ``tck``), high for half its period. In test mode the reset
   synchronizers are bypassed. ``core_rst_n`` and ``bus_rst_n`` act at once
   on the registers with an asynchronous reset, also with the clocks low,
   and at a capture pulse on those with a synchronous reset (the
   ``spec_tready`` register, the result stream's output registers and the
   three event bus stages), as the interface description gives (Scan, row
   "Reset test").
7. Repeat from step 3 to unload and load the next pattern.

Chain definition
----------------

flow/views.tcl writes ``regent_sfe_scan.txt`` in the slow corner's session.
It follows each chain from its ``scan_in`` port to its ``scan_out`` port
through the buffers and delay cells that repair put on it, and finds each
register's clock by walking back from its clock pin through buffers,
inverters and clock gates. A clock mux is passed through its functional
input, so a register's clock is the one that captures it. The session stops
if a chain forks, loops or ends elsewhere, or if a scan register is neither
on a chain nor tied low at its scan input. On run r08 the traced chains are
the same, cell for cell, as the flow's ``scan_chains.txt``.

The file is plain text with one record a line. Lines that begin with ``#``
are comments. Times are in ns from the rising edge of the clock, and logic
levels are 0 or 1. Instance names are those of the netlist without the
Verilog escape, so ``evt_out[30]$_SDFF_PN0_`` stands for the escaped name
``\evt_out[30]$_SDFF_PN0_``. The protocol records come first, each once
except ``capture_clock``:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``design regent_sfe``
     - the netlist's top module
   * - ``test_mode instruction 1000 data 1``
     - the TAP instruction (binary, most significant bit first, shifted in
       from the least significant end) and the data register value that set
       test mode
   * - ``hold trst_n 1 tms 0``
     - levels held from then until the session ends
   * - ``scan_enable scan_en shift 1 capture 0``
     - the scan enable port and its level in shift and in capture
   * - ``enable_change core_clk 0 bus_clk 0 tck 0``
     - the level of every clock while the scan enable changes
   * - ``shift_clock tck period 40.0 input 16.0 strobe 36.0``
     - the shift clock, its shortest period, and when inputs change and
       outputs are strobed in each cycle
   * - ``shift_hold core_rst_n 1 bus_rst_n 1``
     - levels held during shift
   * - ``capture_clock core_clk period 8.333 pulses 1``
     - a clock pulsed in capture, its period, whose half is the pulse width,
       and the number of pulses. There is one record for each clock that
       the chains' registers take

Each chain then has a header, followed by its registers and lockup latches
in shift order from ``scan_in`` to ``scan_out``, each indented by two spaces:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``chain 1 in scan_in[1] out scan_out[1] length 879 cycles 878``
     - chain number, ports, number of registers, and shift cycles from
       ``scan_in`` to the last register
   * - ``3 u_tap.dr_q[75]$_DFFE_PN0P_ tck rise``
     - position from ``scan_in`` (1 is nearest), instance, capture clock,
       and the edge on which it shifts
   * - ``lockup scan_lockup_1_1 after 146 tck``
     - a lockup latch between the registers at positions 146 and 147, and
       the clock of the register that launches into it; the latch is open
       while that clock is low

A tester loads chain n by applying its bits to ``scan_in[n]`` over
``cycles`` shift cycles, the bit for the last register first. The bit of
the last register is at ``scan_out[n]`` before the first shift edge.

Checks
------

``make views`` reads the chain definition back with the other views
(scripts/check_views.tcl). The check fails on a missing protocol record, on
a chain out of order or of the wrong length, and on a name that is not a
scan register or a lockup latch of the plain netlist.

``make check-scan`` simulates the hand-off netlist ``regent_sfe.v`` with the
hand-off chain definition (scripts/scan_sim.py, tb/scan_sim_tb.sv). It
compares the file's protocol with the one that the testbench applies, whose
timing and TAP sequence it reads from the testbench source, and fails on any
difference. It checks that every lockup latch sits in the netlist between
the two registers that the file names, since the simulation cannot see it.
The testbench loads test mode through the TAP, flushes random bits through
every chain and measures each chain's shift cycles against the file, loads
patterns that name every position and reads them back from the registers by
name, then pulses the resets with the clocks low and unloads the result.
On run r08 it shifted all 7,032 registers with no mismatch in 12,382 TCK
cycles.

``make check-netlist-cases`` runs the bad cases of tests/cases/scan_sim/,
and each must fail on its own cause:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Expected failure
   * - ``swapped``
     - two registers of chain 3 swapped in the chain definition
     - the registers at positions 400 and 401 hold each other's bits
   * - ``cycles``
     - chain 2 given one shift cycle more in the chain definition
     - the flush of chain 2 arrives one cycle earlier than the file says
   * - ``protocol``
     - the test mode instruction given as 1001 (BIST_CTRL)
     - the protocol differs from the testbench's
   * - ``lockup``
     - the first lockup latch moved one register down its chain
     - the latch is not between the named registers in the netlist
   * - ``cut``
     - the scan input of a chain 4 register tied low in the netlist
     - the flush of chain 4 fails
   * - ``reset``
     - the asynchronous reset of a chain 7 register tied off in the netlist
     - that register keeps its 1 through the reset capture

The capture pulses of the clocks are not simulated. The testbench captures
only through the resets, so the ``capture_clock`` records are checked only
against the clocks of the chains' registers.
