Regent-SFE specification
========================

Regent-SFE is the spectral fitting engine of an X-ray fluorescence mapping
detector. For every scan position it receives one 256-bin spectrum of 16-bit
counts and fits it by nonnegative least squares to up to 16 reference
components (element line families, escape peaks and background). The fit is a
projected-gradient iteration against a Gram matrix that the host computes and
loads. The block is a flat hard macro in IHP SG13G2 with about 55,000 standard
cells and 14 SRAM macros, closed at 120 MHz at the slow corner, with full scan,
an IEEE 1149.1 TAP and March C- memory BIST.

The top module and the sign-off level are both named ``regent_sfe``. There is
one level and no hardened partition. Port-level behaviour is given in the
interface description, and the review findings with their tests in the
design review table.

Releases
--------

Main's sources describe release 2.0, the next full spin of the block.
Releases 1.2 and 1.3 were made from earlier commits (README, Releases):

* Release 1.2 is the routed block of run r14 (release 1.2.1 signs off its
  peak draw in its windows).
* Release 1.3 is release 1.2 changed by an ECO on its routed database, with
  the fixed-point stop and IDCODE 0x25FE0001.
* Release 2.0 has release 1.3's function in the RTL, laid out as a new mask
  set with new scan chains, and IDCODE 0x35FE0001. It also gates the clocks
  of the BIST collars and March sequencers, which are clocked only during a
  BIST run.

This specification marks where the releases differ:

* The fixed-point stop. PARAMS beat 8 bit 8, ignored in release 1.2, enables
  a stop at an exact fixed point of the iteration in releases 1.3 and 2.0
  (Stop rule). With the bit at 0 every result is the one of release 1.2.
* The IDCODE version field (bits 31:28) is 1 in release 1.2, 2 in release
  1.3 and 3 in release 2.0, so the test program can tell the mask sets
  apart, release 2.0's new scan chains from release 1.3's ECO'd masks
  included (TAP).
* The clock gates of the BIST logic, in release 2.0 only (BIST clock
  gates). They change no port, test step or BIST_STATUS read.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``sfe_ingest``
     - Input stream slave, header decode, writes into spectrum buffers,
       reference banks, Gram sets and parameter registers
   * - Lane array
     - ``sfe_lane`` x 8
     - One reference bank and one 16x16 unsigned multiplier with two 40-bit
       accumulators per lane, and one hop of the lane chain
   * - Update
     - ``sfe_update``
     - Storage of b, x and the steps; gradient step, clamp at zero, stop test
   * - Reconstruction
     - ``sfe_recon``
     - Model spectrum, residual and sum of squared residuals
   * - Packer
     - ``sfe_packer``
     - Result packet onto the output stream
   * - Sequencer
     - ``sfe_sequencer``
     - Pixel phases, spectrum buffer ownership, Gram set selection, memory
       read addresses
   * - Event bus
     - ``sfe_event_bus``
     - Three registered stages of the 72-bit pass-through bus
   * - Test
     - ``sfe_tap``, ``sfe_bist_ctrl``, ``sfe_bist_march``, ``sfe_bist_collar``
     - TAP and its data registers, BIST control, one March C- sequencer per
       macro geometry, a registered collar per macro
   * - Wrappers
     - ``sfe_sram_512x16``, ``sfe_sram_64x64``, ``sfe_sram_256x16``,
       ``sfe_clock_gate``, ``sfe_clock_mux``, ``sfe_reset_sync``, ``sfe_sync``
     - Every macro, clock cell and synchronizer sits behind one

LANES is 8. The lane count was left open between 6 and 10 until the trial
synthesis. Any other count changes the memory list (at 6 lanes a bank holds
768 words, and at 10 a Gram set still delivers only 8 entries a cycle), so we
leave 8 only if the trial synthesis is far from 32,000 cells. The trial count
and the decision are recorded in runs/.

Size
----

After routing the block holds 55,163 standard cells with 955,147 um2 of cell
area, besides the 14 macros and the fill (run r08). We plan with this figure,
which replaces the first estimate of about 32,000 cells. That estimate is close
to an area mapping of the RTL (33,758 cells), which does not meet the clock.
The delay mapping that does came to 47,679 cells without buffers and ties in
the trial synthesis (runs/r01), and the flow adds about 11,300 cells more.

Of the 55,163 cells, 43,869 (798,073 um2) implement the RTL, with 7,057
registers, 76 clock gates and the two clock muxes. The other 11,294 cells
(157,074 um2) are added by the flow for fanout, slew and load repair, hold,
the clock trees, scan, ties, antenna diodes and port buffers. A lane takes
about 3,170 cells and 47,900 um2, and the update unit 7,990 cells and
158,300 um2.

Release 2.0 adds 17 clock gates to the RTL, one in each BIST collar and
March sequencer (BIST clock gates), which gives 93 in all with the same
registers. The cell counts in this section are run r08's and do not
include them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Registers
     - Area (um2)
   * - Ingest
     - 513
     - 123
     - 11,149
   * - Lanes 0 to 7
     - 25,346
     - 2,697
     - 383,111
   * - Update
     - 7,990
     - 1,500
     - 158,296
   * - Reconstruction
     - 2,915
     - 177
     - 38,128
   * - Sequencer
     - 392
     - 118
     - 9,785
   * - Engine memory ports
     - 401
     - 136
     - 11,095
   * - Packer
     - 1,479
     - 378
     - 34,628
   * - Event bus, three stages
     - 434
     - 216
     - 15,956
   * - TAP
     - 703
     - 171
     - 15,497
   * - BIST controller and March sequencers
     - 1,373
     - 410
     - 34,421
   * - BIST collars
     - 1,822
     - 710
     - 56,871
   * - SRAM DOUT registers
     - 416
     - 416
     - 26,423
   * - Clock gates, clock muxes, reset synchronizers, top level
     - 85
     - 5
     - 2,714
   * - Scan lockup latches and scan port buffers
     - 18
     - 0
     - 290
   * - Repair buffers from timing-driven placement (place*)
     - 4,303
     - 0
     - 34,631
   * - Repair buffers for fanout (fanout*)
     - 1,340
     - 0
     - 9,756
   * - Repair buffers for wire length, slew and load
     - 432
     - 0
     - 6,824
   * - Hold delay cells
     - 2,284
     - 0
     - 37,297
   * - Clock tree buffers
     - 1,918
     - 0
     - 58,391
   * - Clock tree dummy loads
     - 268
     - 0
     - 3,302
   * - Tie cells
     - 320
     - 0
     - 2,322
   * - Antenna diodes
     - 189
     - 0
     - 1,029
   * - Port buffers
     - 222
     - 0
     - 3,231
   * - Total
     - 55,163
     - 7,057
     - 955,147

