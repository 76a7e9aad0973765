.. ===========================================================================
.. units.rst : units and their internal interfaces
.. ===========================================================================

===============================
Siaya-COT units and interfaces
===============================

1 Hierarchy
===========

The top module ``siaya_cot`` (parameter ``LIST_SIZE``, 2 to 4, default 4)
holds the units below, one module per file under ``rtl/``. Every unit is
clocked by ``clk_core`` or by a gated copy of it, and takes the
synchronized reset ``rst`` (active high, synchronous).

.. table:: Units

   ======================  ========  ===================================================
   Module                  Clock     Function
   ======================  ========  ===================================================
   cot_reset_sync          clk_core  Two-stage reset synchronizer, asynchronous assert (two instances)
   cot_clock_gate          clk_core  Clock gate wrapper, test enable from scan_en
   cot_ingress             clk_core  West slice, beat classification, buffer writes, DRS and strobe capture
   cot_timebase            clk_core  Symbol index, slot count and slot number history
   cot_config              clk_core  Configuration tables in flip-flops, SFC table writes
   cot_softbit_store       clk_core  Soft-bit buffers A and B and their port multiplexers
   cot_dmrs_search         gated     Gold sequence, correlation, CCE energy, pass flags
   cot_rate_recovery       gated     De-interleaving and repetition combining into the channel bank
   cot_polar_decoder       gated     Candidate loop, list SC decoder, CRC, channel and path banks
   cot_map_engine          own gate  Occasion table, report timers, map and SFC table, records
   cot_egress              clk_core  Record FIFO, overflow flag, east slice
   cot_sram_256x64         wrapper   fakeram_256x64
   cot_regfile_64x64       wrapper   fakeregfile_64x64 with write-through
   cot_sram_256x32         wrapper   fakeram7_256x32
   cot_sram_128x64         wrapper   fakeram7_128x64
   ======================  ========  ===================================================

The top gates the clocks of DMRS search, rate recovery and the decoder
with enables ``rst | start inputs | busy``, where ``busy`` is a register
of the unit. The map engine gates its own datapath, and its report timers
run on the free clock. Every gate is open during reset and while
``scan_en`` is high.

2 Internal signals
==================

Widths in brackets. A pulse is high for one cycle. Flat arrays pack entry
i in bits ``[W*i+W-1:W*i]``.

2.1 Ingress
-----------

.. table:: cot_ingress outputs and inputs

   ==================  =====  ======  ================================================
   Signal              Dir    Width   Meaning
   ==================  =====  ======  ================================================
   tim_sym_q           out    1       Registered tim_sym_stb
   tim_slot_q          out    1       Registered tim_slot_stb
   tim_num_q           out    5       Registered tim_slot_num
   cfg_wr_valid        out    1       Configuration beat accepted
   cfg_wr_first        out    1       The beat is a packet header
   cfg_wr_data         out    64      Beat data
   dmrs_valid          out    1       DMRS beat offered to DMRS search
   dmrs_ready          in     1       DMRS search takes it
   dmrs_data           out    64      Two REs
   dmrs_symbol         out    4       OFDM symbol l
   dmrs_first          out    1       First DMRS beat of the occasion
   occ_slot_num        out    5       Slot number of the occasion's slot, stable from its first DMRS beat
   sb_wr_en            out    1       Soft-bit buffer write
   sb_wr_buf           out    1       Buffer written (0 = A)
   sb_wr_addr          out    8       Beat index in the occasion
   sb_wr_data          out    60      Twelve soft bits
   occ_end             out    1       Pulse: tlast handshake of an occasion
   occ_buf             out    1       Buffer of that occasion
   occ_slot_count      out    8       Slot count of the occasion's slot, slot_count less its age
   occ_abort           out    1       Pulse: partial occasion discarded
   buf_release         in     1       Pulse: report sent, buffer freed  
   buf_release_id      in     1       Buffer freed
   drs_req_valid       out    1       DRS report waiting
   drs_req_data        out    4       drs_tdata[3:0]
   drs_req_ready       in     1       Map engine takes it
   occ_pending         in     1       An occasion awaits decoding or map update
   clear_done          in     1       Occupancy map clear finished after reset
   slot_count          in     8       From timebase
   slot_num_hist       in     20      From timebase
   ==================  =====  ======  ================================================

