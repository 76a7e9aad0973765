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
(``clk_core``, 900 MHz, or 1 GHz in the faster speed grade of section 14),
one asynchronous reset (``rst_core_n``), nine SRAM macros and about 50,000
standard cells. The modem carries two copies, one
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
has passed, or at once when that leaves no candidate a budget, the
decoder takes the candidates in list order. For each
candidate that DMRS search did not prune, rate recovery fills the
channel-LLR bank and the list decoder runs. At cycle 46,000 the map
engine applies the first DCI format 2_0 that passed, together with the
burst edges, and at cycle 48,000 - D it reads the current slot's words
for the report. Egress presents the first record at cycle 48,000.

2.1 Map engine
--------------

The occasion table of the map engine holds up to two pending occasions,
one for each soft-bit buffer, with their report timers. The sequencer
owns the single port of the occupancy map and runs one operation on it at
a time. When several operations wait, they are taken in the order of the
table below.

.. table:: Map port order

   ========  ============================================================
   Order     Operation
   ========  ============================================================
   1         Report read
   2         Update sequence already started, which runs to its end
   3         DRS write
   4         Slot end, with its slot report
   5         New update sequence
   ========  ============================================================

The report read must find the port free at cycle 48,000 - D. The occasion
table therefore holds every other operation off the port from 61 cycles
before the read, as seen at the sequencer, and every other operation
takes at most 11 cycles. A DRS request reaches the sequencer two edges
after its transfer at the port, and a slot strobe three edges after its
edge. At the ports, a DRS report that transfers more than 64 cycles
before the read is then in the report, and a slot end more than 64 cycles
before the read does not wait for it (interface specification, sections
7.3 and 8).

A DRS write is addressed to the slot that was current when the report
transferred, which the sequencer latches as the request reaches it. A
slot that an occasion report has read normally gets no slot report at
its end. Any write into it after that read, a DRS write with an effect
or a read-modify-write of an update sequence, clears the slot's reported
flag as the sequencer starts the write, so the slot is reported at its
end and what was written reaches the east stream.

The COT remaining count takes C - n and the symbol index at one instant,
the start of the update, and every later symbol strobe decrements it. A
slot strobe on the update edge then gives the count of one order or the
other.

Each occasion carries its age in slots, counted from its slot n while it
is received and then in the occasion table, and the count saturates. The
difference C - n is therefore never taken modulo the width of a slot
stamp, however long the occasion takes. The low five bits of n address
the ring.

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

The macros have typical-only Liberty. Sign-off derates them by 35%, and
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

4.1 Input bit interleaver
-------------------------

The information bits are decided in interleaved order (function
specification, section 3.1), so the decoder places each decided bit and
adds it to the CRC check as it goes, without a pass after the last leaf.
The table position of the next information bit is the same for every
path, so it is held once, beside the survivor selection and outside the
leaf loop.

- A register of 164 bits marks the table entries still to come. At the
  start of a decode it is loaded with ``PI_MAX(m) >= 164 - K`` for every
  m, and each survivor selection clears its lowest set bit. That bit, in
  one-hot form, is the table entry of the information bit being selected.
- Each path holds a 24-bit syndrome in place of the CRC register, cleared
  at the start of every decode. A selection gives survivor r its parent's
  syndrome, exclusive-ORed with ``R(163 - p)`` of the current entry p
  when the survivor's bit, exclusive-ORed with the entry's RNTI bit, is 1.
  ``R`` is a constant of each entry. The RNTI bit is bit ``163 - p`` of
  ``sfi_rnti`` for the entries 148 to 163 and 0 for the others.
- A shared register starts at the CRC register after the 24 ones and
  takes one zero-input step at each selection, so after the last one it
  holds ``C(K)``. A path passes when its syndrome equals it.
- Each path holds 128 payload bits at index ``p - 12`` for an entry p
  below 140. The one-hot entry is the write select, with its bits
  permuted by the table, so no address is decoded. The hand-off shifts
  the chosen path's payload down by ``152 - K`` into a(0) to a(A-1),
  with zeros above A.
- A selection that finds the register empty, a register that is not empty
  after the last selection, or a k outside 36 to 152 fails the candidate
  (interface specification, section 3.5).

The lowest set bit, the write select and the constant select are
single-cycle paths from the remaining register, with no timing exception.
The entry's ``R`` constant and RNTI bit are registered one cycle ahead of
the selection that uses them; this holds because a selection never comes
in the cycle after a decode start or another selection, which an
assertion in the interleaver unit and a count in the decoder unit bench
check on every run. The choice of the final path and its pass flag are
registered at the end of the decode, so the verdict cycle only selects
and shifts the payload. The selection step, its one-cycle survivor copy
and the leaf loop keep their cycles, so the decode keeps the cycle counts
of the budget above. A trial synthesis of the
change at 1,111 ps gave 2,465 more cells, 180 of them flip-flops, and
about 311 um2 more area with scan flip-flops, which raises the
utilization at the fixed outline by about 1.4 points. The per-path
payload and syndrome flip-flops stay at 128 + 24.

5 Clocking
==========

``clk_core`` is the only clock, at 1,111 ps in mode ``func`` (1,000 ps in
the 1 GHz grade) and 10 ns in mode ``shift`` on the same pin. One tree runs from the pin at the middle
of the north edge. Clock gates for DMRS search, rate recovery, the decoder
and the map engine's datapath are instantiated through the gate wrapper,
and gates for register banks (configuration, frozen masks, partial sums)
are inferred by synthesis. Each SRAM has a gate of its own in its wrapper
(section 5.1). The test enable of every gate is ``scan_en``. Every gate
but the SRAM gates is enabled while the synchronized reset is asserted.

5.1 SRAM clock gates
--------------------

The macros' timing and power views charge every clock edge alike, whether
``ce_in`` is high or not. In release 1.1 the soft-bit buffers were
clocked in every cycle, and the other macros in every cycle of their
unit's gate, so the macros drew nearly full power while idle (section 12).
Each SRAM wrapper therefore holds one gate, through the gate wrapper, that
divides ``clk_core`` and is enabled exactly in the cycles in which the
macro is accessed. Its enable is the access enable of the wrapper, ANDed
with the enable of the unit gate that clocks the logic driving it. One
gate thus gives the macro the edges that a gate behind the unit's gate
would, and the macro clock can be taken anywhere in the register tree.
The enables are listed in the table below.

