.. ===========================================================================
.. interface.rst : ports, packets, records and ordering rules
.. ===========================================================================

=====================================
Siaya-COT interface specification
=====================================

1 Conventions
=============

Every port is synchronous to ``clk_core`` and is sampled on its rising
edge. A transfer on a valid/ready interface happens at the rising edge at
which both valid and ready are sampled high. Cycle numbers in this
document count rising edges of ``clk_core``. Bit 0 is the least
significant bit of a field, and a field written ``[h:l]`` occupies bits h
down to l. Reserved bits of an input are ignored, and reserved bits of an
output are driven low.

The latency of a report is the number of rising edges between the edge at
which the tlast beat of an occasion transfers on the west stream and the
first edge at which ``m_axis_tvalid`` is sampled high for the first record
of that occasion's report.

2 Ports
=======

The ports are listed below by interface. Every input except
``m_axis_tready`` is captured by a flip-flop with no logic in front of it,
and every output but ``s_axis_tready`` and ``drs_tready`` is driven by a
flip-flop. Those two are each driven by a flip-flop gated with the
reset, so that both fall as soon as ``rst_core_n`` falls (section 9).
``s_axis_tvalid`` and ``s_axis_tuser[7:2]`` also reach the
``s_axis_tready`` flip-flop through gates, so that a DMRS beat that
starts a symbol can lower ``s_axis_tready`` in the cycle before its own
transfer (section 3.9). Their capture flip-flops keep no logic in front
of them.

.. table:: Port list

   ====================  =====  =====  ==========================================
   Port                  Dir    Width  Function
   ====================  =====  =====  ==========================================
   clk_core              in     1      Core clock, 900 MHz
   rst_core_n            in     1      Asynchronous reset, active low
   s_axis_tdata          in     64     West stream data
   s_axis_tuser          in     8      West stream beat kind and tags
   s_axis_tlast          in     1      Last beat of an occasion or packet
   s_axis_tvalid         in     1      West stream valid
   s_axis_tready         out    1      West stream ready
   drs_tdata             in     32     DRS report from the SSB searcher
   drs_tvalid            in     1      DRS report valid
   drs_tready            out    1      DRS report ready
   tim_sym_stb           in     1      Start of an OFDM symbol, one cycle
   tim_slot_stb          in     1      Start of a slot, one cycle
   tim_slot_num          in     5      Slot number in the frame, with tim_slot_stb
   m_axis_tdata          out    64     East stream record
   m_axis_tlast          out    1      Last record of a report
   m_axis_tvalid         out    1      East stream valid
   m_axis_tready         in     1      East stream ready
   scan_en               in     1      Scan shift enable, low in mode func
   scan_in               in     8      Scan chain inputs
   scan_out              out    8      Scan chain outputs
   ====================  =====  =====  ==========================================

The east stream obeys AXI4-Stream: once ``m_axis_tvalid`` is high, neither
it nor ``m_axis_tdata`` or ``m_axis_tlast`` changes until the record
transfers, except in reset (section 9). The block never takes a west beat
or a DRS report while it is in reset or clearing the occupancy map
(section 9).

3 West stream
=============

3.1 Beat kinds
--------------

``s_axis_tuser[7:6]`` gives the kind of each beat. The table gives the
kinds and the meaning of the other tuser bits.

.. table:: West beat kinds

   ===========  ==========  ==============================================
   tuser[7:6]   Kind        tuser[5:0]
   ===========  ==========  ==============================================
   00           Soft bits   Reserved
   01           DMRS pair   [5:2] OFDM symbol l (0 to 13), [1:0] slot tag
   10           Config      Reserved
   11           Reserved    The beat is accepted and discarded
   ===========  ==========  ==============================================

A soft-bit beat holds twelve 5-bit soft bits. Soft bit j of the beat is
``tdata[5j+4:5j]``, two's complement (-16 to +15), where a positive value
favours a transmitted 0. ``tdata[63:60]`` is reserved.

A DMRS beat holds two resource elements (RE) in increasing frequency
order: RE 0 is I = ``tdata[15:0]``, Q = ``tdata[31:16]``, and RE 1 is
I = ``tdata[47:32]``, Q = ``tdata[63:48]``, each two's complement. The
slot tag is ``tim_slot_num[1:0]`` of the slot that the DMRS belongs to.

