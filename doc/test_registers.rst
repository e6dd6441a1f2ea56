Regent-SFE test registers
=========================

Regent-SFE is tested through an IEEE 1149.1 TAP on the south edge (``tck``,
``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``). The TAP has a 4-bit
instruction register and five data registers. Two of them set the scan test
mode and request a memory BIST run, and one reads the result of that run:
a done bit, a fail bit for each of the 14 SRAM macros and the first failing
address of each. The block has no boundary register. The TAP is
``u_tap`` (rtl/sfe_tap.sv), the BIST controller ``u_bist_ctrl``
(rtl/sfe_bist_ctrl.sv), the three March C- sequencers ``u_march_ref``,
``u_march_gram`` and ``u_march_spec`` (rtl/sfe_bist_march.sv) and the
collars ``u_collar_<macro>`` (rtl/sfe_bist_collar.sv). The pins and their
timing are given in the interface description (Ports), and the scan
protocol in the scan chain definition (doc/scan.rst).

Shifting
--------

``tms`` and ``tdi`` are taken at the rising edge of ``tck``. ``tdo`` changes
at the falling edge, so the tester strobes it at the next rising edge, the
same edge that shifts the register. ``tdo_en`` is 1 in Shift-IR and Shift-DR
and changes with ``tdo``. Every register shifts least significant bit first:
bit 0 leaves ``tdo`` first, and the first bit into ``tdi`` ends in the lowest
bit once the whole length has been shifted.

From Run-Test/Idle and back, an instruction scan takes 10 ``tck`` cycles
(TMS 1, 1, 0, 0, four shifts with TMS 1 on the last, then 1, 0) and a data
scan of n bits takes n + 5 (TMS 1, 0, 0, n shifts with TMS 1 on the last,
then 1, 0). The instruction and the 1-bit registers are loaded at the rising
edge that leaves Update-IR or Update-DR, half a period after IEEE 1149.1's
falling edge in those states, which is not visible at the pins.

Instructions
------------

The instruction register captures 0101, so 1, 0, 1, 0 leave ``tdo``.
Test-Logic-Reset and ``trst_n`` select IDCODE. Every code not listed,
0000 included, selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0010
     - IDCODE
     - identification, 32 bits
   * - 1000
     - SCAN_CTRL
     - test mode, 1 bit
   * - 1001
     - BIST_CTRL
     - BIST request, 1 bit
   * - 1010
     - BIST_STATUS
     - BIST result, 141 bits, read only
   * - 1111
     - BYPASS
     - bypass, 1 bit

Data registers
--------------

The data registers share one 141-bit shift stage (``u_tap.dr_q``). Its length
follows the instruction, so IDCODE shifts 32 bits and the 1-bit registers
shift through bit 0 alone. Only SCAN_CTRL and BIST_CTRL have an update
stage.

.. list-table::
   :header-rows: 1

   * - Register
     - Length
     - Capture-DR loads
     - Update-DR does
     - Reset
   * - IDCODE
     - 32
     - 0x35FE0001 (release 2.0); 0x15FE0001 (release 1.2), 0x25FE0001
       (release 1.3)
     - nothing
     - selected by Test-Logic-Reset
   * - SCAN_CTRL
     - 1
     - test mode
     - sets test mode to bit 0
     - test mode 0 by ``trst_n``, and by nothing else
   * - BIST_CTRL
     - 1
     - the request level
     - sets the request level to bit 0
     - 0 by ``trst_n`` while test mode is 0, by ``core_rst_n`` while it is 1
   * - BIST_STATUS
     - 141
     - done, fail bits and addresses (below)
     - nothing, shifted-in bits are dropped
     - read 0 after any reset
   * - BYPASS
     - 1
     - 0
     - nothing
     -

``trst_n`` resets the controller, the instruction register and test mode
directly and at once. The shift stage, the request level, ``tdo``, ``tdo_en``
and the done synchronizer take ``trst_n`` while test mode is 0 and
``core_rst_n`` while it is 1, because in a scan session ``trst_n`` would also
clear test mode. ``tdo`` and ``tdo_en`` are 0 in reset. Test mode switches the
clock muxes to ``tck`` only while ``scan_en`` is also 1, and memory BIST is run
with test mode 0.

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x3 in release 2.0; 0x1 in release 1.2, 0x2 in release 1.3
   * - 27:12
     - part number
     - 0x5FE0
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

The version field tells the mask sets apart. Release 1.3 is an ECO on
release 1.2's routed block, so a test program that reads 0x25FE0001 has
release 1.2's scan chains and the fixed-point stop of the specification
(Stop rule). Release 2.0 is a new layout with new scan chains and the same
function as release 1.3; it reads 0x35FE0001, and its chain definition is
the one handed over with its views. The test program picks the chain
definition by this field.