.. table:: SRAM gate enables

   ======================  ============================================  ================================
   Memory                  Access enable                                 Unit enable
   ======================  ============================================  ================================
   Soft-bit buffer A, B    Own write, or read of the selected buffer     None (clk_core)
   Channel-LLR bank        Root read or rate-recovery write              Decoder gate enable
   Path LLR bank           Path read or bank-step write                  Decoder gate enable
   Occupancy map           ``map_ce`` of the sequencer                   Map engine datapath enable
   SFC table               Configuration write or update read            Map engine datapath enable
   ======================  ============================================  ================================

Every access enable is a flip-flop output or a small decode of one: the
ingress write strobe, the rate-recovery read and write strobes, the
decoder's read strobe and bank-step write, the configuration write, and
the sequencer's state. The unit enables are those of the unit gates. A
macro keeps ``ce_in``, ``we_in`` and its address as before, so it sees
the same inputs at every edge that it still gets, and between accesses it
holds its read data. A read in the first cycle after an idle stretch
therefore returns the addressed word, and read data stays valid until the
macro's next access. Each soft-bit buffer has its own gate, so the
ping-pong switch between them changes only which gate opens.

The gate is placed beside the macro's clock pins and drives them through
a clock buffer, as the macro buffer of release 1.1 did (a gate alone left
the LLR banks' two clock pins at 121 ps of slew at the slow corner). It
takes its clock from the nearest branch of the tree with which the macro
clock leads the nearest register leaf by 50 to 70 ps at the fast corner,
or else by the least lead over 50 ps, and the tree stage stops if no
branch does. A branch more than 50 um away feeds the gate through a
repeater halfway, since the wire alone took the gate's clock slew to
99 ps. The macro inputs need 50 ps of hold after the edge, which the
macro derate does not scale, so a macro clocked with its registers needed
hold cells on every data, address and mask pin. The registers that drive
a macro sit behind unit gates and arrive later than that leaf, so against
them the lead is larger. In run route-8 the register of each macro's
worst hold path was clocked 75 to 105 ps after the macro at the fast
corner, and that of its worst setup path 151 to 247 ps after it at the
slow corner. The lead moves time between the SRAM paths as follows:

* Register to macro input (``ce_in``, ``we_in``, address, data, mask):
  setup loses the lead at the slow corner, hold gains it at the fast one.
* Macro output to register: setup gains the lead, hold loses it against a
  clock-to-output of 218 ps.
* Gate enable: the gate needs its enable before its own clock edge, which
  is the lead plus the gate's delay ahead of the registers, so an enable
  path has that much less time than a register input.

The table gives the gated clocks at the macro pins and the worst slack
of the macro inputs in run route-8, with extracted parasitics.

.. table:: Gated clocks and macro inputs (run route-8)

   ======================  ================  ================  ================
   Memory                  Clock latency     Input setup at    Input hold at
                           SS / FF (ps)      SS (ps)           FF (ps)
   ======================  ================  ================  ================
   Soft-bit buffer A       198.2 / 102.9     +302.4            +66.8
   Soft-bit buffer B       195.2 / 100.5     +438.1            +50.2
   Channel-LLR bank        170.7 / 86.6      +557.3            +65.0
   Path LLR bank 0 to 3    207.4 to 221.9    +30.8 to +46.5    +41.6 to +74.6
                           / 105.9 to 112.5
   Occupancy map           196.8 / 101.9     +298.5            +51.6
   SFC table               217.9 / 111.3     +586.5            +27.3
   ======================  ================  ================  ================

The path banks' write data, which the processing elements compute from
the registered operands of a bank step, have the least setup slack of
the macro inputs, and in the flow's report path bank 3's is the block's
worst setup path (+30.8 ps, against +36.1 ps on the carry chain of DMRS
search). The sign-off, on its own extraction, puts that carry chain
first, at +42.0 ps. At the slow corner the gates' clock pins have at most
25.6 ps of slew but the channel bank's gate, 64.5 ps on the net of the
decoder's unit gate, and the macros' clock pins at most 50.1 ps.

The leaf loop runs from and to the leaf unit's registers. It passes
through no macro and no gate enable, so the gates do not touch it.

In mode ``shift`` the test enable opens every SRAM gate, as it opens every
other gate, so the shift clock reaches the macros as it did in release
1.1. The macros are in no chain. They take whatever accesses the shifting
enables make, and their contents are not kept across a shift. When
``scan_en`` falls, each gate follows its enable from the next edge.

The SRAM gates hold open for no reset of their own: their enables carry
the reset only through the unit enables of the decoder and the map
engine, and the access enables are cleared by the synchronous reset. An
access whose enable is high when reset is asserted still takes place at
the first reset edge, as in release 1.1. From then on the macros see no
edge in reset, except the occupancy map. The sequencer's reset state is
its clear state, which writes zeros to word 0 in each reset cycle, as in
release 1.1, and clears all 256 words after release. The four-state reset
check holds each SRAM gate's enable to a known value in reset and every
other gate to open.

6 Reset
=======

``rst_core_n`` is asserted asynchronously at the pin and released through
a two-stage synchronizer. A second synchronizer of the same kind serves
the ready outputs alone. The four stages are the only flip-flops with an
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

``s_axis_tready`` and ``drs_tready`` are gated by the output of a second
two-stage synchronizer, which drives only those two gates and is set
asynchronously when ``rst_core_n`` falls. Both are low at every edge at
which ``rst_core_n`` is low, provided that it fell at least 800 ps before
that edge. A fall closer to the edge is seen at
the next edge. No west beat or DRS report can therefore transfer at an
edge at which the logic behind it takes the reset, and the source holds
it until the clear is done. The registers still take the reset
synchronously.

After release the map engine clears all 256 map words in 256 cycles, and
``s_axis_tready`` and ``drs_tready`` stay low until it is done.

7 Modes
=======

.. table:: Timing modes

   ======  =======  ==========  ==================================================
   Mode    Period   scan_en     Use
   ======  =======  ==========  ==================================================
   func    1111 ps  0           Functional operation
   shift   10 ns    Free        Scan shift through eight chains, and the exit from it
   ======  =======  ==========  ==================================================

Mode func holds ``scan_en`` at 0 by case analysis. Mode shift leaves it
free, with the scan ports' budget of 2,000 ps, so that the shift with
``scan_en`` high, the fall of ``scan_en`` into every scan flip-flop's
enable and every clock gate's test pin, and the capture that follows are
all timed at 100 MHz. The functional ports carry no data in that mode.

8 Timing budgets
================

Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV on cells
and nets and 35% on the macros. Every input except ``m_axis_tready`` is
captured by a flip-flop with no logic in front of it. The west stream and
the DRS report therefore leave 1,111 - 430 - 33 = 648 ps for wire and
setup, and ``m_axis_tready`` leaves 1,111 - 555 - 33 = 523 ps to reach
the east slice's load enables (537 and 412 ps in the 1 GHz grade,
section 14.1). ``s_axis_tvalid`` and ``s_axis_tuser[7:2]`` also reach the
``s_axis_tready`` flip-flop through the gates of the ready rule
(interface specification, section 3.9), within the same budget.