3.2 Occasions
-------------

An occasion is the DMRS beats of one CORESET followed by its soft bits,
with tlast on the last soft-bit beat and on no other beat of the occasion.
The DMRS beats of one OFDM symbol are contiguous, in increasing RB order,
starting at the CORESET's first RB; a symbol whose DMRS RE count is odd
ends with a beat whose RE 1 is ignored. A DMRS beat whose symbol field
differs from that of the previous DMRS beat of the occasion starts a new
symbol. REs beyond ``3 * NRB`` in one symbol are ignored
(``NRB = 6 * num_cce / coreset_symbols``).

Soft bits follow in CCE order, 108 per CCE, so soft bit e of the occasion
is soft bit ``e mod 12`` of the occasion's soft-bit beat ``e / 12``. An
occasion has at most 216 soft-bit beats; beats beyond that are ignored.

The occasion's slot is found from the slot tag of its first DMRS beat: it
is the most recent of the last four slots whose ``tim_slot_num[1:0]``
equals the tag. This assumes 20 slots per frame (30 kHz subcarriers), so
that four consecutive slot numbers differ in their low two bits. An
occasion with no DMRS beat takes the slot that is current at its first
beat. The tag is resolved when the block takes the beat. A beat that
waits in the slice while both buffers are owned (section 3.7) can wait
about 48,000 cycles, so its tag names its slot only with slots of at
least 12,000 cycles. The first DMRS beat of an occasion transfers after
the edge that samples its slot's ``tim_slot_stb``; a beat at that very
edge is matched against the slot four back.

The tlast handshake is cycle 0 of the occasion. From then on the occasion
owns its soft-bit buffer until its report is sent. The block lowers
``s_axis_tready`` ahead of every stall that could keep a tlast beat in the
west slice (sections 3.8 and 3.9), so the tlast beat is taken at the edge
after its handshake and the report comes exactly 48,000 cycles after it.

An occasion has at least two beats. After the tlast handshake of an
occasion, ``s_axis_tready`` is sampled low at edges 2 to 63, so the next
occasion's tlast transfers at edge 64 at the earliest. The beat offered
at edge 1 can still transfer, because ``s_axis_tready`` is registered, and
it cannot be a tlast beat. The hold gives the next occasion's candidate
walk, which waits for the earlier report time (section 6), room before its
own report.

3.3 Configuration packets
-------------------------

A configuration packet is a header beat followed by one or more data
beats, all of kind 10, with tlast on the last data beat. The header holds
the table in ``tdata[7:0]`` and the first word address in ``tdata[15:8]``.
Each data beat writes one 64-bit word and the address then increments.
Writes beyond a table's last word are discarded. The address does not
wrap. Data beats past word 255, and those of tables 4 to 255, are
discarded. A reserved beat inside a packet is discarded, and the packet
goes on.

.. table:: Configuration tables

   =====  =================  =====  ============================================
   Table  Name               Words  Contents
   =====  =================  =====  ============================================
   0      Control            9      Registers of section 3.4
   1      Candidate list     16     One candidate a word, section 3.5
   2      Frozen masks       32     Word ``8m + w`` holds bits ``64w+63:64w`` of mask m
   3      SFC table          128    One slot-format combination a word, section 3.6
   =====  =================  =====  ============================================

In a frozen mask, bit i set means that polar input position i is frozen.
Bits at or above the candidate's mother code length N are ignored.

3.4 Control registers
---------------------

The control table is held in flip-flops and reads as zero after reset.

