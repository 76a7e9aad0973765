.. ===========================================================================
.. specification.rst : Siaya-COT block specification
.. ===========================================================================

==============================
Siaya-COT block specification
==============================

1 Design
========

Siaya-COT tracks downlink channel occupancy on one NR-U carrier of a
handset modem. For each PDCCH monitoring occasion it takes the soft bits
and DMRS resource elements of one CORESET from the demapper, measures the
DMRS energy of every CCE, decodes up to 16 PDCCH candidates with a list
polar decoder, extracts DCI format 2_0 from a candidate that passes its
CRC, and keeps a slot-format map for each of up to five 20 MHz subbands.
One record per configured subband leaves on the east stream exactly
48,000 ``clk_core`` cycles after the last soft bit of the occasion, and
slots that no occasion reports are reported at their end.

The block is one level, hardened flat on ASAP7, with one clock
(``clk_core``, 900 MHz), one asynchronous reset (``rst_core_n``), nine SRAM
macros and about 50,000 standard cells. The modem carries two copies, one
per unlicensed carrier.

The ports, packets, records and ordering rules are given in the Siaya-COT
interface specification. The bit-exact function of each unit is given in
the Siaya-COT function document, and the units and their internal signals
in the Siaya-COT units and interfaces document.

2 Data flow
===========

Data moves from west to east. Ingress writes the DMRS pairs of an
occasion to DMRS search and its soft bits to a free soft-bit buffer. The
tlast handshake is cycle 0 of the occasion. DMRS search then hands the
per-CCE pass flags and the subband presence to the map engine, which
keeps them with the occasion. Once the previous occasion's report time
has passed, the decoder takes the candidates in list order. For each
candidate that DMRS search did not prune, rate recovery fills the
channel-LLR bank and the list decoder runs. At cycle 46,000 the map
engine applies the first DCI format 2_0 that passed, together with the
burst edges, and at cycle 48,000 - D it reads the current slot's words
for the report. Egress presents the first record at cycle 48,000.

3 Memories
==========

The nine SRAMs are the platform's fakeram views, each behind a wrapper
module. The table gives them at ``LIST_SIZE`` = 4.

.. table:: Memories

   ======================  =================  =====  ======================================================
   Memory                  Macro              Count  Use
   ======================  =================  =====  ======================================================
   Soft-bit buffer A, B    fakeram_256x64     2      Ping-pong, 24 CCEs x 108 soft bits / 12 a word = 216 words
   Channel-LLR bank        fakeregfile_64x64  1      512 LLRs of 8 bits in 64 words, written by rate recovery
   Path LLR bank           fakeregfile_64x64  L      Stages 8 to 3 of one path, 504 LLRs in 63 words
   Occupancy map           fakeram7_256x32    1      Word {slot count mod 32, subband}, section 7.1 of the interface specification
   SFC table               fakeram7_128x64    1      One slot-format combination a word
   ======================  =================  =====  ======================================================

A word of an LLR bank holds the four operand pairs of one processing
element step, so a step is one read and one half-word write under the
write mask. A read of the word that is written in the same cycle takes
the written half from a registered write-through path in the wrapper,
because the macro has no write-to-read arc.

The macros have typical-only Liberty. Sign-off derates them by 10%, and
every figure that rests on them is an estimate. The platform's
simulation models are unusable (two ship none, the register file model
has other ports, and the others OR each write into the stored word), so
the project has its own overwrite models of the four macro types, written
from the LEF pins. They return X on the bits of a read that meets a write
to the same address in the same cycle, and sign-off uses them as the
macro models.

4 Decoder schedule
==================

The decoder is a semi-parallel successive-cancellation list decoder with
L = ``LIST_SIZE`` paths of four processing elements each. A bank step
reads one word through the path's stage pointer, an (L+1):1 crossbar over
the channel bank and all path banks, computes four f or g values and
writes half a word to the path's own bank. The node of size 2 is the leaf
loop, which computes f, the first decision, g with that bit, the second
decision and the partial-sum XOR in one cycle. Survivor selection takes
its own cycle after an information leaf, and every piece of path state in
flip-flops follows the surviving parent in that cycle. Only the
bank-held stages go by pointer.

The worst case is N = 512 with K = 152 at aggregation level 16. Its
budget is given below.

.. table:: Cycle budget of one candidate

   ===================================================  ======
   Step                                                 Cycles
   ===================================================  ======
   Rate recovery, four repetitions                      512
   Stages 9 to 3, 128 cycles each                       896
   Stage 2, one cycle per f and per g phase             256
   Leaf pairs                                           256
   Survivor selection, up to two cycles per info bit    304
   Start, CRC verdict and hand-off                      40
   Total                                                2,264
   ===================================================  ======

Sixteen candidates take at most 36,224 cycles. The deadline rule of the
interface specification, section 6, budgets each candidate at 2,400
cycles and stops decoding at cycle 46,000, so decoding never spills into
the next occasion. With occasions 48,000 cycles apart every candidate is
decoded.

5 Clocking
==========

``clk_core`` is the only clock, at 1,111 ps in mode ``func`` and 10 ns in
mode ``shift`` on the same pin. One tree runs from the pin at the middle
of the north edge. The SRAM clock pins hang on the register tree. Clock
gates for DMRS search, rate recovery, the decoder and the map engine's
datapath are instantiated through the gate wrapper, and gates for
register banks (configuration, frozen masks, partial sums) are inferred by
synthesis. The test enable of every gate is ``scan_en``, and every gate
is enabled while the synchronized reset is asserted.

6 Reset
=======

``rst_core_n`` is asserted asynchronously at the pin and released through
the two-stage synchronizer, whose stages are the only flip-flops with an
asynchronous reset and the only ones outside the scan chains. All other
flip-flops take the synchronized reset synchronously. The minimum
asserted length is 16 cycles, which covers the stages below with margin.

.. table:: Reset stages

   ====================================================  ======
   Stage                                                 Cycles
   ====================================================  ======
   Synchronizer, assertion reaches its output            1
   Clock gates open (gate latch follows the enable)      1
   Reset tree reaches every flip-flop                    1
   Synchronous clear of all state                        1
   Release through the two stages                        2
   ====================================================  ======

After release the map engine clears all 256 map words in 256 cycles, and
``s_axis_tready`` and ``drs_tready`` stay low until it is done.

7 Modes
=======

.. table:: Timing modes

   ======  =======  ==========  ==================================================
   Mode    Period   scan_en     Use
   ======  =======  ==========  ==================================================
   func    1111 ps  0           Functional operation
   shift   10 ns    1           Scan shift through eight chains
   ======  =======  ==========  ==================================================

8 Timing budgets
================

Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV on cells
and nets and 10% on the macros. Every input except ``m_axis_tready`` is
captured by a flip-flop with no logic in front of it, and every output is
driven by a flip-flop. The west stream and the DRS report therefore leave
1,111 - 430 - 33 = 648 ps for wire and setup, and ``m_axis_tready``
leaves 1,111 - 555 - 33 = 523 ps to reach the east slice's load enables.
No combinational path crosses the block.

The leaf loop is single-cycle with no exception and is reported as the
path group ``leaf_loop`` at the slow and the fast corner.
