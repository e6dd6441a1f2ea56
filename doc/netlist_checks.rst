Netlist checks
==============

These checks run on the final netlist of the block, outside the sign-off
command. Each one prints a single PASS or FAIL line with its figure.

Four-state simulation
---------------------

We simulate the final netlist in Icarus Verilog 13 with the kit's standard-cell
and SRAM models and check that no output with a defined value after reset is
ever unknown once the reset has reached it. Nothing is initialised, so every
register and every memory word starts unknown.

Stimulus
~~~~~~~~

* The three resets are low from time 0 with the clocks running and are
  released at the minimum lengths of the specification (Resets):
  ``core_rst_n`` after 4 ``core_clk`` edges, ``bus_rst_n`` after 4
  ``bus_clk`` edges and ``trst_n`` after 2 ``tck`` edges (80 ns), with
  ``tms`` high.
* Every other input is known from time 0. ``spec_tvalid``, ``spec_tlast``,
  ``spec_tdata``, ``evt_in``, ``scan_en``, ``scan_in`` and ``tdi`` are 0, and
  ``res_tready`` is 1.
* After release the TAP goes to Run-Test/Idle, reads IDCODE and shifts the
  instruction register once, so ``tdo`` and ``tdo_en`` are seen in Shift-DR
  and Shift-IR as well as at rest.
* The event bus carries 8 known words 40 edges after its release and is idle
  otherwise.
* The run lasts 600 ``core_clk`` cycles (500 of ``bus_clk``, 125 of
  ``tck``).

Inputs change at the falling edge of their clock, and outputs are sampled at
every rising edge of their clock, where the receiver takes them. The core and
bus outputs are checked from the fourth edge of their clock on, the first
sample that shows the state after edge a3 of the interface description
(Resets at the ports). ``tdo`` and ``tdo_en`` are checked from the first
``tck`` edge, because ``trst_n`` acts without a clock.

Checked outputs
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Bits
     - Clock
     - Why it is checked
   * - ``spec_tready``
     - 1
     - ``core_clk``
     - handshake
   * - ``res_tvalid``, ``res_tlast``
     - 2
     - ``core_clk``
     - handshake and packet end
   * - ``tdo_en``
     - 1
     - ``tck``
     - enable of the chip's TDO driver
   * - ``res_tdata``
     - 32
     - ``core_clk``
     - data, but 0 in reset and until the first result
   * - ``evt_out``
     - 72
     - ``bus_clk``
     - 0 in reset, then a copy of ``evt_in`` three edges late
   * - ``tdo``
     - 1
     - ``tck``
     - 0 after reset, then a TAP register

The bus has no valid or control field, since the block passes all 72 bits
without looking at them, so no bit of ``evt_out`` is singled out. Every bit
has a defined value and every bit is checked. The specification never calls
``res_tdata`` or ``tdo`` undefined while they are not valid, so they are
checked as well. That makes 109 bits.

``scan_out`` is not checked. Outside test mode it is the last register of each
chain, a register of the engine whose value means nothing at the port, and the
interface gives it no value. Its unknown samples are only counted.

A netlist that is stuck at 0 would pass the count, so the testbench also
checks that the netlist runs:

* the core and bus outputs are unknown at the first edge of their clock, which
  shows that the registers started unknown;
* ``spec_tready`` is 0 from a3 through r3 and rises after that, and
  ``res_tvalid`` stays 0;
* ``evt_out`` equals ``evt_in`` of three edges earlier at every checked edge,
  and all 8 words pass;
* IDCODE reads the value of the release (0x15FE0001 in release 1.2,
  0x25FE0001 in release 1.3, whose patched testbench expects it) and the
  instruction register captures 0101.

Models
~~~~~~

The kit's flop and latch models change Q in the same time step as their
clock, and the clock tree of the netlist has zero delay too. Whether a
register further down the tree takes its neighbour's old or new value then
depends on the simulator's event order. ``scripts/xsim.py`` therefore writes
a copy of the cell models into the run folder in which Q and Q_N of every flop
and latch model have a delay of 0.1 ns (14 models). Nothing else changes, and
the clock-gate output keeps zero delay so that gated and ungated registers
still clock together. The unmodified models gave the same figures on the r05
netlist, so here the delay is a guard against event order rather than a fix.

The memories use the behavioural branch of the kit's models (``FUNCTIONAL``),
which has no timing checks. Its read data is assigned after every register
has sampled at the same edge.