Every output is driven by a flip-flop. ``s_axis_tready`` and
``drs_tready`` are also gated by their own reset synchronizer (section
6), whose asynchronous set makes a path from ``rst_core_n`` to both. That
path is bounded to 800 ps with the clock latency ignored, their 430 ps
output budget counted in, and the bound is the same in both grades. The
timer times it through the set pin only with preset and clear arcs
enabled, which the constraints do. No
other combinational path crosses the block.

The leaf loop is single-cycle with no exception and is reported as the
path group ``leaf_loop`` at the slow and the fast corner.

9 Verification
==============

The reference model (``model/siaya_model``) is written from this
specification and the function document, and every case of the
top-level testbench is generated from it: the stimulus events and the
expected east records, bit-exact except the measured ``decode_cycles``
field. The testbench is written from the interface specification alone,
plays a case on the ports and checks every record in order, the stream
rules, the reset behaviour and the latency. The cases are listed in the
table below, each with the fault that it covers.

.. table:: Testbench runs

   ================  ==========================================================
   Run               Covers
   ================  ==========================================================
   workload          Two occasions of 16 candidates, 48,000 cycles apart; latency
                     exactly 48,000, longest decode, counts for power
   basic             Repetition, puncturing and shortening, N = 64 to 512
   close_occasions   Occasions closer than the decode budget, abandoned candidates,
                     tiny CORESETs offered right after a tlast
   early_tlast       The occasions of close_occasions, then tlast beats that would
                     reach the west slice before the block could take them
                     (section 16)
   backpressure      Random east ready, a dropped report and the overflow flag
   reset             Random start, resets of 16 cycles in mid-occasion and
                     mid-report, first access after each reset
   map_ring          More than 32 slots, a COT of 1,120 symbols, slot reports, a
                     slot strobe during a report
   config_order      Configuration against pending occasions, abort of a partial
                     occasion, a one-word packet taken into the west slice
                     while an occasion awaits its map update
   list_clones       Codewords that only the list of four decodes, clones across
                     path slots
   late_occasion     Slot tags of earlier slots, first slot format discarded
   dmrs_handover     DMRS of the next occasion during decoding
   drs_burst         DRS reports around report reads, burst edges
   edge_values       A CCE alone in its subband, an energy at the threshold,
                     reserved slot formats, an occasion without DCI, K = 36,
                     41 and 152, candidates whose k or mask count is out of
                     rule
   ================  ==========================================================

The workload run prints the figures that the limits read.

.. table:: Workload figures

   ==================================  =====================================  ==========
   Figure                              Meaning                                Bound
   ==================================  =====================================  ==========
   report_latency_min_cycles           Shortest tlast to first record         48,000
   report_latency_max_cycles           Longest tlast to first record          48,000
   decode_max_cycles                   Longest candidate, rate recovery to    2,400
                                       CRC verdict                            at most
   occasions                           Occasions reported                     at least 2
   candidates                          Candidates decoded                     at least 32
   ==================================  =====================================  ==========

Unit testbenches under ``tests/unit`` check each unit against the model
(decoder at L = 2, 3 and 4, rate recovery, DMRS search, map engine and
egress) and the macro wrappers against the overwrite behaviour.

10 Floorplan
============

The outline is fixed and does not follow the netlist, so a change of the
RTL moves neither the macros nor the power grid. The core lies on the
site grid with its long axis from west to east. The floorplan stage stops
on a setting that is off the site grid, and it prints the utilization
that the current netlist gives on the fixed core.

.. table:: Outline

   ============  ======================  ==============================================
   Item          Value                   Derivation
   ============  ======================  ==============================================
   Core          178.794 x 127.98 um     3,311 sites of 0.054 um, 474 rows of 0.27 um
   Die           180.954 x 130.14 um     Core plus 1.08 um on each side
   Utilization   54.9% after placement   Cells, taps and macros over the core, run
                                         route-4 (54.8% in run place-1)
   ============  ======================  ==============================================

The outline was derived once, from the netlist frozen with the RTL at
commit 362ec26. Its standard cells at ``LIST_SIZE`` = 4 take 8,837 um2
with every flip-flop counted as its scan twin, and the nine macros take
3,287 um2. At a starting utilization of 53% they need 22,875 um2, which
at an aspect of 1.4:1 rounds up to whole rows and sites, a core of
22,882 um2. A change to the outline, or to the RTL, needs a reason from a
report or a failing test.

The core is cut into three bands along the data flow. The band edges are
fixed shares of the core width (0.321 and 0.833), so that each band's
cell density stays near 50% once the macros and their halos are taken
out.

.. table:: Bands

   ========  ===============  ==================================================
   Band      x (um)           Contents
   ========  ===============  ==================================================
   West      0 to 57.4        Ingress, DMRS search, timebase, configuration,
                              soft-bit buffers A and B in one column against the
                              north and south edges with pins east, rate recovery
   Decoder   57.4 to 148.9    Channel bank and path banks 0 and 1 in a column
                              with pins east, path banks 2 and 3 in a column with
                              pins west, processing elements, leaf units,
                              survivor selection, partial sums
   East      148.9 to 178.8   Map engine, occupancy map and SFC table against the
                              east edge with pins west, egress
   ========  ===============  ==================================================

The fakeram pins lie on one vertical edge on M4, so every macro is placed
R0 or MY with its pins toward the logic that it serves. Macros keep a halo
of 2 um and channels of at least 5 um, and row pieces narrower than 5 um
between macros are left empty as routing channels. Taps stand at most
25 um apart. The west stream, DRS report and timing strobe pins lie on the
west edge, the east stream on the east edge, the scan ports on the south
edge, and ``clk_core`` and ``rst_core_n`` at the middle of the north edge.
Signals route on M1 to M7.

10.1 Signal pins
----------------

The 183 west and east signal pins are placed by the floorplan stage at
fixed positions, so the abstract does not change with the netlist. Each
interface is one contiguous group on M4, the kit's horizontal pin layer,
with its ports in dictionary order of their names from south to north:
every bus runs in bit order from bit 0, and the single-bit ports follow
it in the order of their names (for the west stream ``tdata[0..63]``,
``tlast``, ``tready``, ``tuser[0..7]``, ``tvalid``). The stage finds the
ports of a group by query, stops if a group matches no port or a position
is off the M4 track grid, and stops if any signal port is left without a
pin. Clock, reset and scan pins stay where section 10 places them.