The table is printed by ``scripts/size_breakdown.py --rst`` from the routed
database. Every register is a scan flop, and the 102,434 um2 that the scan
flops take over plain flops of the same drive are included in the rows of
their units. A register is counted in the unit whose RTL drives it. Its
netlist name can be that of a port which reads it, so the script follows the
name through the RTL's port connections. Synthesis gives the combinational
cells no hierarchical name, so each takes the unit of the nearest register or
clock gate that it feeds (41,253 cells), or else of the register that feeds
it (4,054 cells). Repair buffers and delay cells are listed by cause, and fill
cells are not counted.

Two limits account for a large share of the added cells:

* The kit's Liberty limits fanout to 8, and sign-off holds the same limit. Of
  the 6,075 repair buffers, 1,256 drive only scan-enable pins and 921 only
  reset pins.
* Hold is repaired with delay cells. Of the 2,284 delay cells, 1,172 serve
  only the scan shift paths, 850 the macro inputs (budgeted at about 2,500
  under Memories and their budgets) and 262 the functional registers and
  output ports.

The synthesized netlist holds 89,740 standard cells, which sign-off records
as ``synth_cells``. Of these, 45,869 are buffers: 45,861 that ABC returns
with the mapped logic (flow/abc.script buffers and sizes after mapping) and 8
between the tie cell and the ``scan_out`` ports. The floorplan removes all of
them before it sizes the die (flow/floorplan.tcl), so 43,871 cells reach
placement, and the synthesized count is not the size of the block. Sign-off's
size check counts the 43,869 cells other than buffers and ties.

Number formats
--------------

Every quantity is an unsigned or two's complement integer. The reference model
implements exactly the operations below, and the RTL matches it bit
for bit.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Format
   * - y\ :sub:`i`
     - spectrum bin, i = 0 to 255
     - u16
   * - A\ :sub:`k,i`
     - reference component k = 0 to 15, bin i
     - u16
   * - G\ :sub:`k,j`
     - Gram entry
     - u16
   * - mu\ :sub:`k`
     - step of component k
     - u16
   * - cap
     - iteration cap
     - u8, 0 is taken as 1
   * - T
     - stop threshold
     - u16
   * - F
     - fixed-point stop enable (releases 1.3 and 2.0)
     - u1, 0 after a core reset
   * - b_shift
     - right shift of the correlation
     - u6, 40 and above give zero
   * - step_shift
     - right shift of the step product
     - u5
   * - m_shift
     - right shift of the model spectrum
     - u5
   * - b\ :sub:`k`
     - correlation
     - u40
   * - x\ :sub:`k`
     - coefficient
     - u16
   * - SSR
     - sum of squared residuals
     - u40

All references, spectra and Gram entries are nonnegative and the
coefficients are clamped at zero, so every multiplier in the lanes is
unsigned. 256 products of two 16-bit values fit 40 bits exactly.

Fitting arithmetic
------------------

Correlation. For k = 0 to 15:

* b\ :sub:`k` = sum over i of A\ :sub:`k,i` y\ :sub:`i` (exact, u40)
* b'\ :sub:`k` = b\ :sub:`k` >> b_shift (logical shift, u40)

Iteration. The start is x\ :sup:`(0)` = 0. Iteration n = 1, 2, ... forms,
for every k, from the previous coefficients only (Jacobi order):

* s\ :sub:`k` = sum over j of G\ :sub:`k,j` x\ :sub:`j`\ :sup:`(n-1)` (exact, u36)
* d\ :sub:`k` = s\ :sub:`k` - b'\ :sub:`k` (signed, 41 bits)
* e\ :sub:`k` = d\ :sub:`k` saturated to the signed 24-bit range
  [-2\ :sup:`23`, 2\ :sup:`23` - 1]
* p\ :sub:`k` = mu\ :sub:`k` e\ :sub:`k` (signed, 40 bits)
* delta\ :sub:`k` = (p\ :sub:`k` + 2\ :sup:`step_shift-1`) >> step_shift,
  an arithmetic shift, so the step is rounded to nearest with ties toward
  plus infinity; with step_shift = 0, delta\ :sub:`k` = p\ :sub:`k`
* x\ :sub:`k`\ :sup:`(n)` = x\ :sub:`k`\ :sup:`(n-1)` - delta\ :sub:`k`,
  clamped to [0, 65535]
* c\ :sub:`k` = \|x\ :sub:`k`\ :sup:`(n)` - x\ :sub:`k`\ :sup:`(n-1)`\|, and
  C\ :sup:`(n)` is the largest c\ :sub:`k`

Stop rule. In release 1.2 the fit stops after iteration n if
C\ :sup:`(n)` < T or n = cap. In releases 1.3 and 2.0 it stops if C\ :sup:`(n)` < T,
or F = 1 and C\ :sup:`(n)` = 0, or n = cap. The reported coefficients are
x\ :sup:`(n)` and the reported iteration count is n. The comparison with T
is strict, so T = 0 never stops on the threshold, and with F = 0 every pixel
then runs to the cap. The converged status bit is set when the fit stopped
on the threshold or, in releases 1.3 and 2.0, at a fixed point, including the case
where that happens at n = cap.

When C\ :sup:`(n)` = 0, iteration n + 1 starts from
x\ :sup:`(n)` = x\ :sup:`(n-1)` and so repeats iteration n, and every later
iteration does the same. A fit that stops at such a fixed point therefore
reports the coefficients, SSR and residual-saturated bit that it would report
at the cap, with a smaller or equal iteration count and the converged bit
set. With F = 0 releases 1.3 and 2.0 give exactly the results of release 1.2.

Reconstruction. For i = 0 to 255:

* m\ :sub:`i` = sum over k of A\ :sub:`k,i` x\ :sub:`k` (exact, u36)
* r\ :sub:`i` = y\ :sub:`i` - (m\ :sub:`i` >> m_shift), saturated to
  [-65535, 65535]
* SSR = sum over i of r\ :sub:`i`\ :sup:`2` (u40; the saturation keeps it
  from overflowing)

The residual-saturated status bit is set when any r\ :sub:`i` was saturated.

Scaling is the host's. For references scaled so that y is about
(A x) >> m_shift, the host loads G = (A\ :sup:`T` A) >> (m_shift + b_shift),
rounded and saturated to u16, and mu\ :sub:`k` about
omega 2\ :sup:`step_shift` / G\ :sub:`k,k` with omega below 1. The model's
generator shows one such choice. The engine takes the loaded values as they
are.