Ingress counts each occasion's age in slots from its slot n, at the edges
at which ``slot_count`` moves, and the count saturates. ``occ_slot_count``
is taken back from that age, so the map engine can rebuild the age at
``occ_end`` without a modulo-256 wrap.

The ready registers of the west slice and the DRS capture are ANDed with
the inverse of ``port_rst`` before they reach ``s_axis_tready`` and
``drs_tready``. ``port_rst`` comes from a second reset synchronizer at
the top, which drives only these two gates and is set as soon as
``rst_core_n`` falls, so both ports are low at every edge in reset (block
specification, section 6). The registers themselves take ``rst``
synchronously.

2.2 Timebase
------------

``cot_timebase`` takes ``tim_sym_q``, ``tim_slot_q`` and ``tim_num_q`` and
gives ``slot_count[7:0]`` (free-running count of slot strobes),
``sym_index[3:0]``, the pulses ``slot_stb`` and ``sym_stb`` one cycle after
the captured strobes, and ``slot_num_hist[19:0]``, the slot numbers of the
current slot (entry 0) and the three before it.

2.3 Configuration
-----------------

``cot_config`` takes ``cfg_wr_valid``, ``cfg_wr_first`` and
``cfg_wr_data`` and gives every field of the control table by its name in
the interface specification (``sfi_rnti``, ``n_id``, ``num_subbands``,
``coreset_symbols``, ``num_cce``, ``rb_start``, ``num_candidates``,
``energy_threshold``, ``sfi_pos``, ``sfi_width``, ``rb_pos``,
``rb_present``, ``cot_pos``, ``cot_width``), ``cce_subband[71:0]``,
``cot_duration[175:0]`` (sixteen 11-bit entries), ``cand_list[335:0]``
(sixteen 21-bit candidate words), ``frozen_masks[2047:0]`` (mask m in
``[512m+511:512m]``) and the SFC write port ``sfc_wr_en``,
``sfc_wr_addr[6:0]``, ``sfc_wr_data[63:0]``.

2.4 Soft-bit store
------------------

``cot_softbit_store`` takes the write port of ingress and a read port
``sb_rd_en``, ``sb_rd_buf``, ``sb_rd_addr[7:0]`` from rate recovery, and
returns ``sb_rd_data[59:0]`` one cycle after the read.

2.5 DMRS search
---------------

Inputs: the DMRS beat stream of ingress, ``occ_slot_num``, ``occ_end``,
``occ_abort``, and the configuration fields it uses. Outputs:
``dmrs_ready``, ``dmrs_busy``, and the pulse ``dmrs_result_valid`` with
``dmrs_pass[23:0]`` (CCE c passed) and ``dmrs_present[4:0]`` (subband
present), given within 64 cycles of ``occ_end`` for the occasion that it
ends. Accumulators restart at the next ``dmrs_first``.

2.6 Rate recovery
-----------------

Inputs: the pulse ``rr_start`` with ``rr_buf``, ``rr_cce_start[4:0]``,
``rr_al_log2[2:0]``, ``rr_n_code[2:0]`` and ``rr_k[7:0]``, and the soft-bit
read data. Outputs: the soft-bit read port, the channel bank write port
``chan_wr_en``, ``chan_wr_addr[5:0]``, ``chan_wr_data[63:0]`` (layout of the
function specification, section 2.1), ``rr_busy`` and the pulse
``rr_done`` after the last write.

2.7 Polar decoder
-----------------

Inputs: the pulse ``occ_start`` with ``occ_pass[23:0]`` and
``occ_base[15:0]`` (section 6 of the interface specification), the
candidate list, ``num_candidates``, ``num_cce``, ``frozen_masks``,
``sfi_rnti``, ``rr_done`` and the channel bank write port, which it passes
to the channel bank wrapper that it holds. Outputs: the rate recovery
command, ``dec_busy``, and for each candidate in list order a pulse
``cand_valid`` with ``cand_status[1:0]`` (0 failed, 1 passed, 2 pruned,
3 abandoned), ``cand_cycles[11:0]`` and ``cand_payload[127:0]`` (bit i is
payload bit a(i), zero above A), followed by the pulse ``occ_done``.