The pitch is 0.192 um, four M4 tracks. It leaves three free tracks
between two pins, so the router can leave each pin on M4 or drop to M3
without blocking its neighbours, and the widest group, 75 pins, takes
14.2 um of the 130 um edge.

The spans follow where the registers sit. A placement of the netlist of
this release with the pins left to the pin placer (run pins-0) was read
by ``scripts/pin_spans.tcl``, which follows each port through buffers to
the flip-flops that it meets first. Each group is centred on the median y
of those flip-flops and rounded down to the track grid. The three west
groups then abut or stand apart without overlap, so none was moved.

.. table:: Signal pin groups (placement of run pins-0)

   ==========  =====  =====  ==========  ===============  ======  ==================
   Group       Edge   Pins   Registers   Registers y      Median  Pins y (um)
                                         (um)             y (um)
   ==========  =====  =====  ==========  ===============  ======  ==================
   s_axis_*    west   75     75          21.7 to 52.0     34.4    27.276 to 41.484
   tim_*       west   7      7           40.4 to 43.3     42.3    41.676 to 42.828
   drs_*       west   34     6           45.0 to 49.3     47.1    43.932 to 50.268
   m_axis_*    east   67     66          38.2 to 73.3     55.5    49.116 to 61.788
   ==========  =====  =====  ==========  ===============  ======  ==================

The DRS report meets six flip-flops, for ``drs_tdata[3:0]``, ``drs_tvalid``
and ``drs_tready``: its other 28 data bits are not read, and they keep
their place in the group so that the bus stays in bit order. The
flip-flops of the strobes and the DRS report sit at x of about 114 and
137 um, beside the timebase and map engine that they serve, so their
pins lie at the y of those flip-flops and the wire crosses the west band.

The plan was judged at placement and global route against run pins-0,
with the same netlist and settings (runs record pins). After the tree
the worst setup and hold slack were equal within 0.1 ps; at global route
the worst setup slack was 10.7 ps lower, on a path inside DMRS search
that no port touches, and every port path kept at least 94 ps of setup
and 15 ps of hold slack. No span was moved.

11 Power grid
=============

M1 and M2 carry follow-pin rails. Vertical straps on M9 are the block's
supply pins, and horizontal straps on M8 join them. No strap uses M3 to M7
outside the SRAM grids, where straps on M5 to M7 carry the macros' M4
supply pins up to the M8 mesh.

The static drop is limited to 2% of 0.7 V, 14 mV per rail. The grid was
sized for 40 mW of cell power, about 2.3 times a first estimate of 17 mW
at the typical corner, plus 10.5 mW for the macros (1.5 mW for each
256-word macro and 1.0 mW for each smaller one). That is about 3.0 uA/um2
of core, or 1.6 uA per um of each VDD rail.

.. table:: Grid and drop estimate

   ======================  ================  ===========================================
   Element                 Size              Drop
   ======================  ================  ===========================================
   M1 and M2 rails         0.018 um, every   i r P^2 / 8 with r = 27.9 ohm/um and
                           row               P = 10 um: 0.6 mV
   Via stacks M2 to M9     Two cuts a level  About 40 ohm at 16 uA: 0.6 mV
   M9 straps               1.2 um, 10 um     Fed along their length as block pins
                           pitch each
   M8 straps               0.12 um, every    1.5 mW macro, 2.1 mA lumped: 2.3 mV
                           ten rows
   SRAM grids              M5 to M7 at       Under 1 mV
                           4.32 um
   Worst estimate                            About 3.5 mV, 0.5%
   ======================  ================  ===========================================

The drop budget alone would allow an M9 pitch of about 30 um. The pitch of
10 um is set so that both supplies reach every row piece between the
macros. The M8 straps are narrow and run midway between two rails,
because a wider strap would cover the via stacks of the other supply.

12 Power
========

Power is judged at the typical corner on the workload run (section 9),
with the activity of the final netlist. For each macro the sign-off adds
the figure of its power settings (1.5 mW for each 256-word macro, 1.0 mW
for each smaller one) to what its Liberty view gives. In release 1.1
(run clean-2) the block drew 22.32 mW, 19.35 mW of it in the nine macros,
and the macro group exceeded the sum of the nine macros' own rows by
exactly those 10.50 mW, although seven of the macros were clocked in only
7% to 23% of the cycles. The added figure is therefore taken as flat.

12.1 Access cycles
------------------

The accesses of each macro were counted in the workload run of the RTL
(421,164 cycles, 421,145 of them after reset), by a monitor bound to the
testbench (``tests/power``). Release 1.1 clocked the soft-bit buffers in
every cycle, the map engine's macros in 22.9% of the cycles and the LLR
banks in 7.2%.

.. table:: Macro accesses in the workload run

   ======================  ======  ======  =======  ===============  ==========
   Memory                  Reads   Writes  Access   Edges in 1.1     Access per
                                           cycles                    cycle
   ======================  ======  ======  =======  ===============  ==========
   Soft-bit buffer A       1,836   216     2,052    421,145          0.00487
   Soft-bit buffer B       1,836   216     2,052    421,145          0.00487
   Occupancy map           40      286     326      96,407           0.00077
   SFC table               2       128     130      96,407           0.00031
   Channel-LLR bank        2,048   1,024   3,072    30,166           0.00729
   Path LLR bank (each)    10,752  10,752  13,696   30,166           0.0325
   ======================  ======  ======  =======  ===============  ==========

A bank step reads and writes in one cycle, so a path bank's accesses are
fewer than its reads and writes together.

12.2 Expected power
-------------------

Each macro's Liberty view charges 1.345 pJ for each clock edge, and
0.129 mW of leakage. From the edges of release 1.1 this reproduces the
nine macros' rows of run clean-2 to within 0.1%. With edges only in
access cycles the expectation is as follows.

.. table:: Expected macro power at the workload (mW)

   ======================  ============  ===========  ========  ========
   Memory                  1.1 internal  Gated        Added     Saving
                                         internal     figure
   ======================  ============  ===========  ========  ========
   Soft-bit buffer (each)  2.421         0.012        1.5       2.409
   Occupancy map           0.554         0.002        1.5       0.553
   SFC table               0.554         0.001        1.0       0.554
   Channel-LLR bank        0.347         0.035        1.0       0.312
   Path LLR bank (each)    0.347         0.158        1.0       0.190
   ======================  ============  ===========  ========  ========