Packets
-------

Both streams are 32-bit AXI4-Stream with tvalid, tready, tdata and tlast. A
packet is a header beat followed by data beats, and tlast marks its last
beat. The header's bits [31:24] give the type, [15:0] the tag of a spectrum,
and the remaining bits are ignored. The type codes are spread over the byte
so that count data is unlikely to look like a header.

.. list-table:: Input packets
   :header-rows: 1

   * - Type
     - Name
     - Data beats
     - Content of data beat m
   * - 0x00
     - NULL
     - 0
     - none; tlast is on the header
   * - 0x51
     - SPECTRUM
     - 128
     - [15:0] y\ :sub:`2m`, [31:16] y\ :sub:`2m+1`
   * - 0xC1
     - REFERENCE
     - 2048
     - with p = m >> 8 and i = m & 255: [15:0] A\ :sub:`2p,i`,
       [31:16] A\ :sub:`2p+1,i`
   * - 0xC2
     - GRAM
     - 128
     - with j = m >> 3 and q = m & 7: [15:0] G\ :sub:`2q,j`,
       [31:16] G\ :sub:`2q+1,j` (column order, which equals row order for a
       symmetric matrix)
   * - 0xC3
     - PARAMS
     - 10
     - m = 0 to 7: [15:0] mu\ :sub:`2m`, [31:16] mu\ :sub:`2m+1`;
       m = 8: [7:0] cap, [8] F (releases 1.3 and 2.0; ignored in release 1.2),
       [31:16] T;
       m = 9: [5:0] b_shift, [12:8] step_shift, [20:16] m_shift;
       other bits ignored

A packet whose tlast comes on any other beat than the last one of its type is
malformed. Ingest then drops the rest through tlast. A malformed spectrum
still gives exactly one result packet, marked with the packet-error status
bit and without a fit. A malformed REFERENCE, GRAM or PARAMS packet leaves
its item invalid. A header of any other type is dropped through tlast and
changes nothing.

.. list-table:: Result packet (11 beats, tlast on beat 10)
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - [31:24] 0xA1, [23:16] status, [15:0] tag of the spectrum
   * - 1 to 8
     - beat 1 + m: [15:0] x\ :sub:`2m`, [31:16] x\ :sub:`2m+1`
   * - 9
     - SSR[31:0]
   * - 10
     - [23:16] SSR[39:32], [7:0] iteration count, other bits 0

.. list-table:: Result status bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - converged: the fit stopped on the threshold, or in releases 1.3 and
       2.0 at a fixed point with F = 1
   * - 1
     - configuration invalid: references, parameters or the Gram set of this
       spectrum were not valid, no fit was made
   * - 2
     - Gram set used (0 for set A, 1 for set B)
   * - 3
     - residual saturated
   * - 4
     - packet error: the spectrum packet was malformed, no fit was made
   * - 7:5
     - 0

When no fit is made, the coefficients, SSR and iteration count are 0. Bits 1
and 4 can be set together, and bit 2 always gives the set in effect for the
spectrum. The residual-saturated bit is set only by a residual outside
[-65535, 65535] before saturation.

Pixel processing
----------------

Spectrum buffers. Two 256x16 macros form a ping-pong. Each buffer is empty,
filling, full or busy. Ingest fills the buffers alternately, starting with
buffer 0 after reset or BIST. It takes a SPECTRUM header only when the
next buffer is empty. It writes one bin a cycle, so a spectrum takes 256 cycles
and tready is high on every other cycle. At the spectrum's tlast the buffer
becomes full and keeps the tag, the Gram set in effect, the packet-error bit
and the configuration-valid bit. The sequencer takes full buffers in the same
alternating order, marks the buffer busy for the whole pixel, and frees it
after reconstruction.

Schedule of one pixel (core clock cycles):

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - correlation
     - 512 + pipeline
     - b\ :sub:`k` in the lanes; then b'\ :sub:`k` into the update unit over
       the lane chain
   * - iterations
     - 44 per iteration, at most 255 x 44
     - projected-gradient iterations
   * - reconstruction
     - 512 + pipeline
     - m\ :sub:`i`, r\ :sub:`i` and SSR
   * - result
     - 1
     - the result is copied into the packer's buffer

The total at the 96-iteration cap is 512 + 4,224 + 512 plus pipeline fill,
about 5,300 cycles, below the 6,000 cycles of a 50 us dwell. The packer sends
the 11 beats while the next pixel runs. If its buffer still holds the
previous result when a pixel ends, the sequencer waits.

Correlation and reconstruction read the banks in the same order. In cycle t
(0 to 511) of the phase, lane l reads bank word 256 (t & 1) + (t >> 1), that
is component l + 8 (t & 1) at bin t >> 1, and the spectrum buffer supplies
bin t >> 1. During correlation, lane l accumulates component l in one
accumulator and component l + 8 in the other. During reconstruction, lane l
forms A\ :sub:`l,i` x\ :sub:`l` + A\ :sub:`l+8,i` x\ :sub:`l+8`, and the lane
chain sums these partials from lane 7 to lane 0 into m\ :sub:`i`. No unit
gathers a 40-bit word from all lanes at once.

Iteration loop
--------------

One iteration is 32 issue cycles. In issue cycle c = 2j + h (c = 0 to 31) the
sequencer presents Gram address c to both macros of the pixel's set, and the
update unit broadcasts x\ :sub:`j`. Macro 0 of a set returns
G\ :sub:`8h+l,j` for lanes l = 0 to 3 and macro 1 for lanes 4 to 7, so lane l
adds G\ :sub:`8h+l,j` x\ :sub:`j` to its accumulator h. The stages after an
issue cycle are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - macro read, DOUT register at the macro
   * - 2
     - operand register at the lane (Gram entry and broadcast x\ :sub:`j`)
   * - 3, 4
     - multiply, two stages
   * - 5
     - accumulate
   * - 6
     - chain hop into the update unit
   * - 7
     - subtract b'
   * - 8
     - saturate to 24 bits
   * - 9, 10
     - step multiply, two stages
   * - 11
     - round, clamp and write x
   * - 12
     - broadcast register of x

Twelve stages is the most that the 44-cycle period allows. Lane 0 is the
chain's last hop before the update unit. After the last issue of accumulator
h the lanes load their results into the chain, which shifts one hop a cycle,
so component 0 reaches the update unit first and components 0 to 15 are
updated one a cycle. With the first issue cycle of iteration n at cycle 0,
component k is written at cycle 41 + k and x\ :sub:`k` is next read at issue
cycle 2k of iteration n + 1, at cycle 44 + 2k. Every read of an iteration
comes before its first write (cycle 31 against cycle 41), so the order is
Jacobi. The iteration period is 44 cycles.