Results
~~~~~~~

The runs below are on the final netlist of run r05 and on netlists derived
from it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unknown samples
     - First unknown
     - Result
   * - r05 final netlist
     - 0 of 3,135
     - none
     - PASS
   * - ``tdo_en`` register without its ``trst_n`` reset
     - 1
     - ``tdo_en`` at 20.0 ns (``tck`` edge 1)
     - FAIL
   * - ``res_tvalid`` register without its synchronous reset
     - 1
     - ``res_tvalid`` at 29.169 ns (``core_clk`` edge 4)
     - FAIL
   * - ``spec_tready`` register without its synchronous reset
     - 1
     - ``spec_tready`` at 29.169 ns (``core_clk`` edge 4)
     - FAIL

In the passing run ``spec_tready`` rose at ``core_clk`` edge 8 (r4), and
``scan_out`` was unknown at the first 2 of 597 samples. A run takes about 20
seconds, and the three failing cases together about a minute.

The bad netlists are written at run time by
``tests/cases/xsim/drop_reset.py``. It follows the output through buffers to
its register. An asynchronous reset (``tdo_en``) is tied high. A synchronous
reset (the stream ports) sits in the register's data cone, so the script
evaluates the cone in and out of reset with test mode off and ties each reset
net that it meets to its value out of reset. ``tests/cases/xsim/run_cases.sh``
runs the three cases and passes only if each one fails with its first unknown
on the output that lost its reset.

Each bad case is unknown for exactly one sample, because the logic behind the
register is reset and the register takes a known value at the next edge. The
check therefore starts at the first sample after a3 and not later.

::

   python3 scripts/xsim.py [NETLIST] [--work build/xsim/run] [--cycles 600]
   tests/cases/xsim/run_cases.sh [NETLIST] [WORK]

The netlist defaults to ``build/regent_sfe/8_final.v``. A missing file or
tool, a compile error, a time-out (900 s for each step) or a missing result
line ends in FAIL.

What the run does not cover:

* the resets alone, in mid-traffic or at other lengths, test modes and BIST;
* stream traffic, so ``res_tdata`` and ``res_tlast`` are seen only at their
  reset values;
* timing, since the models have zero delay apart from the 0.1 ns on Q.

The check that registers start unknown has not been seen to fail. With an
initial value of 0 in every sequential primitive of the kit the outputs were
still unknown at the first edge, because the primitives go unknown when their
inputs leave the unknown state at time 0.

Scan shift simulation
---------------------

We run one scan session on the final netlist in Verilator and compare it with
the chain definition that the flow writes beside the netlist
(``scan_chains.txt``). The session follows the protocol of the scan chains
document (Protocol) and checks that every chain shifts in the number of cycles
that its cells give, that every cell sits at its listed position, and that a
capture which pulses the resets with the clocks low leaves every register with
an asynchronous reset at its reset value, every other register as it was, and
test mode set (steps 3 and 4 of the Session below; design-review finding
DR-5).

Session
~~~~~~~

TCK has a 40 ns period. Inputs change 16 ns after the rising edge, as the
port budget allows, and outputs are strobed 4 ns before the next rising edge.
The core and bus clocks stay low for the whole session.

1. With ``trst_n`` high throughout, five cycles with TMS high reset the TAP.
   The instruction register is loaded with 1000 (its capture must read 0101),
   SCAN_CTRL is loaded with 1 and read back as 1, and TMS stays low after that.
2. ``scan_en`` rises with TCK low. A flush of 1,818 cycles drives random bits
   into all eight ``scan_in`` ports, and each ``scan_out`` must repeat its
   input delayed by the chain's shift cycles. The delay that matches is also
   searched and printed.
3. Eleven patterns are loaded. The first ten give each position its number in
   binary, one bit a pattern, scrambled by a constant for each chain. The last
   is all ones. After each load every listed cell is read by its instance name
   and must hold the bit of its position, and the next shift unloads the
   pattern through ``scan_out``, which is compared bit by bit.
4. ``scan_en`` falls with TCK low, and ``core_rst_n`` and ``bus_rst_n`` are
   held low together for 40 ns. Every cell is read by name again, the chains
   are unloaded, and SCAN_CTRL must still read 1.