Gating saves 7.0 mW, so the block is expected at about 15.3 mW. Run
route-8 measured 15.20 mW, the nine macros' own rows 1.86 mW of it. The
target for this release is 11.0 mW, half of release 1.1. It cannot be
reached by gating, nor by any other change to the logic: the added macro
figures (10.50 mW) and the macros' leakage (1.16 mW) alone come to
11.66 mW. With the 2.97 mW of release 1.1 outside the macros the floor is
14.63 mW. The figures are estimates, since the macro views are typical
only.

13 Scan
=======

Every flip-flop but the four reset synchronizer stages is swapped for its
scan twin after the floorplan, and the scan flip-flops are stitched into
eight chains of equal length (within one flip-flop) after the first
global placement, by location: each chain takes a strip of the core from
west to east and has both ends near its scan ports on the south edge. A
scan flip-flop shifts from ``QN`` to the next ``SI``.

Once the clock tree is built, the flip-flops between the chain ends are
put in the tree's depth-first order and dealt out to the chains from west
to east, each chain keeping its length and both its ends. At each net of
the tree the subtrees come first, nearest first, and the flip-flops on the
net itself last, so that consecutive flip-flops share all of the tree but
its last branches and a hop between levels goes from a later clock arrival
to an earlier one. The stage then traces every chain from its scan input
and stops if a chain differs from the new order.

The order leaves hops of three kinds: within one leaf, which share all of
the tree, between the subtrees of one net, whose clocks arrive within
about 1 ps of each other, and from a subtree to the flip-flops of the net
above it, which arrive earlier. At the tree of run gates-1 no scan hop
had negative hold slack at the fast corner in mode ``shift``, so no hop
needs a lock-up latch, and none is used. The hold cells that release 1.1
put on scan inputs came from the margin of hold repair, 15 ps after the
tree and 10 ps after global route, against hops of 4 to 15 ps. Both
margins are 5 ps in this release. Between the tree and the routed
extraction of release 1.1 the hold slack of the scan inputs moved by
-2.5 ps at the 1st percentile, and that of the other register inputs by
-3.7 ps, and the repair stage still repairs hold to 5 ps on the extracted
routes.

.. table:: Hold cells by the pins that they delay (final layout)

   ======================  ==============  ==============
   Pins                    Release 1.1     Run route-8
                           (clean-2)
   ======================  ==============  ==============
   Scan inputs             1,421           115
   Other register inputs   607             625
   SRAM inputs             1,180           0
   Other                   20              43
   Total                   3,228           783
   ======================  ==============  ==============

Of the cells on the other register inputs, 299 serve the west stream's
input registers, whose input delay of 0 ps at the fast corner is the
specification's limit, and 287 serve registers of the map engine. The chains' flip-flop to flip-flop distance is
30.7 mm against 35.0 mm in release 1.1, with 1,471 hops between leaves
against 1,678.

The exit from shift is timed in mode shift since release 1.4: ``scan_en``
is an input with the scan ports' budget there, and its buffer tree reaches
11,433 scan enables and the test pins of 1,337 clock gates (run base-2).
Release 1.3 held it at 1 by case analysis in mode shift, so that no path
of it was timed.

14 Speed grades
===============

The block is sold in two speed grades from one layout: the same GDS,
abstract and netlist. The 900 MHz grade is the primary one and holds every
limit of the requirements. The 1 GHz grade serves the modem's faster
product. The grades differ only in the functional period. Uncertainty,
on-chip variation, the macro derate, the shift clock and every port budget
are the same in picoseconds, because the demapper, the timing unit and the
scheduler sit where they are.

.. table:: Speed grades

   =========  ===========  ===============================  ===========================
   Grade      Period       Sign-off configuration           Mode func constraints
   =========  ===========  ===============================  ===========================
   900 MHz    1,111 ps     ``siaya_cot`` (primary)          ``siaya_cot_func.sdc``
   1 GHz      1,000 ps     ``siaya_cot_1ghz``               ``siaya_cot_1ghz_func.sdc``
   =========  ===========  ===============================  ===========================

Both grades share the mode shift constraints, which bound the reset to the
shorter period. The 1 GHz grade's design description, func constraints and
sign-off configuration are written from the primary grade's by a script,
and a check fails when a committed copy differs from what it writes.

14.1 Budgets
------------

Both grades derate the macros by 35%, early and late, because their views
are typical only and the kit's own cells are 1.31 to 1.42 times slower at
SS than at TT. A read's clock-to-output was signed off 46 to 70 ps
optimistic under the earlier 10%. At 1 GHz the west stream and the DRS
report leave 1,000 - 430 - 33 = 537 ps for wire and setup, and
``m_axis_tready`` leaves 1,000 - 555 - 33 = 412 ps to reach the east
slice's load enables (648 and 523 ps at 900 MHz). That enable is a clock
gate's, whose clock arrives about 100 ps before the mean register arrival
that the budget counts from, so the room is about 310 ps less the gate's
setup time. The macros' setup checks are derated late by 35% too, since a
typical-only view's setup time would grow alike. Their hold checks keep
the view's 50 ps, because an early derate would shorten them.

Power is judged at the typical corner on the workload run, with the
period of the grade. The sign-off adds the macro figures at all times
(10.50 mW at 900 MHz, 11.67 mW at 1 GHz), whatever the design does, so
the power targets are set on what lies above them.

.. table:: Power targets of release 1.3 (mW)

   =========  ==============  ============  ==========  =======================================
   Grade      Macro figures   Above them    In all      Basis
   =========  ==============  ============  ==========  =======================================
   900 MHz    10.50           5.17          15.67       Release 1.2's 4.70 plus 10%
   1 GHz      11.67           5.59          17.26       1.2's dynamic power at 1 GHz with its
                                                        leakage kept (5.08), plus 10%
   =========  ==============  ============  ==========  =======================================

The 900 MHz bound is the one that binds the layout. Cell area is held to
10,500 um2 (release 1.2: 10,011 um2), SLVT cells to 32%, hold cells to
1,000 and routed wire to 484,277 um.

14.2 Release 1.2 at 1 GHz
-------------------------

The final layout of release 1.2 (run route-8) was timed again by the
sign-off under the release 1.3 constraints (run grade-0). At 900 MHz the
worst setup at SS and hold at FF stayed at +42.0 and +7.7 ps, but every
macro read arc grew by 54.5 ps: the worst SRAM read fell from 573.6 to
519.1 ps, and the occupancy map's read hold at SS from +70.4 to +15.9 ps,
now the block's worst hold at SS. At 1 GHz setup failed
at 608 endpoints, by -69.0 ps at worst. The failing paths fall into the
classes below. Skew is the capture minus the launch clock network delay
on the class's worst path, before the reconvergence credit.