The largest change C\ :sup:`(n)` is known after component 15 is written, at
cycle 58, when iteration n + 1 is issuing. Iteration n + 1 issues all 32
cycles, but its chain results and x writes (from cycle 85) are suppressed,
so x\ :sup:`(n)` is reported. While issuing, each lane keeps its own
x\ :sub:`l` and x\ :sub:`l+8` from the broadcast for the reconstruction,
which starts at cycle 32 of that last, suppressed iteration.

The b' values leave the lanes on the same chain schedule as an iteration
result, from correlation cycle 480, and iteration 1 starts at cycle 524. A
pixel therefore takes 1,089 + 44 cap cycles from one result to the next
when the input keeps up (5,313 cycles at cap 96). In reconstruction, lane l
reads the word of phase cycle t at cycle t + 7 - l, so that the chain adds
the partials hop by hop.

Gram memory layout. Set A is macros ``u_gram_a0`` and ``u_gram_a1``, set B
``u_gram_b0`` and ``u_gram_b1``. Word c = 2j + h of macro s of a set holds
G\ :sub:`8h+4s+e,j` in bits [16e+15:16e] for e = 0 to 3. Words 32 to 63 are
not used by the function. A GRAM beat holds rows 2q and 2q+1 of one column,
which lie in one word, so each beat is one write with a 32-bit half mask.

Reference bank layout. Bank l (``u_ref<l>``) holds component l in words 0 to
255 and component l + 8 in words 256 to 511, at the word of the bin. A
REFERENCE beat holds components 2p and 2p+1, which lie in two different banks
at the same address, so each beat is written in one cycle.

Configuration and ordering
--------------------------

Packets take effect in stream order. Every spectrum is fitted with the
configuration that the packets ahead of it in the stream left.

* REFERENCE and PARAMS packets are not double-buffered. Ingest takes the
  header and then holds tready low until every spectrum ahead of the packet
  has been reconstructed. A reference reload therefore costs about 2,048
  cycles plus the wait for the pixels ahead, and is made between scan lines.
  The interval after a reload is exempt from the dwell target.
* The cap, T and, in releases 1.3 and 2.0, F are loaded together from beat 8. A
  PARAMS packet behind spectra that changes any of them, F alone included,
  acts only on the spectra behind it, and every spectrum ahead stops by the
  values that it found.
* Gram sets are double-buffered. After reset and after BIST, set A is in
  effect and invalid. A GRAM packet loads the other set, and at its tlast
  that set becomes the one in effect for the spectra that follow, whether
  the packet was complete (valid) or malformed (invalid). If a spectrum ahead of the packet still uses that
  set (two GRAM packets within one pixel), ingest holds tready low after the
  header until that spectrum has been reconstructed.
* References, parameters and each Gram set carry a valid bit. A complete
  packet sets it, a malformed packet clears it, and reset and every BIST run
  clear all of them. A spectrum fitted with any of its three bits clear gives
  a result with the configuration-invalid status and no fit.

BIST access
-----------

A BIST run is requested through the TAP (BIST_CTRL) and granted only at a
pixel boundary, so that no accepted data is lost and no packet is cut.

1. A rising request, seen after a low, sets the hold. Ingest completes the
   packet in progress through its tlast, including any wait for resources,
   and then takes no new header.
2. The sequencer fits every accepted spectrum and hands each result to the
   packer. The packer uses no macro and goes on sending during the run.
3. With ingest held at a packet boundary, both buffers empty and the
   sequencer idle, the controller takes the macros. Functional A_MEN is low
   from then on.
4. A_BIST_EN rises after one idle cycle. A_MEN and A_BIST_MEN are low in the
   cycle before, the cycle of and the cycle after every change of A_BIST_EN,
   at entry, at the end and at an abort.
5. March C- runs on all 14 macros, one sequencer per geometry in parallel.
6. After A_BIST_EN has fallen and the quiet cycle has passed, the macros
   return to the function, the spectrum buffers are empty, and references,
   parameters and both Gram sets are invalid. Only packets that begin after
   the run can make them valid again.

A request that falls before the grant cancels the hold and changes nothing.
A request that falls during the run aborts it at the next cycle, with the
same quiet window, and the run ends as in step 6.

The grant waits for the sender to complete the packet in progress, and for
the packer to take the last result, which needs res_tready. The diagnosis
time below assumes that both streams keep moving.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns
     - 0.25 ns, 0.05 ns
     - engine, all 14 macros, BIST
   * - ``bus_clk``
     - ``bus_clk``
     - 10.0 ns
     - 0.30 ns, 0.05 ns
     - the three event-bus stages
   * - ``tck``
     - ``tck``
     - 40.0 ns
     - 1.20 ns, 0.05 ns
     - TAP and its data registers; scan shift for every domain

The three clocks are mutually asynchronous. The core and bus clocks each pass
a ``sfe_clock_mux`` (``u_core_clock_mux``, ``u_bus_clock_mux``) that selects
``tck`` when test mode and ``scan_en`` are both 1. Register groups with a
common enable sit behind ``sfe_clock_gate`` (sg13g2_slgcp_1), whose test
enable is ``scan_en``. There are 93 of them: 76 in the lanes, the update
unit and the reconstruction unit, and from release 2.0 one in each BIST
collar and March sequencer (BIST clock gates). The tester holds every clock
low while ``scan_en`` changes, so the muxes cannot glitch. TDO changes on the falling edge of TCK.
In shift both muxes pass ``tck`` and every port budget counts from the mean
``tck`` arrival, so the flow brings the bus tree's latency below its mux to
the core tree's (flow/bus_clock.tcl), and the event bus registers stand at
the mean of the port budgets in shift too. In capture ``scan_en`` is 0, so
each mux passes its own domain's clock and each domain captures on its own
clock (Modes). The bus ports are then timed from the bus clock's own mean
arrival, as in ``func``, and the bus tree's latency does not enter their
budgets.

The only crossings are between ``tck`` and ``core_clk``:

* BIST request, a level from BIST_CTRL, through a two-stage ``sfe_sync`` into
  the core. Both stages and the previous-value register reset to 1 on a core
  reset, so that only a real low from BIST_CTRL can arm a start.
* BIST done, a level, through a two-stage ``sfe_sync`` into the TCK domain.
  The status words are held stable while done is 1, so they are captured by
  the TAP as data qualified by the synchronized done.
* Test mode, from a TCK-domain register, static while it is used.