.. table:: Control table

   ====  =========  ===================  =======================================
   Word  Bits       Field                Meaning
   ====  =========  ===================  =======================================
   0     [15:0]     sfi_rnti             SFI-RNTI that scrambles the CRC
   0     [31:16]    n_id                 PDCCH DMRS scrambling identity
   0     [34:32]    num_subbands         Subbands reported, 0 to 5
   0     [36:35]    coreset_symbols      CORESET duration, 1 to 3 symbols
   0     [41:37]    num_cce              CCEs in the CORESET, 1 to 24
   0     [50:42]    rb_start             First RB of the CORESET (CRB index)
   0     [55:51]    num_candidates       Candidates in the list, 0 to 16
   1     [31:0]     energy_threshold     DMRS energy threshold per CCE
   2     [7:0]      sfi_pos              First payload bit of the SFI field
   2     [10:8]     sfi_width            SFI field width, 0 (absent) to 7
   2     [18:11]    rb_pos               First payload bit of the RB set field
   2     [19]       rb_present           RB set field present, num_subbands bits
   2     [27:20]    cot_pos              First payload bit of the COT field
   2     [30:28]    cot_width            COT field width, 0 (absent) to 4
   3     [47:0]     cce_subband 0-15     Subband of CCE c in bits ``3c+2:3c``
   4     [23:0]     cce_subband 16-23    Subband of CCE c in bits ``3(c-16)+2:3(c-16)``
   5-8   [63:0]     cot_duration 0-15    Entry i in word ``5 + i/4``, bits ``16(i mod 4)+10:16(i mod 4)``, in symbols
   ====  =========  ===================  =======================================

3.5 Candidate list
------------------

.. table:: Candidate word

   =======  ===========  ==================================================
   Bits     Field        Meaning
   =======  ===========  ==================================================
   [4:0]    cce_start    First CCE of the candidate
   [7:5]    al_log2      Aggregation level 2^al_log2, 0 to 4
   [10:8]   n_code       Mother code length N = 2^(n_code + 5), 0 to 4
   [12:11]  mask         Frozen mask used
   [20:13]  k            Information bits K = A + 24, 36 to 152
   =======  ===========  ==================================================

A candidate whose CCEs extend beyond ``num_cce`` is treated as pruned. The
number of information positions of the mask within the first N positions
must equal K. A candidate whose k lies outside 36 to 152, or whose mask
holds another number of information positions, is decoded and reported as
failed.

3.6 Slot-format combination table
---------------------------------

Byte j of an SFC word (``[8j+7:8j]``) is the slot format index of the
j-th slot of the combination, starting at the occasion's slot. Value 255
ends the combination, and values 56 to 254 leave that slot's symbols
unchanged. The formats 0 to 55 are those of 3GPP TS 38.213 (NR Physical
layer procedures for control), section 11.1.1, Table 11.1.1-1.

3.7 Acceptance
--------------

``s_axis_tready`` is registered. A beat offered while it is low waits.
The rules below decide when a beat is taken, that is, acted on. The
block's west slice holds two beats, so up to two beats can transfer at
the port while the stream is blocked, and wait in the slice until they
are taken; ``s_axis_tready`` is then low.

- DMRS and soft-bit beats are taken only while a soft-bit buffer is free,
  or while the occasion that they belong to already holds one.
- A configuration beat is taken only between occasions, when no occasion
  awaits decoding or map update. Reports that are still pending use the
  parameters latched at their occasion's tlast.
- A configuration beat that arrives after part of an occasion aborts that
  occasion: the partial occasion is discarded, its buffer is freed, its
  DMRS results are dropped, and the ``aborted`` flag is set in the next
  summary record. The configuration beat then waits for the rule above.
  The specification requires the source to send configuration only
  between occasions; the abort avoids a hang when it does not.
- The beat that starts a new DMRS symbol may be held for up to 1,024
  cycles while the Gold sequence is seeded and advanced.
- Every beat waits while the stream is held after an occasion's tlast
  (section 3.2).
- Between occasions, ``s_axis_tready`` is low while both soft-bit buffers
  are owned by pending occasions, so no beat of any kind transfers then,
  except the beat at edge 1 after a tlast (section 3.2), which waits in the
  slice. The first beat of the next occasion transfers at edge 47,998 of
  the older occasion at the earliest, two edges before its first record.
- After the handshake of a DMRS beat that may start a symbol (the first of
  its occasion, or one whose symbol field differs from ``tuser[5:2]`` of
  the last DMRS beat taken), ``s_axis_tready`` is sampled low at the next two
  edges and stays low while the Gold sequence is seeded. The next beat
  transfers at the second edge after the seeding ends.

3.8 Early tlast transfers
-------------------------