.. table:: Setup at SS at 1 GHz, release 1.2 layout (run grade-0)

   =====================================  =========  ===========  ==========
   Class                                  Failing    Worst (ps)   Skew (ps)
   =====================================  =========  ===========  ==========
   Leaf loop                              103        -61.8        -57.3
   SRAM reads                             0          +408.1       +58.9
   SRAM writes                            254        -66.1        -135.0
   DMRS carry chain                       8          -69.0        -47.2
   ``m_axis_tready`` into the east slice  0          +13.7        -97.7
   Other ports                            0          +116.5       -51.4
   Clock gate enables                     0          +115.0       -91.8
   Other register paths                   243        -67.2        -58.4
   =====================================  =========  ===========  ==========

The SRAM writes carry the lead of the SRAM gates (section 5.1): path bank
3's write data is launched 320 ps after the clock edge at SS and captured
at the macro at 185 ps. The other classes miss by about the 111 ps that
the faster clock takes from release 1.2's margin of some 42 to 50 ps.

14.3 Plan
---------

The faster grade is closed in the layout, with no timing exception and no
change to the RTL. The steps are taken in this order, each only as far as
the paths of the previous one show a need.

1. Placement and every repair stage work to the 1 GHz constraints. The
   900 MHz grade's timing checks are the same paths with 111 ps more,
   but its other bounds (power, cell area, routed wire, hold cells) are
   its own, and every trial is judged on them as well as on slack.
   Repair sizes cells and swaps them to SLVT where a path needs it.
   Expected gain: the 70 ps that the classes miss by, at 1 to 2% more
   cell area.
2. SLVT cells stay within 32% of the cells, counted by the own check, and
   the power check of both grades runs on each trial, since the 900 MHz
   bound leaves only 0.47 mW over release 1.2.
3. The SRAM gates keep their lead of 50 to 70 ps over the nearest leaf at
   FF, because the macro inputs need 50 ps of hold after the edge, and the
   map reads keep positive hold at SS. Should repair leave SRAM writes
   failing, ``MACRO_CLOCK_LEAD`` would be lowered, bounded by the measured
   input hold at FF and read hold at SS. At SS the lead is about 1.93
   times that at FF.
4. Useful skew and placement bounds only for a class that repair leaves
   failing: a delay on the capture leaf of the leaf loop or the DMRS
   energy registers, and a region for DMRS search beside its
   configuration registers.
5. A change to the RTL only where a path report shows that nothing else
   closes it. It must keep the function, pass the locked testbench
   unchanged, stay cycle-exact at the ports and keep the leaf loop
   single-cycle.

The review of this plan, its findings and the runs that cover them are
given in the design review document.

14.4 Result
-----------

Step 1 closed both grades' timing in the first layout (run grade-1): at
1 GHz setup +38.2 ps at SS and hold +7.9 ps at FF, with 4,429 SLVT cells
(6.8%) against 2,888, power 15.31 mW at 900 MHz and 16.87 mW at 1 GHz.
Its routed wire, 487,074 um, broke the 900 MHz grade's bound of
484,277 um. Synthesis had mapped for 1 GHz too, which gave 951 more cells
and 2.8% more wire at placement. With synthesis mapping for the primary
grade and placement and repair at 1 GHz (run grade-3), the global route
took 596,032 um against 633,881 um and closed at 1 GHz with +21.4 ps in
the flow's estimate. Lowering the repair margins instead (grade-2) saved
only 2.3%. The same netlist family still placed 4% apart between two
nearly equal netlists (route-10), so the placement density went from 0.62
to 0.66, which took 5.5% off the global route (grade-5). The final layout
(runs route-11 and clean-4) routed 459,541 um and closed at 1 GHz with
+29.6 ps of setup at SS (the ``m_axis_tready`` class) and +8.2 ps of hold
at FF, with 5,344 SLVT cells (8.4%), 15.44 mW at 900 MHz and 17.01 mW at
1 GHz. Steps 3 to 5 were not needed.

15 Spare cells
==============

Since release 1.4 the layout carries clusters of spare gates, so that a
functional change after tape-out can be made in the metal layers alone.
Each cluster holds eleven gates and one tie cell. The tie cell's output holds every
input of the cluster low, and the gate outputs are left open. The cells
are of the LVT flavour, which holds most of the cell area because every
flip-flop is LVT, and each is the smallest cell of its function outside
the placement's don't-use list. No flip-flop is spared.

The cells of one cluster are listed below.

.. table:: Cluster

   ========  =======================  =====  ==========
   Function  Cell                     Count  Area (um2)
   ========  =======================  =====  ==========
   INV       ``INVx1_ASAP7_75t_L``        2       0.087
   BUF       ``BUFx2_ASAP7_75t_L``        2       0.146
   NAND2     ``NAND2x1_ASAP7_75t_L``      2       0.175
   NOR2      ``NOR2x1_ASAP7_75t_L``       2       0.175
   AOI21     ``AOI21x1_ASAP7_75t_L``      1       0.117
   OAI21     ``OAI21x1_ASAP7_75t_L``      1       0.117
   XOR2      ``XOR2x2_ASAP7_75t_L``       1       0.160
   TIELO     ``TIELOx1_ASAP7_75t_L``      1       0.044
   Total                                 12       1.021
   ========  =======================  =====  ==========

The XOR2 gate is the x2 cell because it is smaller than the x1 cell.
A cluster takes two rows and is 1.9 um wide. No function of the cluster
needs its inputs high, so no TIEHI cell is used.

The placement stage adds the clusters after the incremental global
placement that follows scan stitching, before the ports are buffered and
the design is repaired. The stage's legalization then puts them on free
sites with the other cells. Every spare cell, tie cell and tie net is
marked dont-touch once it is wired, so that repair at the later stages
neither resizes nor removes it. The mark is kept in the database and is
lost in a DEF.

15.1 Reach
----------

The distance from a cell to a cluster is the Manhattan distance from the
cell's centre to the centre of the cluster member that lies farthest
from it. A cluster within that distance therefore offers every one of its
functions within it. Every standard cell other than taps, fillers and
spares must have a full cluster within 15 um. A wire of 15 um on M2 or M3
adds about 3.1 fF to the net that it joins.