The event bus shares nothing with the core.

Resets
------

Each domain has its own active-low reset port. The core and bus resets pass a
``sfe_reset_sync`` that synchronizes both assertion and release. Its first
two stages follow the port. The port-facing registers (stream handshakes and
the event bus) take the second stage as a synchronous reset, and the rest of
the domain takes a third stage as its asynchronous reset. The ports therefore
close at the clock edge after the second stage falls, and the logic behind
them is reset one cycle later, so no port accepts a transfer that the logic
behind it drops. On release, the logic leaves reset one cycle before the
ports open.

``trst_n`` resets the TAP controller, the instruction register and the
test-mode register directly, asserting and releasing asynchronously, so that
the controller follows TMS from the first TCK edge after TRST rises (TMS is
high at that point). In functional mode the other TCK-domain registers take
``trst_n`` as well.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - 4 core_clk cycles
     - Closes spec_tready and res_tvalid, then resets the engine, ingest,
       packer and BIST controller. All valid bits clear and both spectrum
       buffers are empty. A packet being received or sent is cut. A BIST run
       is aborted and cannot restart while the request stays high.
   * - ``bus_rst_n``
     - 4 bus_clk cycles
     - The three bus stages clear and evt_out is 0 from the clock edge after
       the synchronizer's second stage falls through edge r5 of the release
       (interface description, Resets at the ports).
   * - ``trst_n``
     - 40 ns
     - The TAP goes to Test-Logic-Reset with IDCODE selected, test mode
       clears, and the BIST request falls (a run in progress aborts).

The core and bus minimums are one cycle for the synchronizer to sample the
low level, one for a first stage that went metastable, one for the second
stage and one for the third, after which every register of the domain is
reset; no pipeline needs more, because every register resets at once. The
TRST minimum covers the asynchronous clear of every TCK-domain register; the
request it clears reaches the core within three core cycles, whatever the
length of the pulse.

After a core reset, ingest drops beats through the first tlast, because the
sender may still hold a beat of a packet that the reset cut. The sender must
begin recovery with a NULL packet, which is dropped as the packet after the
reset, or ignored if no packet was cut. The first beat accepted after release
is the first beat offered at or after the cycle in which spec_tready rises.
A result packet cut by a core reset has no tlast. Its receiver is reset
with the block by the system and drops the partial packet, and the next
result packet starts with its header.
After a bus reset, the first word passed is the one at evt_in at edge r3
of the release, taken by the east neighbour at r6, with the edges counted
as in the interface description (Resets at the ports).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Test mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - all three at speed
   * - ``shift``
     - 1
     - 1
     - every scanned register on ``tck`` at 25 MHz through the clock muxes
   * - ``capture``
     - 1
     - 0
     - each domain on its own clock at its own frequency
   * - ``bist``
     - 0
     - 0
     - all three at speed, macros in BIST access, bus at full traffic

In test mode the reset synchronizers are bypassed, so that a reset port
acts in a capture as the interface description gives (Scan, row "Reset
test"): at once on the registers with an asynchronous reset, and at a
capture pulse of their own clock on the port-facing registers, whose reset
is synchronous. The scanned TCK-domain registers then take ``core_rst_n``,
because ``trst_n`` would also clear test mode.

TAP
---

The instruction register is 4 bits wide and captures 0101. Unused codes
select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0010
     - IDCODE (after reset)
     - 32 bits, 0x35FE0001 in release 2.0; 0x15FE0001 in release 1.2,
       0x25FE0001 in release 1.3
   * - 1000
     - SCAN_CTRL
     - 1 bit: test mode
   * - 1001
     - BIST_CTRL
     - 1 bit: BIST request level
   * - 1010
     - BIST_STATUS
     - 141 bits, read only
   * - 1111
     - BYPASS
     - 1 bit

BIST_STATUS, bit 0 first out of TDO: bit 0 done; bits 1 to 14 fail of macro
0 to 13; then for macro m = 0 to 13 the first failing address in bits
15 + 9m to 23 + 9m (unused upper bits 0). Macros are numbered ``u_ref0`` to
``u_ref7`` (0 to 7), ``u_gram_a0``, ``u_gram_a1``, ``u_gram_b0``,
``u_gram_b1`` (8 to 11), ``u_spec0`` and ``u_spec1`` (12, 13). Address bit a of macro m is bit 15 + 9m + a. Done is 1 from the end of a
completed run while the request stays high. The fail bits and addresses are
0 for a macro without a mismatch, are cleared when a run starts and by a
core reset, and are otherwise held. SCAN_CTRL and BIST_CTRL capture their
current value. tdo_en is high in Shift-IR and Shift-DR, and tdo and tdo_en
are 0 after reset. The IDCODE manufacturer field (bits 11 to 1) is 0 in the
block and is assigned at chip integration.

Memory BIST
-----------

March C- is run with each data background D in turn:
{up or down (w D); up (r D, w ~D); up (r ~D, w D); down (r D, w ~D);
down (r ~D, w D); up or down (r D)}, with every write at full bit mask.
These elements detect cell stuck-at, transition, and inversion, idempotent
and state coupling faults between words, and address-decoder faults, as the
fault-model reference ("Fault models and ATPG basics", memory fault models)
describes them. Coupling between bits of one word needs more backgrounds, so
each memory runs log2(w) + 1 of them: all zeros and the alternating patterns
0101..., 0011..., 00001111... up to halves of the word (5 backgrounds for the
16-bit macros, 7 for the 64-bit macros).

.. list-table::
   :header-rows: 1

   * - Geometry
     - Words
     - Backgrounds
     - Cycles (10 operations a word)
   * - 512x16
     - 512
     - 5
     - 25,600
   * - 64x64
     - 64
     - 7
     - 4,480
   * - 256x16
     - 256
     - 5
     - 12,800

The three sequencers run in parallel, so a run takes about 25,700 core
cycles. A read is compared in the DOUT register, which the function shares.
The first mismatch of a macro sets its fail bit and stores its address.
Loading BIST_CTRL, the run and reading BIST_STATUS fit within 50,000 core
cycles (about 2,000 core cycles of TAP traffic at 25 MHz).

BIST clock gates
----------------

The BIST collars and March sequencers change state only in a BIST run, so
from release 2.0 their clocks are stopped outside one. Each collar and each
sequencer contains one ``sfe_clock_gate`` that clocks all of its registers.
The enable of every gate is the controller's registered ``bist_active``,
taken to the gate with no register between, and the test enable is
``scan_en`` as for the other gates. The controller stays on the core clock,
because it must see the request while the rest is stopped.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Gates
     - Clock
   * - BIST collars (``sfe_bist_collar``), 8 of 39, 4 of 81 and 2 of 37
       registers
     - 710
     - 14, one per collar
     - gated by ``bist_active``
   * - March sequencers (``sfe_bist_march``), 104, 185 and 99 registers
     - 388
     - 3, one per sequencer
     - gated by ``bist_active``
   * - BIST controller (``sfe_bist_ctrl``), besides its request
       synchronizer
     - 15
     - none
     - core clock

Open cycles. ``bist_active`` rises at the edge that enters ACTIVE, together
with ``status_clear``, and falls at the edge that leaves CLEAR, for a
completed run and for an abort alike. The gate is latch-based and passes an
edge only when its enable was high before that edge. The first gated edge
(G) is therefore the one after ``bist_active`` rises, which ends the first
of ACTIVE's two cycles, and the last is the edge at which ``bist_active``
falls. With the controller's windows (ACTIVE 2 cycles, ENTER 2, DRAIN 4,
LEAVE 2, CLEAR 1) and F the edge that enters DRAIN, at which ``march_run``
falls, the gated logic works as follows:

