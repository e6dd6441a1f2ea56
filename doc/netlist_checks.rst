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
* IDCODE reads 0x15FE0001 and the instruction register captures 0101.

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