The manufacturer identity is the chip's to set. In the block it is 0, which
names no manufacturer. The value is the constant ``IDCODE`` of
rtl/sfe_tap.sv and is fixed in the layout, so a chip that needs its own code
in this register needs a change of the block (the constant and a new layout
or an ECO). A chip whose own TAP answers for the chip IDCODE can leave the
block as it is.

The benches do not take the expected value from that constant: the top-level
bench, tb/xsim_tb.sv and tb/bist_sim_tb.sv expect EXPECTED_IDCODE, defined
once as a bench define in design.json, which sign-off passes to the
top-level bench and scripts/xsim.py and scripts/bist_sim.py pass to theirs.
A mask revision changes the constant and that definition, and no bench.
tests/cases/idcode/run.sh shows the top-level bench failing with the RTL at
0x25FE0001 and not building without the define; the netlist checks' bad
cases run each netlist bench against another expected value.

BIST_STATUS
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1 + m
     - fail of macro m, m = 0 to 13
   * - 15 + 9m to 23 + 9m
     - first failing address of macro m, address bit a in bit 15 + 9m + a,
       unused upper bits 0

In release 2.0 the collars' clocks stop outside a BIST run, and the fail
bits and addresses are held with the clock stopped, so BIST_STATUS reads as
in the earlier releases (specification, BIST clock gates).

Done is 1 from the end of a completed run for as long as BIST_CTRL stays 1.
It is 0 during a run, after an abort and after any reset. The fail bits and
addresses are cleared when a run is granted and by a core reset, and are
held otherwise. A macro without a mismatch reads fail 0 and address 0. The
status comes from the core clock through a two-stage synchronizer on done,
and the TAP captures the fail bits and addresses only while the synchronized
done is 1: a capture with done 0 reads 0 in all 141 bits. The fail bits and
addresses of a run must therefore be taken from a capture whose own done bit
is 1. A core reset clears the fields within four core cycles, but the
synchronized done falls only two ``tck`` edges later, so a capture in between
reads done 1 with the fields cleared. No core reset is applied during a
diagnosis.

.. list-table:: Macro numbers
   :header-rows: 1

   * - m
     - Instance
     - Macro
     - Fail bit
     - Address bits
     - Words
   * - 0 to 7
     - ``u_ref0`` to ``u_ref7``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 1 to 8
     - 15 + 9m to 23 + 9m, all 9 used
     - 512
   * - 8
     - ``u_gram_a0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 9
     - 87 to 92 (93 to 95 read 0)
     - 64
   * - 9
     - ``u_gram_a1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 10
     - 96 to 101 (102 to 104 read 0)
     - 64
   * - 10
     - ``u_gram_b0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 11
     - 105 to 110 (111 to 113 read 0)
     - 64
   * - 11
     - ``u_gram_b1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 12
     - 114 to 119 (120 to 122 read 0)
     - 64
   * - 12
     - ``u_spec0``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 13
     - 123 to 130 (131 reads 0)
     - 256
   * - 13
     - ``u_spec1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 14
     - 132 to 139 (140 reads 0)
     - 256

Reading a failure
-----------------

A fail bit names the macro. The address is the word of the first read, in
March order, whose data differed from the expected value, and later
mismatches in the same macro are not recorded. The status gives neither the
failing bit nor the background or element. For a cell stuck-at fault the
address is the faulty word. For an address decoder fault it is the first
word that reads wrong, which can be the word that a faulty address also
selects rather than the faulty address itself. The netlist checks (BIST
simulation, Expected addresses) work this out for each injected fault.

The word's content in the function is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Word w
   * - ``u_ref<l>``, reference bank of lane l
     - w < 256: component l at bin w. w >= 256: component l + 8 at bin
       w - 256
   * - ``u_gram_<s><n>``, Gram set s (a or b), macro n of the set
     - w = 2j + h for w < 32: bits 16e + 15 to 16e hold G(8h + 4n + e, j)
       for e = 0 to 3. Words 32 to 63 are not used by the function, and
       BIST tests them all the same
   * - ``u_spec<b>``, spectrum buffer b
     - bin w of the spectrum that the buffer holds

A failure in words 32 to 63 of a Gram macro does not affect a fit. The
compare is made in the DOUT register at the macro's pins, which the function
shares, and a stuck bit there also reports address 0.

BIST run
--------