``s_axis_tready`` is registered and every west input passes a capture
flip-flop, so the ready value sampled at edge n + 2 is decided in cycle n.
At that time the beat of edge n + 1 is seen only on the port pins, and
the beat of edge n + 2 not at all. A tlast beat is taken at the edge after
its handshake only if the slice is then empty, the outlet is free and,
for the first beat of an occasion, a soft-bit buffer is free. The table
lists every sequence in which a tlast beat could transfer while one of
these fails, with the tlast handshake at edge T, and what the ready rule
of section 3.9 does with it.

.. table:: Early tlast transfers

   ===================  ======================================================  ============  ==================
   Trigger              Sequence                                                Legal source  Outcome
   ===================  ======================================================  ============  ==================
   Buffer wait          Two pending occasions own both buffers. A two-beat      Yes           Held at the port
                        occasion transfers its first beat at edge T - 1, which
                        waits for a buffer, and its tlast beat at T
   Seeding, first       Both buffers free. A DMRS beat transfers at T - 1 (or   Yes           Held at the port
   symbol               T - 2) and is taken, which starts the seeding of the
                        Gold sequence. The tlast beat waits in the slice
   Seeding after the    A tlast at T0, a DMRS beat at T0 + 1, and the tlast     Yes           Held at the port
   hold                 beat of its occasion at T = T0 + 64 while that DMRS
                        beat's seeding runs
   Second slice entry   The last beat of a configuration packet waits alone,    Yes           Held at the port
                        and ready rises every other cycle. The first DMRS beat
                        of the next occasion enters behind it, and its seeding
                        holds the tlast beat
   Seeding, later       A later DMRS symbol of one or two beats: its first      Yes           Held at the port
   symbol               beat at T - 1 or T - 2 starts a seeding while the
                        tlast beat is already on its way
   Configuration and    A configuration beat waits for the map update with the  Yes           No delay of its own
   abort                slice full, so the occasion behind it transfers only
                        when the slice drains (see second slice entry). An
                        abort needs a configuration beat inside an occasion
   One-beat             A configuration header with tlast and no data beat,     No            Not held: the take
   configuration        which section 3.3 forbids, waits in the slice for an                  comes 112 and up to
   packet               older occasion's map update. The DMRS beat behind it                  1,024 cycles late
                        is taken from the slice a cycle after the header,
                        which no term of the ready rule sees, and the tlast
                        beat transfers during its seeding
   Reserved beats       Taken whenever the outlet is free, so they delay a      Yes           As seeding
                        tlast beat only through a seeding
   Reserved beat        A reserved beat whose ``tuser[5:2]`` equals the index   Yes           Held at the port
   before a later       of the next DMRS symbol comes between a symbol's
   symbol               beats and the next symbol's first beat, which is
                        followed within two beats by the tlast beat
   Beat at edge 1       The beat after a tlast still transfers. As a tlast it   No            No delay of its own
                        would end an occasion of one beat
   Reset and map clear  ``s_axis_tready`` is low in reset and until the clear   Yes           No delay
                        is done, and reset empties the slice
   ===================  ======================================================  ============  ==================

3.9 Ready rule
--------------

``s_axis_tready`` is high at edge n + 2 only if the slice has room for
the beats that can still arrive, the stream is not held after a tlast
(section 3.2), the map clear is done, and none of the three terms below
is true in cycle n.

.. table:: Stall terms of the ready rule

   ==================  ======================================================  ==================================
   Term                Condition in cycle n                                    Covers
   ==================  ======================================================  ==================================
   outlet_held         ``dmrs_valid & ~dmrs_ready``                            Seeding of any symbol
   buffers_owned       ``~occ_open & buf_busy[0] & buf_busy[1]``               Buffer wait
   seed_ahead          ``(port_dmrs & port_new_symbol) | captured_dmrs``       A DMRS beat that may start a
                                                                               symbol, transferring at edge
                                                                               n + 1 or captured in cycle n
   ==================  ======================================================  ==================================

The terms of ``seed_ahead`` are given below. ``dmrs_symbol`` holds
``tuser[5:2]`` of the last DMRS beat taken. Only DMRS beats load it, so
a reserved beat with the next symbol's index never hides that symbol
from the compare.