.. list-table::
   :header-rows: 1

   * - Gated edge
     - Controller state
     - Collars and sequencers
   * - G
     - ACTIVE, second cycle
     - ``status_clear`` is high, so the fail bits and first-fail addresses
       clear. The sequencers' operation registers load.
   * - G + 1
     - ENTER, ``bist_enable`` rises
     - The collars' address and data registers load from the operation
       registers.
   * - G + 2
     - ENTER
     - A_BIST_EN rises.
   * - G + 3
     - RUN, ``march_run`` rises
     - none
   * - G + 6
     - RUN
     - First BIST access (A_BIST_MEN).
   * - F
     - DRAIN, ``march_run`` falls
     - none
   * - F + 1
     - DRAIN
     - The sequencers stop and ``finished`` falls. The operation registers
       take their last values.
   * - F + 2
     - DRAIN
     - A_BIST_MEN, A_BIST_WEN and A_BIST_REN are low from here on.
   * - F + 4
     - LEAVE, ``bist_enable`` falls
     - Last compare. The compare pipeline is empty.
   * - F + 5
     - LEAVE
     - A_BIST_EN falls.
   * - F + 6
     - CLEAR
     - none
   * - F + 7
     - IDLE or DONE, ``bist_active`` falls
     - none, last gated edge

An abort in ACTIVE or ENTER enters DRAIN with ``march_run`` still low, and
the rows from F on hold for it too. In the ungated design no register of
the collars and sequencers changes after F + 5, so the gates close with a
margin of two gated edges. The opening has no margin. ``status_clear`` is
high only at G, and a gate opened one edge later would keep the previous
run's fail bits. The own check ``bist_equiv`` compares the gated logic
with the ungated modules and has a bad enable for each end (design review,
DR-26).

Between runs the gates are closed (IDLE, HOLD and DONE). The collars hold
the last run's fail bits and first-fail addresses with the clock stopped,
and the TAP captures them as before, qualified by the synchronized done.
Scan shift opens every gate through ``scan_en``. In capture the gates
follow the ``bist_active`` value shifted into the controller.

Resets in a run. A core reset clears ``bist_active``, which closes the
gates, and it clears without a clock every collar and sequencer register
that has a reset: A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, the fail
bits and first-fail addresses, the sequence registers, the operation
enables and the compare valid pipeline. TRST in functional mode clears the
request in BIST_CTRL. The controller sees the request fall through its
synchronizer and aborts through DRAIN, LEAVE and CLEAR as for any fall of
the request, so the gated logic gets the same seven edges after F. The
collars then hold the aborted run's fail bits, which BIST_STATUS reads as 0
because done stays 0.

Stale values. The registers without a reset keep their values while the
clock is stopped, values from before a core reset included:

* in each collar, ``bist_addr_q`` and ``bist_din_q``;
* in each sequencer, ``op_addr_q``, ``op_data_q``, ``op_background_q``,
  ``op_invert_q``, ``read_addr_1_q`` to ``read_addr_3_q``,
  ``read_background_1_q``, ``read_background_2_q``, ``read_invert_q`` and
  ``compare_data_q``.

The collar registers drive only A_BIST_ADDR and A_BIST_DIN, which the macro
ignores while A_BIST_EN is low. The sequencer registers feed the collar
registers and the compare data, which is not used while ``compare_en`` is
low. A run loads the operation registers at G and the collar registers at
G + 1, before A_BIST_EN rises at G + 2, and the compare registers are loaded
long before the first read reaches the compare. After a run or an abort
these registers hold what they would hold ungated, because none changes
after F + 5. Only a core reset leaves them different from the ungated
design, and only until the next run.

Scan
----

Eight chains, stitched in placement order after global placement, with
lengths within one register of each other. Every register is scanned except
the TAP controller, the instruction register and the test-mode register. A
lockup latch (sg13g2_dllrq_1, RESET_B tied high) sits wherever a chain passes
between clock domains, and no chain ends on a synchronizer's first stage.
Protocol: load SCAN_CTRL with 1 through the TAP, then hold ``trst_n`` high
and TMS low; hold all clocks low while ``scan_en`` changes; shift on
``tck`` with ``scan_en`` 1; capture with ``scan_en`` 0 by one pulse of the
domain's own clock. The chain definition is part of the hand-off.

Memories and their budgets
--------------------------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_ref0`` to ``u_ref7``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - reference bank of lane 0 to 7
   * - ``u_gram_a0``, ``u_gram_a1``, ``u_gram_b0``, ``u_gram_b1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - Gram sets A and B
   * - ``u_spec0``, ``u_spec1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - spectrum ping-pong

The macro area is 620,700 um2. A_DLY is tied to 1 as the datasheet requires.

Read budget. The slow-corner clock to DOUT is 6.25 to 6.39 ns (512x16),
5.15 to 5.29 ns (64x64) and 4.99 to 5.13 ns (256x16). For a bank, 8.333 ns
less 0.25 ns of uncertainty, 6.39 ns with a 5% late derate (6.71 ns) and
about 0.3 ns of scan-flop setup leaves about 1.0 ns for clock skew and the
wire to the DOUT register. Every DOUT therefore enters a register at the
macro's pins with no logic ahead of it, and functional and BIST access are
selected inside the macro by A_BIST_EN.