From Run-Test/Idle, with both streams idle, a run goes as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - At the TAP
     - tck cycles
   * - 1
     - Instruction scan of BIST_CTRL (1001)
     - 10
   * - 2
     - Data scan of 1 bit with value 1. The request rises at the edge that
       leaves Update-DR.
     - 6
   * - 3
     - Instruction scan of BIST_STATUS (1010)
     - 10
   * - 4
     - Data scans of 1 bit until the captured bit (done) is 1, or, when
       both streams are idle, Run-Test/Idle until about 5,340 cycles after
       the update of step 2
     - 6 for each scan
   * - 5
     - Data scan of 141 bits. Done must be 1 in this capture, and the fail
       bits and addresses are taken from it.
     - 146
   * - 6
     - Instruction scan of BIST_CTRL and a data scan of 1 bit with value 0.
       Done falls. Ingest is open from the end of the run.
     - 16
   * - 7
     - Load references, parameters and a Gram set through the spectrum
       stream (see Contents after a run)
     -

Steps 1 to 5 took 26,429 core cycles on the final netlist of run r08, that
is 220.2 us or 5,506 ``tck`` cycles at 25 MHz, against the specification's
limit of 50,000 core cycles. The figure is from the netlist BIST simulation
of ``make signoff`` (scripts/bist_sim.py, every run of
tests/cases/bist_sim/signoff.toml), which polls done with 1-bit scans as in
step 4. From the edge that updates BIST_CTRL to the capture of the final
read it counted 25,667 core cycles. The top-level testbench counts 26,428
core cycles from loading BIST_CTRL to the end of the read (sign-off's bench
figure ``diagnosis_cycles``, run r08).

Length of a run
~~~~~~~~~~~~~~~

The three March sequencers start together, and the run ends when the longest
one, that of the 512x16 banks, has finished. Its 25,600 cycles are 10
operations a word on 512 words for 5 backgrounds. The 64x64 sequencer needs
4,480 cycles and the 256x16 one 12,800, and both then wait. With idle
streams the core counts these cycles from the change of the request level to
done, read from the state machine of rtl/sfe_bist_ctrl.sv.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
   * - Request through the two-stage synchronizer and the edge detection
     - 3 (4 when the first stage misses the change)
   * - Hold: ``spec_tready`` falls and ingest and engine report quiet
     - 2 with idle streams, otherwise until the packet and pixels in flight
       are done
   * - Functional enables off (ACTIVE)
     - 2
   * - A_BIST_EN up with no access (ENTER)
     - 2
   * - March start
     - 1
   * - March C- of the 512x16 banks
     - 25,600
   * - End of the march seen
     - 1
   * - Last reads compared, then A_BIST_EN down (DRAIN)
     - 4
   * - No access after the change (LEAVE)
     - 2
   * - Buffers emptied and valid bits cleared (CLEAR)
     - 1
   * - Request to done
     - 25,618

That is 213.5 us or 5,337 ``tck`` cycles. Done then needs two ``tck`` edges
through the TAP's synchronizer, so a capture about 5,340 ``tck`` cycles after
the update sees it with idle streams. The 49 core cycles between 25,618 and
the 25,667 of run r08 are that synchronizer, the wait for the next poll and
the 6 ``tck`` cycles from the poll that saw done to the capture of the final
read. A grant waits for the packet in progress on the spectrum stream and
for the pixels that ingest has taken, and the last result must leave through
``res_tready`` (specification, BIST access). With traffic the run starts that
much later, so a test program that does not stop both streams polls done.

Contents after a run
~~~~~~~~~~~~~~~~~~~~

March C- writes every word of all 14 macros, words 32 to 63 of the Gram
macros included. After a completed run each word holds the last background:
0xFF00 in the 512x16 and 256x16 macros and 0xFFFFFFFF00000000 in the 64x64
macros. An aborted run leaves some words written and others not. Either way
the run ends with a clear that empties both spectrum buffers and marks the
references, the parameters and both Gram sets invalid, and set A is in
effect again. Every result then reports configuration invalid (status bit 1)
and no fit, until a complete REFERENCE, PARAMS and GRAM packet have been
taken again (the GRAM packet loads set B and puts it in effect).
Configuration packets taken before the run count for nothing, while every
spectrum taken before the grant is fitted and sent with its normal status.

Aborts
~~~~~~

* Loading BIST_CTRL with 0 during a run aborts it once the low has passed
  the request synchronizer, with the same quiet window around A_BIST_EN as
  at its end. Done stays 0.
* ``trst_n`` clears the request, so a run in progress aborts in the same way.
* ``core_rst_n`` aborts the run with the reset. The request synchronizer and
  its previous value reset to 1, so no run starts while BIST_CTRL stays 1.
  A new run needs BIST_CTRL loaded with 0 and then 1.
* A request that falls before the grant cancels the hold and changes
  nothing.

In every abort after the grant the macros count as overwritten. The outcome
of each case at the ports is given in the interface description (Requests
that meet).