The clusters stand on a diagonal grid. Grid points lie at most one pitch
apart in x and y on a lattice that spans the core from edge to edge, and
every other point is left out. Every point of the core then lies within
one pitch of a grid point, with half the points that a square grid needs
for the same reach. A grid point over a macro or its halo is dropped.
Rows that are then more than one pitch from every cluster, sampled every
2 um along every other row, get clusters of their own beside the macro.
Each cluster is placed at the free two-row spot nearest to its point.

The pitch is 11.5 um, which gives grid steps of 11.17 um in x and
10.66 um in y on the core. The remaining 3.5 um of the bound is left for
the extent of the cluster itself (about 1.2 um from its centre to its
farthest member), the 2 um sampling of the rows beside the macros, and
the legalization of later stages, which moved spare cells by up to
2.6 um.

The figures of run base-2 are given in the following table. The spare
check of that run read only the final database, so no distance at
placement is given.

.. table:: Spare cells in the layout

   ================================  ==============
   Item                              Value
   ================================  ==============
   Clusters on the grid              88
   Clusters beside macros            27
   Spare cells                       1,380
   Spare area                        117.4 um2
   Share of the standard-cell area   1.15% (final)
   Largest distance, final layout    13.07 um
   ================================  ==============

15.2 Names
----------

A cluster is named after the row and site of its lower-left corner when
it was placed, counted from the lower-left corner of the core. Its cells
are named ``spare_<row>_<site>_<function>_<n>`` (for example
``spare_78_2319_nand2_2``) and its tie net ``spare_<row>_<site>_tie``.
Function names are ``inverter``, ``buffer``, ``nand2``, ``nor2``,
``aoi21``, ``oai21``, ``xor2`` and ``tielo``. Later legalization may move
a cell by a few sites, so the name gives the cluster's place only
approximately.

A change that uses a spare gate takes its inputs off the tie net and
connects them and its output to the design. The database refuses to
disconnect a pin of a marked cell or net, so the change must lift the
dont-touch mark of the gate and of its tie net first, and set it again
on the tie net afterwards.

15.3 Own check
--------------

The own spare check reads a placed or final database with the slow
corner's Liberty and tells each spare's function from its cell's Liberty
function. It must pass on the placed and the final database, and it must
fail on a spoiled copy without the cluster nearest the middle of the core
and with one spare input off its tie net. Its bounds are listed below.

.. table:: Bounds of the spare check

   ===============  ====================================================
   Check            Bound
   ===============  ====================================================
   SPARE_CELLS      Every cluster holds an INV, BUF, NAND2, NOR2, AOI21,
                    OAI21 and XOR2 gate and one tie cell, and each name
                    matches its cell's function
   SPARE_PLACES     Every spare placed in the core, clear of the macros
                    and their 2 um halo
   SPARE_AREA       0.5% to 2% of the standard-cell area, spares included
   SPARE_DISTANCE   A full cluster within 15 um of every standard cell
   SPARE_INPUTS     Every spare input on a net driven by a spare tie
                    cell, which feeds spare cells alone
   SPARE_OUTPUTS    Every gate output open
   SPARE_KEPT       Every spare and tie net marked dont-touch (not
                    judged on a DEF)
   SPARE_HOLD       No spare counted among the hold cells
   ===============  ====================================================

The structure check counts the instances named ``hold*`` as hold cells,
so spares never raise that count. They are counted in the standard-cell
area, the utilization and the SLVT share like any other cell.

16 Early tlast transfers
========================

The block lowers ``s_axis_tready`` ahead of every stall that could keep
an occasion's tlast beat in the west slice, so that the beat is taken at
the edge after its handshake and the report leaves exactly 48,000 cycles
after it. The stalls are those of the interface specification, section
3.8, and the ready rule is given in its section 3.9.

``s_axis_tready`` is registered, and every west input passes a capture
flip-flop, so the ready value sampled at edge n + 2 is decided in cycle n,
while the beat of edge n + 1 is seen only on the port pins. A change of
the take rules would act a cycle late, so the fix is a rule on the next
state of ``s_axis_tready``. Its three terms lower it while the outlet is
held for seeding, while both soft-bit buffers are owned between
occasions, and for the two edges after a DMRS beat that may start a
symbol. The last term compares ``s_axis_tuser[5:2]`` on the pins with
``dmrs_symbol``, so it needs no flip-flop of its own.

``dmrs_symbol`` is loaded on DMRS takes alone. Loaded on every beat, it
let a reserved beat that carries the next symbol's index hide that symbol
from the compare. DMRS search reads the register only while a DMRS beat
waits in the outlet, when both forms hold the same value. The rule costs
2 cycles of the west stream at the start of each DMRS symbol and none
elsewhere. The case ``early_tlast`` holds seven occasions (K to S) whose
tlast beats meet these stalls.

Release 1.4 made the same change in the metal layers of release 1.3's
layout, with spare gates of section 15 (run records eco-1, eco-2 and
clean-6). It is now part of the RTL.

17 Siaya-COT L2
===============

Siaya-COT L2 is the block at ``LIST_SIZE`` = 2, for the modem's lower tier.
Its ports, clock, modes, port budgets, workload and report time of exactly
48,000 cycles are those of the base, and its decoded bits and maps match
the reference model at L = 2. A list of two paths decodes some codewords
of low SNR that one path fails, but fewer than four paths do, so only the
block error rate differs at the ports. Its RTL is the base's at the
other list size (section 17.1). It has one grade, 900 MHz.

17.1 Sources
------------

The derivative's sources are the tree's RTL, testbench, cases, model and
documents with two patches of its own. One sets ``LIST_SIZE`` to 2 at the
top, and the other gives the case generator a list-size parameter. The
build copies the tree and applies both patches to the copy. A script
copies the stimulus of every other case of the tree, checks each copy byte
for byte against its source and writes the expected records again with
the copy's model at L = 2. ``list_clones`` is drawn afresh at L = 2,
since the tree's draw was chosen for four paths: codewords that fail with
one path and pass with two, two codewords whose outcome rests on the
order of children of equal metric, and decoder slips in path slots 0 and
1. A copy whose survivor selection keeps only the best child must fail
``list_clones`` (``make l2-list-spoiled``).

17.2 Memories and size
----------------------

The block keeps seven of the nine SRAMs, since the path LLR banks follow
the list size.

.. table:: Memories of Siaya-COT L2

   ======================  =================  =====  ==================
   Memory                  Macro              Count  Macro figure (mW)
   ======================  =================  =====  ==================
   Soft-bit buffer A, B    fakeram_256x64     2      1.5 each
   Channel-LLR bank        fakeregfile_64x64  1      1.0
   Path LLR banks 0 and 1  fakeregfile_64x64  2      1.0 each
   Occupancy map           fakeram7_256x32    1      1.5
   SFC table               fakeram7_128x64    1      1.0
   ======================  =================  =====  ==================