The decoder decides information bits in interleaved order. Its
``cot_dec_interleaver`` holds the 164-bit register of table entries still
to come, the write select, the CRC constant and RNTI bit of the current
entry and the shared register that ends at ``C(K)``; ``cot_dec_crc``
holds each path's payload and syndrome (block specification, section
4.1). A candidate whose k lies outside 36 to 152, or whose mask holds
another number of information positions than k, ends failed.

2.8 Map engine
--------------

Inputs: ``occ_end``, ``occ_buf``, ``occ_slot_count``, ``occ_abort``, the
DMRS result, the decoder results, the timebase, the DRS request and the
configuration. Outputs: ``occ_start``, ``occ_pass``, ``occ_base`` to the
decoder, ``buf_release`` and ``buf_release_id``, ``occ_pending``,
``clear_done``, ``drs_req_ready``, and the record port to egress:
the pulse ``rep_start`` with ``rep_count[3:0]`` one cycle ahead of a
report's first ``rec_valid``, then ``rec_valid``, ``rec_data[63:0]`` and
``rec_last``, one record a cycle.

The occasion table ``cot_map_occasions`` holds one entry for each
soft-bit buffer: the report timer, the ring slot (the low five bits of
the occasion's slot n), the age in slots, and the decoding and update
state. The age is loaded at ``occ_end`` and counts every slot strobe
after it, saturating, so C - n is never taken modulo 256. The table
raises the report request at the read and the report guard 61 cycles
before it, both on the report timer (section 3).

The sequencer ``cot_map_sequencer`` owns the map port and starts one
operation at a time, in this order:

1. A report read.
2. The rest of an update sequence already started, which runs to its end.
3. A DRS write.
4. A slot end, with its slot report.
5. A new update sequence.

While the guard is raised it starts nothing but the report read. A DRS
write is addressed to the slot that was current when the report
transferred, which the sequencer latches as the request arrives, so a
slot strobe before the write does not move it. A DRS write with an
effect or a write of an update sequence into a slot that an occasion
report has read clears that slot's reported flag, and the slot is then
reported at its end. At the update
take the sequencer latches the occasion's age and the symbol index
together, and the COT count is formed from both. Every symbol strobe
after the take decrements the count, so a slot strobe on the update edge
gives the count of one order or the other.

2.9 Egress
----------

``cot_egress`` admits or drops each whole report at ``rep_start`` by the
free entries of its 12-record FIFO, sets the overflow flag as the
interface specification states, and drives the east port through a
two-entry skid slice whose load enables ``m_axis_tready`` drives.

3 Report depth
==============

The report latency of the interface specification is made up of fixed
register stages. The table counts them in rising edges from the edge at
which the tlast beat transfers on the west stream (edge 0), for a report
that finds the record FIFO and the east slice empty.

.. table:: Report latency stages

   ======  ==========================================================
   Edge    Stage
   ======  ==========================================================
   0       Ingress input flops capture the tlast beat
   1       Ingress registers the ``occ_end`` pulse
   2       The map engine samples ``occ_end`` and loads the report timer with 2
   47,995  The report starts after the timer has reached 47,994. The slot is
           latched and the read of subband 0 is presented to the map RAM
   47,996  The map RAM samples the read, and ``rep_start`` is registered
   47,997  The record register (``rec_valid``, ``rec_data``) loads the word
   47,998  Egress writes the record into its FIFO
   47,999  The east slice output register loads it, so ``m_axis_tvalid`` rises
   48,000  First edge that samples ``m_axis_tvalid`` high
   ======  ==========================================================

The depth D from the start of the report to the first edge that samples
``m_axis_tvalid`` high is therefore 5, and the report starts at cycle
48,000 - D = 47,995 of the occasion. A report with no subband has the
summary record in the place of the first map record, with the same depth.

Because the report read must find the map port free, no other map
operation starts at the sequencer from 61 cycles before the read of a
pending occasion's report. Every other operation takes at most 11
cycles, and the update sequence pauses between its read-modify-writes.
The guard is timed at the sequencer, while the interface specification
states its windows at the ports (sections 7.3 and 8). A DRS report
reaches the sequencer two edges after its transfer and a slot strobe
three edges after its edge, so the 61 cycles hold both windows at the
pins. A DRS report that transfers more than 64 cycles before the read is
in the report, and a slot end more than 64 cycles before the read does
not wait for it.