The expected state after the capture comes from the register type that
synthesis leaves in each instance name. A register with an asynchronous reset
(``$_DFF_PN0_``, ``$_DFFE_PN0P_`` and the like) must read 0, because every
sg13g2_sdfrbpq resets Q to 0 and the registers that reset to 1 store the
inverted value. Registers with a synchronous reset (``$_SDFF_*``, among them
every bus register) and registers without a reset take no clock edge, so they
must still read 1. An instance name without a known type ends the check in
FAIL.

Shift cycles are counted from the cell domains in the chain file. A
falling-edge cell directly behind ``scan_in`` takes its bit 4 ns after the
input changes, in the same cycle, so a chain that starts with ``tdo`` and
``tdo_en`` needs one cycle fewer than it has cells. A lockup latch adds no
cycle.

Before the simulation the script checks the chain file against the netlist.
Every line must parse, positions must run from 1 without a gap to the stated
length, every listed cell must be a scan register whose scan enable is not
tied low, every lockup must be an sg13g2_dllrq_1, and every scan register that
is not listed must have its scan enable tied low.

Models
~~~~~~

* Standard cells are written from the kit's typical Liberty by Yosys
  (``read_liberty``) at run time.
* The clock gate (sg13g2_slgcp_1) and the lockup latch (sg13g2_dllrq_1) are
  modelled by hand in ``tb/scan_sim_cells.v``, because Liberty gives the
  clock gate no function.
* The SRAM macros are stubs with outputs at 0, with port lists read from the
  kit's models. No chain passes through a macro, and no clock pulses in the
  capture.

The model is built with 4 threads and kept under ``build/scan_sim/models/``
by a hash of the netlist, models and testbench, so a second run on the same
netlist only simulates. Verilator runs two-state with random initial values
(seed 1 by default).

Results
~~~~~~~

The run below is on the final netlist of run r05 and its chain file.

.. list-table::
   :header-rows: 1

   * - Chain
     - Cells
     - Lockup latches
     - Shift cycles
     - Measured delay
   * - 0
     - 877
     - 1
     - 877
     - 877
   * - 1 to 6
     - 876
     - 0
     - 876
     - 876
   * - 7
     - 876
     - 1
     - 875
     - 875

The run shifted 7,009 registers with no mismatch. Of these, 5,512 have an
asynchronous reset and read 0 after the capture, and 1,497 kept their 1. The
25 registers off the chains are the TAP controller, the instruction register
and test mode. Building the model took 150 to 220 seconds, and the simulation
of 12,354 TCK cycles took 3 to 4. A run on a netlist whose model is kept takes
about 6 seconds.

Note that chain 7 takes 875 shift cycles for its 876 cells, one fewer than
the protocol's rule of n cycles for n registers gives.

The check was run on three bad inputs, which ``tests/cases/scan_sim/derive.py``
writes at run time from the same netlist and chain file.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Chain file with positions 400 and 401 of chain 3 swapped
     - FAIL, 2 mismatches, both cells read back wrong after the first load
   * - Netlist with the scan input of chain 4, position 300, tied low
     - FAIL, 8,065 mismatches, no delay matches the flush of chain 4
   * - Netlist with the reset of chain 7, position 3 (``u_tap.dr_q[44]``),
       tied high
     - FAIL, 2 mismatches, the register reads 1 after the capture and in the
       unload

::

   python3 scripts/scan_sim.py [--netlist NETLIST] [--chains CHAINS] [--work build/scan_sim] [--seed 1]
   tests/cases/scan_sim/run.sh [NETLIST] [CHAINS]

The netlist and chain file default to ``build/regent_sfe/8_final.v`` and
``build/regent_sfe/scan_chains.txt``, and both are copied to the work folder
first. ``run.sh`` passes only if all three bad inputs fail. It takes about 6
minutes, most of it to build the models of the two bad netlists, and seconds
once they are kept. A missing file or tool,
a compile error, a time-out (1,800 s for the build, 600 s for the run) or a
missing result line ends in FAIL.

What the run does not cover:

* timing, since every cell has zero delay (shift timing, the lockup latches'
  margin included, is checked by the sign-off shift mode);
* a capture with clock pulses, so the synchronous resets of the bus and
  stream port registers and the functional logic between the chains are not
  exercised;
* unknown values, since Verilator has two states.

BIST simulation
---------------