.. table:: Terms of seed_ahead

   =================  ==============================================================
   Term               Condition
   =================  ==============================================================
   port_dmrs          ``s_axis_tvalid & s_axis_tready & (s_axis_tuser[7:6] == 01)``
   port_new_symbol    ``~occ_dmrs_seen | (s_axis_tuser[5:2] != dmrs_symbol)``
   captured_dmrs      ``west_beat & ~s_axis_tready & (west_user_q[7:6] == 01)``
   =================  ==============================================================

The terms only lower ``s_axis_tready``, so the slice never holds more than
two beats and no beat is lost. Each term ends without the west stream: a
seeding ends by itself, a pending occasion frees its buffer at its report
read, and ``port_dmrs`` needs ``s_axis_tready`` high. The stream therefore
cannot stall for good. The stream runs at one beat a cycle outside a
buffer wait and the start of a symbol, and each DMRS symbol of an
occasion costs 2 cycles beside its seeding.

4 DRS report
============

``drs_tdata[2:0]`` is the subband and ``drs_tdata[3]`` is set when a
discovery reference signal was detected in it during the current slot.
Other bits are reserved. A report with bit 3 set and a subband below
``num_subbands`` (the value in force when the DRS report is written) sets
the DRS flag of the current slot's map word of that subband; any other
report changes nothing. The flag goes to the slot in
which the report transferred, also when the write waits behind a report
read or a slot end (section 8). A report that sets a flag after an
occasion report has read its slot reaches the east stream in that slot's
slot report (section 7.3). ``drs_tready`` comes from a flip-flop (gated
with the reset, section 9), is never high at two edges running, and stays
low while an accepted report has not yet been written.

5 Timing strobes
================

``tim_slot_stb`` marks symbol 0 of a slot and is asserted together with
``tim_sym_stb``. ``tim_slot_num`` is captured with it. ``tim_sym_stb``
marks the start of every symbol. The symbol index of a slot counts the
symbol strobes after its slot strobe, saturating at 15. Slot strobes must
be at least 2,048 cycles apart and symbol strobes at least 64.

The block keeps a free-running count of slot strobes. The occupancy map is
a ring of 32 slots indexed by that count modulo 32, not by
``tim_slot_num``. A slot ends at the next slot strobe.

6 Decoding
==========

Each candidate of the list is taken in order. A candidate none of whose
CCEs passed the DMRS energy test, or whose CCEs exceed ``num_cce``, is
pruned and costs no decoder cycles. The j-th candidate that is not pruned
(j from 0) is decoded only if ``base + 2400 * (j + 1) <= 46000``, else it
is abandoned. ``base`` is the number of cycles from the occasion's tlast
to the previous occasion's report time (cycle 48,000 of that occasion),
or 0 when that report time has passed at the tlast. Decoding never starts
before the previous occasion's report time. An occasion whose ``base`` is
above 43,600 leaves no candidate a budget, so every candidate is pruned or
abandoned without decoding; its list is walked as soon as the previous
occasion's decoding ends, and its map update (section 7.2) still comes at
its cycle 46,000. The algorithm is given in the specification, section
Function.

Every occasion whose candidates are all decoded needs a spacing from the
previous occasion's tlast of at least ``48000 - (46000 - 2400 * U)``
cycles, U being its unpruned candidates: 40,400 cycles for 16.

7 Occupancy map and reports
===========================

7.1 Map word
------------

Each word of the occupancy map holds one slot of one subband.

.. table:: Map word

   =======  =========  ========================================================
   Bits     Field      Meaning
   =======  =========  ========================================================
   [27:0]   symbols    Symbol s in ``[2s+1:2s]``: 00 not indicated, 01 D, 10 U, 11 F
   [28]     available  RB set available, from DCI format 2_0
   [29]     drs        DRS detected in this slot
   [30]     burst      DMRS burst starts in this slot
   [31]     written    A DCI format 2_0 wrote this slot
   =======  =========  ========================================================

7.2 Map update of an occasion
-----------------------------

At cycle 46,000 of an occasion the map engine applies its results in one
sequence, with the current slot count C and symbol index latched at its
start and n the occasion's slot. C - n counts every slot strobe since
slot n began, however long the occasion lasted.