Hold budget. A_ADDR needs 0.89 ns of hold at the slow corner and 0.36 ns at
the fast one, and A_DIN of the 64x64 macro up to 1.03 ns, while their setup
is negative. A scan flop's clock to Q is about 0.33 ns slow and 0.16 ns
fast, so about 0.6 ns must be added on each of about 1,800 macro inputs.
The input registers stand back from the pins, and the flow repairs hold with
delay cells at both corners (budgeted at about 2,500 cells). Each macro's
A_CLK and A_BIST_CLK share one leaf because Liberty times DOUT from A_CLK
only.

Macro clock. The flow clocks every macro 0.5 ns before the mean arrival at
the core registers at the slow corner (flow/macro_clock.tcl), which gives
each read path that much more time and each macro input that much less hold
to make up. The write paths into the macros had 4.4 ns of setup to spare in
run r07, where the tree builder had instead left the macros 0.2 to 0.8 ns
late, and the hold repair had placed 2,091 delay cells at the tree.

Floorplan
---------

The die is a rectangle of aspect 1.8:1, long east-west, with the core 30 um
inside it. Its size is set so that the standard cells, every register counted
as the scan register sg13g2_sdfrbpq_1 (63.5 um2) that it becomes, and the
macros fill 52% of the core at the start of placement. The floorplan
script derives the size from the synthesized netlist. For the frozen RTL
(run r08) 43,871 cells, of which 7,057 registers, 797,507 um2 of cells and
620,685 um2 of macros give a core of 2,239.20 x 1,217.16 um (322 rows) at
52.03%, and a die of 2,299.68 x 1,277.64 um, that is a die area
(die_area_um2) of 2,938,163 um2. The RTL of runs r06 and r07 gave
2,306.40 x 1,281.42 um.

::

   north  REF0  REF1  SPEC0 [pins] SPEC1  REF2  REF3
          ---- north band: lanes 0-3, ingest under the pin channel ----
   west   [ GRAM_A0 ]    centre gap: bus mid stage    [ GRAM_B0 ]   east
          [ GRAM_A1 ]                                 [ GRAM_B1 ]
          ---- south band: lanes 4-7, update unit, BIST, TAP ----
   south  REF4  REF5       [TAP and scan pins]       REF6  REF7

* Reference and spectrum macros stand flush with the north and south core
  edges with their pins toward the bands, and REF(l+4) lies under REF(l).
* The Gram macros stand back to back, 12 um apart with no rows between
  them, and their pin edges face the bands. A0 and B0 feed lanes 0-3 in the
  north band, A1 and B1 lanes 4-7 in the south band.
* The event bus enters at the west edge, crosses over the Gram rows on
  Metal5, has its mid stage in the centre gap at the die's x centre, and
  leaves at the east edge.
* The update unit, about 170,000 um2 with its scanned storage, sits in the
  south band between REF5 and REF6, beside the TAP and the BIST logic.
* The centre gap (375 um) and the two strips between the Gram rows and the
  core edges (about 150 um each) carry every north-south signal, since the
  macros block Metal1 to Metal4.
* Pins by edge: spectrum stream, core clock and core reset on the north;
  result stream and evt_out on the east; evt_in, bus clock and bus reset on
  the west; TAP and scan on the south.

The first plan had a 120 um corridor between the Gram rows for the bus,
the reconstruction and the packer. In the first routed run the placer put
2,900 cells there, whose nets had to leave the corridor around both rows,
and the global route overflowed by 333 units around them (runs/r05). With
the rows back to back nothing is walled in, and the global route ends with
no overflow (runs/r06).

RTL freeze
----------

The RTL was frozen after the first full pass through sign-off (runs/r06
and r07). Sign-off's RTL check of r07 called for one change (register
names in the March compare pipeline, and a duplicate of the issue address
register), and the RTL is frozen with it, at the commit that the README
names (run r08). The die outline above follows from it and is a goal from
then on. A later RTL change needs a reason from a report, a review or a
failing test, which its commit message gives.

Power
-----

Metal1 followpins, Metal5 straps over every SRAM crossing its Metal4 VDD!,
VDDARRAY! and VSS! (VDDARRAY! joins VDD), TopMetal1 vertical and TopMetal2
horizontal straps. Supply enters at five taps per rail on TopMetal2 along the
north and south edges, three on one edge and two on the other, alternating
VDD and VSS; these are sign-off's sources. TopMetal2 lines keep 5 um apart
where one is wider than 5 um and they run side by side for over 50 um.

IR budget. The limit is 2% of the supply per rail at 1.25 times the peak
draw, which is 1.6% at the workload's own power (19.2 mV at 1.2 V). Supply
current density stays within 70% of the technology LEF's limits at the peak
draw. The peak is the larger of the fitting workload and all-macro BIST with
the event bus at full traffic.

Macro power. The macros' Liberty models give far less power per access than
their datasheets, so the power of every run takes each macro's power from its
datasheet instead. scripts/macro_power.py reads a macro's access rate from
the run's activity: the duty of A_MEN while A_BIST_EN is low, plus the duty
of A_BIST_MEN while it is high. These duties count the accesses exactly,
because the sequencer holds A_MEN low through a BIST run and the collar
raises A_BIST_MEN only inside one. The macro's power is the datasheet's
typical energy per access times the access rate and 120 MHz, plus the
datasheet's typical leakage, which equals Liberty's.

.. list-table:: Datasheet figures (the datasheet of each macro, section Power Characteristics, typical corner)
   :header-rows: 1

   * - Macro
     - Instances
     - Energy per access (pJ), the datasheet's J per toggle
     - Leakage (nW)
     - Accessed every cycle at 120 MHz (mW)
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 8
     - 25.70
     - 99.0
     - 3.08
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4
     - 56.80
     - 49.5
     - 6.82
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 2
     - 20.31
     - 49.5
     - 2.44

The script also takes each macro's Liberty power in the same run from
sign-off's instance power. For each macro type it prints the difference
between the datasheet and Liberty totals, divided by the number of
instances, and sign-off's ``[power]`` table adds this to every instance of
the type (``macro_mw``). The datasheet figure therefore replaces the Liberty
figure, and no macro is counted twice. An adder holds only for the run and window
that it came from, so scripts/check_ir_second.py derives the adders again
from each run and fails where the configured ones leave the macros more than 1%
of the run's power off their datasheet total, and it compares the two runs
at their exact datasheet totals. The datasheets give
typical figures only, so every power, drop and current figure below is an
estimate.