We run the memory BIST of the final netlist in Verilator and drive it through
the TAP alone, as a tester would. The testbench loads BIST_CTRL with 1, reads
done until it is set, reads the 141 bits of BIST_STATUS through ``tdo`` and
the script decodes them as the specification defines them (TAP). Faults are
injected into behavioural models of the SRAM macros, and each one must come
back at its own macro with the first failing address that March C- reaches.

Stimulus
~~~~~~~~

* ``core_clk`` runs at 8.333 ns, ``bus_clk`` at 10 ns and ``tck`` at 40 ns,
  each from its own start phase.
* All three resets are low for 8 core cycles and are released together.
* The spectrum stream is idle, ``res_tready`` is 1 and ``scan_en`` is 0.
  ``evt_in`` takes a random word every bus cycle, as in the ``bist`` mode.
* TMS and TDI change at the falling edge of ``tck`` and ``tdo`` is sampled at
  the rising edge. From Run-Test/Idle the testbench reads IDCODE, loads
  BIST_CTRL with 1, selects BIST_STATUS and repeats a one-bit DR scan until
  done reads 1. A full 141-bit scan follows. Every instruction scan must
  capture 0101 and IDCODE must read 0x15FE0001 in release 1.2 and
  0x25FE0001 in release 1.3.

Two figures are counted in core cycles. The first runs from the ``tck`` edge
that updates BIST_CTRL to the edge that captures the final BIST_STATUS. The
second runs from the first edge of the BIST_CTRL instruction scan to the last
bit of the read, and it must stay within the 50,000 cycles of the
specification. The testbench gives up after 50,000 cycles without done.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Done
     - bit 0 of BIST_STATUS is 1
   * - Fail bits and addresses
     - each macro with a fault has its fail bit set and the expected address,
       and every other macro reads 0 in both
   * - Time
     - at most 50,000 core cycles from loading BIST_CTRL to the end of the read
   * - March length
     - each model sees 5 x words x backgrounds BIST reads and as many writes
       (12,800 for 512x16, 2,240 for 64x64, 6,400 for 256x16)
   * - BIST enable
     - A_BIST_EN rises once and falls once at each macro
   * - Quiet window
     - A_MEN and A_BIST_MEN are low at the edge before, at and after every
       change of A_BIST_EN (specification, BIST access)
   * - Functional access
     - none at any macro
   * - Fault armed
     - each injected fault is announced by the model that holds it

The models count from 8 core cycles after the resets are released, because
every register starts random.

SRAM models and faults
~~~~~~~~~~~~~~~~~~~~~~

``tb/bist_sim_sram_core.sv`` holds the memory, and one wrapper for each
geometry gives it the module name and port list of the kit's model. As in the
behavioural part of the kit's model, A_BIST_EN selects every input including
the clock, the bit mask applies to writes, DOUT holds between reads, and a
write with A_REN also set drives the written word out. Contents start random.

Faults are chosen by plusargs that name the wrapper instance (``u_ref0`` to
``u_spec1``). Each model finds its wrapper name in its own path, with the
escape characters of the flat netlist removed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Plusargs
     - Behaviour
   * - Stuck-at
     - ``+stuck_macro``, ``+stuck_address``, ``+stuck_bit``, ``+stuck_value``
     - the bit holds its value whatever is written
   * - Alias
     - ``+alias_macro``, ``+alias_address`` (A), ``+alias_target`` (B)
     - a write to A also writes B, and a read of A returns A AND B, as two
       selected rows on one bit line would. B itself behaves normally.
   * - Unselected
     - ``+unselected_macro``, ``+unselected_address`` (A)
     - a write to A changes nothing and a read of A returns zeros

Expected addresses
~~~~~~~~~~~~~~~~~~

Every fault below shows in the first background (all zeros), in which the
march writes 0 upward, then runs up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0) and up (r0).

* A stuck-at 1 at address a fails the r0 of a in the first read element. A
  stuck-at 0 passes that read, keeps 0 through the w1, and fails the r1 of a
  in the second element. Address a is reported in both cases.
* An alias from A to a higher B passes the r0 of A (0 AND 0) and then writes
  1 into A and B. The same upward element reaches B later and expects 0, so
  B is reported and not A. With B below A, B is read and written before A,
  and the first failure is the r1 of A in the second element (1 AND 0).
* An unselected A reads zeros, so it passes the first r0. Its w1 is lost, and
  the r1 of A in the second element fails. Address A is reported.