1. Burst edges. A subband is present if any CCE below ``num_cce`` that
   ``cce_subband`` maps to it passed the energy test. With an energy
   threshold of 0, every CCE below ``num_cce`` passes, one whose DMRS the
   occasion does not carry included. For each subband below
   ``num_subbands`` that is present now and was not present in the
   previous occasion, the burst flag of word (n, subband) is set, if slot
   n has not ended. The presence of every subband is then stored for the
   next occasion.
2. DCI format 2_0. If a candidate passed CRC, the first such candidate in
   list order is applied and later ones are only counted. Its payload
   bits a(0) to a(A-1) give the fields, each read most significant bit
   first from its position; a bit beyond A reads 0.

   - With sfi_width above 0, the SFC word at the SFI field's value gives
     the slots n to n + len - 1, len being the number of bytes before the
     first 255 (at least 1). Without it, only slot n is written.
   - For each such slot s not yet ended (s not below C) and each subband b
     below ``num_subbands``, word (s, b) gets the format's symbols (for a
     format index up to 55), ``written`` set, and, with rb_present,
     ``available`` set to payload bit ``a(rb_pos + b)``.
   - With cot_width above 0, the COT remaining count of every subband is
     set to ``max(0, dur - 14 * (C - n) - sym)``, dur being the COT
     duration entry that the field selects and sym the symbol index
     latched with C. Each ``tim_sym_stb`` after that instant decrements
     the counts, stopping at zero, so a strobe that falls on the update
     gives the count of one order or the other (section 8).

Writes to slots before C are discarded. Slots more than 31 beyond C are
never written.

7.3 Reports
-----------

At cycle 48,000 - D of an occasion the map engine latches the current
slot once and reads the word of each subband below the occasion's
``num_subbands``. Egress presents the first record with ``m_axis_tvalid``
high at a latency of exactly 48,000 cycles, provided that the record FIFO
is empty and no earlier record is stalled. The report ends with a summary
record, which carries tlast. A slot strobe during the reads does not
change the slot of the report. The report read has absolute priority on
the map port. Reporting frees the occasion's soft-bit buffer. An occasion
report with no subband counts as reading its slot.

When a slot ends, its words are cleared. A slot report of one record per
subband below ``num_subbands`` (the value in force when the slot's words
are read) is sent from the words first, with tlast on its last record,
if no occasion report read that slot, or if any of its words was written
after the last occasion report that read it, by a DRS report that sets a
flag (section 4) or by a map update (section 7.2). A slot end that falls
within 64 cycles before an occasion's report read waits until that
report's records are written. With the tlast handshake
at edge T and the read at T + 47,995, these are the slot strobes sampled
at T + 47,931 to T + 47,994; a strobe sampled at T + 47,930 or earlier
ends its slot, with its slot report, before the read.

7.4 Map record
--------------

Map records (kind 1 for an occasion report and kind 2 for a slot report)
have this layout.

.. table:: Map record

   =======  =============  ===================================================
   Bits     Field          Meaning
   =======  =============  ===================================================
   [31:0]   map word       As in section 7.1
   [42:32]  cot_remaining  COT remaining count of the subband, in symbols;
                           in a slot report, the count when the slot's
                           words are read
   [45:43]  subband        Subband of the record
   [50:46]  slot_num       ``tim_slot_num`` captured at the start of the slot;
                           0 until the first slot strobe after reset
   [51]     overflow       Records were dropped before this one
   [55:52]  sequence       Kind 1: as in the summary record (section 7.5);
                           kind 2: 0
   [59:56]  reserved
   [63:60]  kind           1 occasion report, 2 slot report
   =======  =============  ===================================================

7.5 Summary record
------------------

.. table:: Summary record

   =======  =============  ===================================================
   Bits     Field          Meaning
   =======  =============  ===================================================
   [4:0]    decoded        Candidates decoded
   [9:5]    passed         Decoded candidates that passed CRC
   [14:10]  pruned         Candidates pruned by DMRS energy
   [19:15]  abandoned      Candidates abandoned at the decoder deadline
   [20]     applied        A DCI format 2_0 was applied to the map
   [21]     incomplete     At least one candidate was abandoned
   [22]     aborted        A partial occasion was discarded after the previous
                           summary record, counting one dropped for overflow
   [34:23]  decode_cycles  Longest candidate, rate recovery to CRC verdict;
                           0 when no candidate was decoded
   [50:35]  reserved
   [51]     overflow       Records were dropped before this one
   [55:52]  sequence       Number of occasions before this one since reset,
                           modulo 16 (0 for the first); aborted occasions
                           are not counted
   [59:56]  reserved
   [63:60]  kind           3
   =======  =============  ===================================================