Power windows. Sign-off's power check counts a run's activity over a
window (``from_ns`` to ``to_ns`` in its ``[power]`` table). Each workload is
judged in the window of its highest sustained draw. The testbench's
schedule repeats exactly for its seed, so the windows are given in ns.
scripts/power_windows.py derives them from the locked testbench on the RTL,
with probes on each macro's enables and on the result stream, and fails when
a configured window differs from the derived one.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Core cycles
     - Phase
   * - BIST (``test=bist_power``, seed 8, mode ``bist``)
     - 808.301 to 38,173.473
     - 4,484
     - From the clock edge at which A_BIST_EN rises on the last macro to
       the last BIST access of the 64x64 macros, whose March C- ends first
       (4,480 cycles). Every macro takes a BIST access in the last 4,480
       cycles. The event bus carries the testbench's full random traffic
       throughout.
   * - fitting (``test=workload``, seed 1, mode ``func``)
     - 64,839.073 to 241,931.989
     - 21,252
     - From the first beat of result 0 to that of result 4 of the
       96-iteration pass, four back-to-back pixels of 5,313 cycles. The
       next pixel has no spectrum to load, because the next packet is the
       reference reload, which starts two cycles after result 5.

Each window is guarded by the accesses that define its phase
(scripts/macro_power.py ``--phase``), to within 8 cycles of the window. In
the BIST window every macro's BIST access rate, at least the duty of
A_BIST_MEN plus that of A_BIST_EN less one, must be 1 - 8/N or more over a
window of N cycles. A_BIST_EN alone cannot show a window that ends late,
because the controller holds it high on all 14 macros for the whole of
March C-, while the 64x64 macros stop accessing after 4,480 cycles. In the
fitting window A_BIST_EN must be low, and the access rates must be those of
the pixel schedule at cap 96. A pixel of 1,089 + 44 cap cycles reads every
reference bank 2 x 512 times (19.27%), both macros of its Gram set
32 (cap + 1) times (58.42% for set A and set B together at each macro
position), and the spectrum buffers 2 x 512 times with 256 writes of the
next spectrum (24.09% for the two together). A reference reload or a
starved input therefore moves a rate off the schedule's.

Peak draw. On release 1.2's routed database (run r14's, as ``make final``
rebuilds it), with the datasheet macro power, in run r15 (sign-off's power
and ir checks on each windowed run, scripts/check_current_density.py on
both):

.. list-table::
   :header-rows: 1

   * - Run
     - Macro accesses per cycle
     - Macros, Liberty (mW)
     - Macros, datasheet (mW)
     - Power (mW)
     - Drop VDD, VSS
     - Current density
   * - BIST window
     - every macro 99.91%
     - 42.50
     - 56.76
     - 108.13
     - 0.513%, 0.525%
     - 24.0% (VSS Metal1)
   * - fitting window
     - references 19.27%, Gram 58.42% (set B only), spectrum 24.09%
     - 4.08
     - 13.31
     - 67.59
     - 0.315%, 0.316%
     - 15.0% (VSS Metal1)

The BIST window draws more and is the peak, so it is sign-off's power
workload, with its window and the adders of that window. At 1.25 times its
power it uses 0.64% on ``VDD`` and 0.66% on ``VSS`` of the 2%.
scripts/check_ir_second.py runs the fitting window on a copy of the
configuration with that run's workload, mode, adders and its own window
keys, holds it to the same drop limit and fails if it draws more. It also
fails when sign-off's ``[power]`` has a window and none is given for the
second run, since sign-off's window means nothing in another workload, and
it prints the window that the report states. scripts/check_current_density.py
judges the currents of both windowed runs.

Sign-off's adder is per macro type. In the fitting window only Gram set B
is read, but its power is spread over all four 64x64 macros in the drop
and current maps. Each macro of set B draws about 1.2 mW more there than
the maps show (3.98 mW by its datasheet), and each of set A as much less.
The two spectrum buffers are read at the same rate in this window.

Release 1.2's power goals (clock network 16.0 mW, and 56.0 mW for the
block with the macros at their Liberty figure) were set on the whole
fitting run, so they are judged in a separate call of
scripts/check_ir_second.py with no window, with the adders of the whole run
(own check ``power_goals``). In run r15 the whole fitting run draws
66.01 mW, 15.38 mW in the clock network and 55.40 mW at Liberty macro
power.

Release 1.2 was first signed off with the BIST run averaged over its whole
test (32,953 core cycles), at 69.62 mW with a drop of 0.309% and 0.351%
and a current density of 16.2% (run r14). The all-macro window draws
38.5 mW more.

BIST clock gating. The figures above are from release 1.2's database, on
which the BIST collars and March sequencers were clocked throughout. In
release 2.0 their clock is stopped outside a BIST run, together with their
clock leaves, so that in the fitting workload the controller is the only
BIST logic that is clocked. In run r23, release 2.0 before the gating,
the collars, controller and sequencers drew 5.77 mW of the 67.98 mW fitting
window and 10.50 mW of the 107.82 mW BIST window, with their clock leaves
counted under the clock network. Every gate is open through the BIST
window, so the gating saves nothing at the peak.

Throughput figures
------------------

The workload testbench run prints two figures:

* ``FIGURE pixel_cycles N``: the longest interval, in core cycles, between
  the first beats of consecutive result packets, with the 96-iteration cap,
  threshold 0 and the input never starved. The interval that contains a
  reference reload is left out. Goal: 6,000.
* ``FIGURE iteration_cycles N``: the difference of the steady pixel
  intervals at two caps, divided by the difference of the caps, measured at
  the ports. Goal: 44.

Module boundaries
-----------------

The units meet at these interfaces. Every signal is in the core domain
unless it is named otherwise.

* Ingest to memories: write requests for the spectrum buffers (one 16-bit
  word a cycle), the reference banks (two banks a cycle at one address) and
  the Gram macros (one 32-bit half a cycle with its mask). The sequencer owns
  the macros' functional pins and merges these writes, which the ordering
  rules keep apart from its own reads.
* Ingest to sequencer: per buffer a full flag, tag, Gram set,
  packet-error bit and configuration-valid bit; the sequencer returns a
  release pulse per buffer and an idle flag.
* Ingest to update unit: parameter writes (steps, cap, threshold, shifts,
  and in releases 1.3 and 2.0 the fixed-point stop enable), made only while the
  engine is idle.
* Sequencer to packer: one parallel load of the result, and a busy flag back.
* BIST controller to ingest and sequencer: a hold level (finish the packet,
  accept no header), a quiet flag back (ingest at a packet boundary, buffers
  empty, sequencer idle), an active level during which functional A_MEN must
  be 0, and a one-cycle clear pulse at the end of a run that empties the
  buffers and clears the valid bits.
* Each SRAM wrapper passes the functional and BIST pins straight to the
  macro and holds the DOUT register, whose output both the function and the
  collar read.