The script also runs March C- on a model of its own with the same fault
behaviour and fails when an expected report in the case file disagrees with
it, so a wrong derivation cannot pass.

Models
~~~~~~

* Standard cells are written from the kit's typical Liberty by Yosys
  (``read_liberty``) at run time, into the work folder.
* The clock gate (sg13g2_slgcp_1) and the lockup latch (sg13g2_dllrq_1) are
  modelled by hand in ``tb/bist_sim_cells.sv``, because Liberty gives the
  clock gate no function.
* The SRAM macros use the models above, not the kit's Verilog.

The model is built once for a netlist with 4 threads and kept in the work
folder by a hash of its sources, and the runs then differ only in plusargs.
Verilator runs two-state with random initial values (seed 1 by default). The
same testbench on the RTL gave the same status bits and cycle counts as the
netlist for the decode case, which we take as a sign that the zero-delay clock
tree of the netlist causes no race in Verilator.

Results
~~~~~~~

The runs below are on the final netlist of run r05 (54,371 cells). The cases
are in ``tests/cases/bist_sim/signoff.toml``. The sweep adds one run for each
macro with a stuck-at 1 at address 0101... (even macro numbers) or 1010...
(odd), cut to the macro's address width, so every fail bit and address field
of BIST_STATUS is read once with a known value.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - Reported
     - Update to capture
     - Load to read
     - Result
   * - clean
     - none
     - done, no fail
     - 25,667
     - 26,429
     - PASS
   * - stuck_at
     - ``u_gram_b1`` address 45 bit 37 stuck at 0
     - ``u_gram_b1`` (macro 11) at 45
     - 25,667
     - 26,429
     - PASS
   * - decode
     - ``u_spec1`` address 33 aliased to 166, ``u_ref5`` address 300
       unselected
     - ``u_spec1`` (13) at 166, ``u_ref5`` (5) at 300
     - 25,667
     - 26,429
     - PASS
   * - sweep, 14 runs
     - one stuck-at in each macro
     - each macro at its own address (341 or 170, 21 or 42, 85 or 170)
     - 25,667
     - 26,429
     - PASS

Done was first seen 25,638 core cycles after the BIST_CTRL update, close to
the 25,600 cycles of the 512x16 march. The figures do not change between runs,
because the march does not stop at a failure. Building the model took 98 to
137 seconds in eight builds, and the 17 simulations took 10 to 16 seconds
together. The whole check takes a little over two minutes, and
``run_cases.sh`` six and a half, since it builds three models.

The check was run on three bad inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``tests/cases/bist_sim/wrong_macro.toml``, the stuck-at of
       ``u_gram_b1`` expected at ``u_gram_b0``
     - FAIL, the TAP reports ``u_gram_b1`` at 45 and the March C- model
       disagrees with the case
   * - Netlist with the D pin of the fail register of ``u_gram_b1`` tied 0
     - FAIL in runs stuck_at and sweep_u_gram_b1, no fail reported (the
       address field still reads 45 and 42 without its fail bit)
   * - Netlist with A_BIST_EN of ``u_spec0`` driven from its A_BIST_MEN
     - FAIL in all 17 runs, 2 quiet-window errors at ``u_spec0``, while
       BIST_STATUS still reads as expected

``tests/cases/bist_sim/bad_netlist.py`` writes the two netlists at run time,
and ``tests/cases/bist_sim/run_cases.sh`` runs the three cases and passes only
if each one fails for its own reason.

::

   python3 scripts/bist_sim.py [NETLIST] [--cases tests/cases/bist_sim/signoff.toml] [--work build/bist_sim/run] [--seed 1]
   tests/cases/bist_sim/run_cases.sh [NETLIST] [WORK]

The netlist defaults to ``build/regent_sfe/8_final.v`` and is copied to the
work folder first. A missing file or tool, a compile error, a time-out
(3,600 s for the build, 600 s for each run), a missing or unparsed result line
or a fault that no model took ends in FAIL.

What the run does not cover:

* timing, since every cell has zero delay (the BIST paths at 120 MHz are
  timed by sign-off in the ``bist`` mode);
* unknown values, since Verilator has two states;
* a request while a packet or pixel is in progress, an abort by a falling
  request or a reset, and done falling with the request;
* transition and coupling faults, which are not injected;
* the kit's SRAM Verilog, whose behavioural part our models follow.