Synthesis of the derivative's RTL gives 40,421 cells, as planned (about
40,000, with 8,500 cells a path), against a ceiling of 80,000. The decoder
takes 21,475 of them, against 38,843 at L = 4. The cell area is 8,751 um2
with the macros at synthesis.

17.3 Outline and bands
----------------------

The outline was derived once, by the rule of section 10, from the
netlist frozen with the derivative's RTL (commit fee45a1). Its standard
cells take 6,683 um2 with every flip-flop counted as its scan twin, and
the seven macros take 2,819 um2. At 53% they need 17,929 um2. A height of
whole rows at 1.4:1 (113.4 um, 420 rows) and a width of whole sites that
gives at least that area (158.112 um, 2,928 sites) make a core of
17,930 um2.

.. table:: Outline of Siaya-COT L2

   ============  ======================  ==============================================
   Item          Value                   Derivation
   ============  ======================  ==============================================
   Core          158.112 x 113.4 um      2,928 sites of 0.054 um, 420 rows of 0.27 um
   Die           160.272 x 115.56 um     Core plus 1.08 um on each side, 18,521 um2
   ============  ======================  ==============================================

The three bands keep their order along the data flow. Their edges were
derived again by cell area at the new height: the west band keeps all its
logic and both soft-bit buffers, so it widens, and the decoder band loses
the two path banks of the east column. The west and east bands were sized
to the cell density that they have in the base (49.4% and 34.3% of the
area left by the macros and their halos), and the decoder band takes the
rest. The soft-bit buffers and the decoder column keep their offsets
within their bands.

.. table:: Bands of Siaya-COT L2

   ========  ===============  ==========  ==================================================
   Band      x (um)           Density     Contents
   ========  ===============  ==========  ==================================================
   West      0 to 64.8        49.6%       Ingress, DMRS search, timebase, configuration,
                                          soft-bit buffers A and B at x = 24.8 um with
                                          pins east, rate recovery
   Decoder   64.8 to 124.3    52.4%       Path bank 0, channel bank and path bank 1 in one
                                          column at x = 68.1 um with pins east, decoder
   East      124.3 to 158.1   47.1%       Map engine, occupancy map and SFC table against
                                          the east edge with pins west, egress
   ========  ===============  ==========  ==================================================

The densities are those of the placement of run l2-2 (cells, taps and
spare cells over the band's area outside the macros and halos). The pin
groups keep their edges, order, layer and pitch. Each group's first pin
was moved to the base's position scaled by the height ratio (0.886) and
rounded down to the M4 track grid, and the west groups then abut as in
the base.

.. table:: Signal pin groups of Siaya-COT L2

   ==========  =====  =====  ==================  ==================
   Group       Edge   Pins   Pins y (um)         Registers median y
   ==========  =====  =====  ==================  ==================
   s_axis_*    west   75     24.156 to 38.364    28.5
   tim_*       west   7      38.556 to 39.708    45.0
   drs_*       west   34     40.812 to 47.148    49.5
   m_axis_*    east   67     43.500 to 56.172    48.2
   ==========  =====  =====  ==================  ==================

The registers' medians come from ``scripts/pin_spans.tcl`` on the
placement of run l2-1 with the planned pins. As in the base, the strobe
and DRS flip-flops sit beside the timebase and map engine, well east of
their pins.

17.4 Targets
------------

Every target of the base's primary grade holds at 900 MHz: setup at SS
with 5% OCV, the 35% macro derate and 33 ps of uncertainty, hold at FF
and SS with 8 ps, the leaf loop as path group ``leaf_loop``, mode shift at
100 MHz with ``scan_en`` timed, the port budgets, SLVT at most 32%, static
drop at most 2% per rail, signals on M2 to M7, eight scan chains, at most
1,000 hold cells and spare clusters as in section 15. The derivative's
own targets are power at the workload of at most 12.80 mW (its 8.50 mW
of macro figures plus 4.30 mW), at most 80,000 synthesized cells and the
frozen die area of 18,521 um2.

17.5 Flow
---------

The layout runs the base's flow and stages with the settings of the
derivative, which replace the outline, the band edges, the macro columns
and the pin groups. Placement and repair work to the 1 GHz constraints
as for the base, which leaves the 900 MHz grade about 111 ps of margin on
every path that the repairs reach.

17.6 Interface and datasheet
----------------------------

The interface specification holds for Siaya-COT L2 as for the base: the
same ports, packets, records, budgets and ordering rules. A list of two
paths changes only which candidates pass CRC at low SNR, which the
interface leaves to the reference model. The integration datasheet gives
the derivative a section of its own, since the cell name, the outline
and the pin positions that follow from it, the clock insertion and the
power differ. The placement rules, layers, reset and scan are the same.

17.7 Result
-----------

The layout of run l2-2, built from commit 1276441, meets every target at
900 MHz: setup +105.6 ps at SS, hold +8.0 ps at FF, 12.35 mW at the
workload (3.85 mW above the macro figures, against 4.76 mW at L = 4 in
run base-2), 0.89% of drop, 3.6% SLVT, 757 hold cells and 271,209 um of
wire. The worst setup path is the bounded reset path from ``rst_core_n``
to ``s_axis_tready``, and the worst register path has +156.6 ps. The
decoder's cycles do not change with the list size, so the workload's
longest decode stays 2,123 cycles. The mutants bar is open at 25 of 30
against the base's 24 in run base-2. The five survivors make the same
changes as five of the base's six.

The control set (17 of 20) has one survivor that the base never had,
mutant 93 of the derivative's draw. It makes ``state_first[0]`` of the
path state load ``sel_bit[0]`` instead of 0 at each reset edge. No sequence that the
interface specification allows shows it. From the second reset edge on,
``sel_bit`` is 0, because every selected child needs an active path and
``state_active`` is cleared at the first edge, and a reset lasts at least
16 cycles. A stale value would not be read either: ``first_bit`` is read
only at the execute step of a pair's second bit, which the schedule
issues only after a step (``exec_pair`` or a first-bit ``exec_select``)
that writes every path's ``state_first``, and a reset clears every stage
of that pipeline. In run l2-1 the bench passed on two hand-made copies
of the change (the load in reset, and the reset skipped), and on a
directed case with resets at the cycles around a first-bit select; the
proof of the mutation check found no answer within its time limit.