``decode_cycles`` is a measurement of the implementation and is not part
of the bit-exact comparison with the reference model.

7.6 Record FIFO and overflow
----------------------------

The record FIFO holds 12 records, the reports of two occasions with five
subbands. A report (occasion or slot) that finds fewer free entries than
it has records is dropped whole. The overflow flag is then set in the
first record written to the FIFO after the drop, and in no record that
was already queued or presented. The map engine never waits for egress.

8 Ordering rules
================

Requests that meet on one resource are resolved as follows.

.. table:: Ordering rules

   ===================================  ======================================================
   Meeting                              Outcome
   ===================================  ======================================================
   Map port: report read and any other  The report read goes first; others wait
   Map port: map update sequence,       A started update sequence runs to its end, then DRS
   DRS and slot end                     writes, then slot ends, then a new update sequence.
                                        A DRS write and a slot end are one operation each
   DRS and a report read                A DRS report that transfers more than 64 cycles before
                                        the report read (at T + 47,930 or earlier) is in it,
                                        one more than 64 after is not; in between the order is
                                        free. A report that goes after the read reaches the
                                        slot report of its slot
   Slot strobe and a map update         A strobe more than 64 cycles before cycle 46,000 ends
                                        the slot before the update; one more than 64 cycles
                                        after does not; in between the order is free, and the
                                        COT count is that of the order taken. An update due 62
                                        or fewer cycles before another occasion's report read
                                        starts after that report's reads and after any DRS
                                        write or slot end then waiting, so a strobe sampled up
                                        to 8 cycles after the read can still end the slot
                                        first
   Slot strobe and a report read        More than 64 cycles before the read (sampled at
                                        T + 47,930 or earlier): the slot ends first, with its
                                        slot report, and the report reads the new slot. From
                                        the read to 8 cycles after the first record: the report
                                        keeps the latched slot. Other cycles: the order is free
   Soft-bit buffers                     A buffer is written by one occasion and read by
                                        decoding of that occasion only; freed at its report
   Configuration and occasions          Configuration waits until no occasion is partly
                                        received, awaiting decoding or awaiting map update
   Two DCI passes in one occasion       The first in list order is applied
   ===================================  ======================================================

The windows around a report read are measured at the ports for a DRS
report or slot strobe that finds the map port free. One that waits behind
another operation (a slot end or DRS write of at most 11 cycles, or an
update sequence) is placed as if it had arrived when that wait ends. A
map update that waits behind a DRS write is placed the same way.

9 Reset
=======

``rst_core_n`` is asserted asynchronously and released synchronously
through a two-stage synchronizer, whose output is set as soon as
``rst_core_n`` falls. Its minimum asserted length is 16 cycles of
``clk_core``. Reset clears every register: the configuration, the
candidate list and frozen masks, pending occasions and reports, the
record FIFO, the COT counts and the slot count. The SRAM contents survive,
including the SFC table. The registers take the reset synchronously, at
the first or second edge after ``rst_core_n`` falls. Strobes sampled
from the second rising edge at which ``rst_core_n`` is high are counted,
during the map clear too.

A second synchronizer of the same kind gates ``s_axis_tready`` and
``drs_tready``, so both are sampled low at every edge at which
``rst_core_n`` is low, provided that ``rst_core_n`` falls at least
800 ps before that edge of ``clk_core`` at the block's registers. That
setup holds at both speed grades and includes the 430 ps output budget
of both ports. A later fall is seen at the next edge. No west beat or DRS
report therefore transfers in reset, and the source keeps its beat or
report until the block is ready again.

After reset the map engine clears all 256 map words, which takes 256
cycles, and ``s_axis_tready`` and ``drs_tready`` stay low until the clear
is done. ``m_axis_tvalid`` falls at the first edge in reset and stays low
until the clear is done. This is the one exception to the stream rule of
section 2: a reset withdraws a presented record before it transfers, and
a report that the reset cuts ends without its tlast record.
