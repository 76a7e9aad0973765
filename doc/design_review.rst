.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=========================
Siaya-COT design review
=========================

The architecture was checked against the requirements in independent
passes that worked concrete cases by reading and arithmetic. Each fault
below came with a failing case. The table gives the case, its severity,
the fix that the specification now carries, and the test or run that
covers it. Bench cases are runs of the top-level testbench
(``+test=NAME``), and unit tests live under ``tests/unit``.

.. table:: Review findings

   ====  ==================================================  ========  ==================================================  ===========================
   No.   Failing case                                        Severity  Fix                                                 Covered by
   ====  ==================================================  ========  ==================================================  ===========================
   R1    Occasions closer than planned: a buffer freed at    serious   Buffer freed when its report issues. Minimum        Bench ``close_occasions``
         decode end lets a third tlast restart its report              spacing stated (interface specification, section
         timer and a report is lost; at 20,000 cycles                  6). Decoder deadline per occasion, abandoned
         apart late candidates change the map after the                candidates flagged, same rule in the model.
         report.
   R2    A registered m_axis_tready cannot run the east      serious   m_axis_tready drives the east skid slice's load     Bench ``backpressure``;
         handshake: a record transfers twice, or is lost              enables in the same cycle, within its 523 ps        port budget in timing
         after tready falls.                                           budget.
   R3    A synchronous reset never reaches flops behind a    serious   Every clock gate is open during reset. The minimum  Bench ``reset``; four-state
         closed clock gate, so the map clear never starts              reset length (16 cycles) covers synchronizer,       reset check
         and tready stays low or unknown.                              gate and reset tree.
   R4    The map ring is never recycled and its index is     serious   Ring indexed by a free-running slot count, words    Bench ``map_ring``
         undefined: stale COT after 32 slots, a long COT               cleared at slot end, writes clipped, COT remaining
         overwrites the current slot, tim_slot_num wraps              per subband in a register, slot latched once per
         at 20.                                                        report.
   R5    Long east back-pressure has no defined outcome and  minor     Reports that find no room are dropped whole; the    Bench ``backpressure``
         would stall the map engine, decoder and west                  first record written afterwards carries the
         stream.                                                       overflow flag.
   R6    A configuration accepted between an occasion's      minor     Configuration accepted only between occasions with  Bench ``config_order``
         DMRS and soft bits changes the candidate list in              the decoder and map update idle; report-time
         flight; a subband-count change lands on an earlier            parameters latched per occasion.
         report.
   R7    The first record leaves 3 to 4 cycles after         serious   Report read at cycle 48,000 - D with D fixed and    Bench ``workload``
         48,000 and varies when a DRS or map write holds the           listed; report reads have absolute priority on      (latency figures),
         single-port map.                                              the map port.                                       ``drs_burst``
   R8    Survivor selection copied partial sums and CRC but  serious   All path state held in flops follows the surviving  Bench ``list_clones``;
         not the LLRs in flops; a cloned path mixes two                parent; only bank-held stages go by pointer.        decoder unit test
         paths' state and the list differs from the model.
   R9    The platform's fakeram models OR each write into    serious   Own overwrite models for the four macro types,      Macro wrapper unit test
         the stored word; the map clear does nothing and               named as the sign-off macro models.
         RTL and gate simulation disagree.
   R10   Stage 3 reads the word that stage 4 finishes        minor     Registered write-through in the bank wrapper; the   Decoder unit test;
         writing in the same cycle; the macro has no                   model returns X on a same-cycle collision.          ``decode_max_cycles``
         write-to-read arc, and 64 bubbles per decode were
         missing from the budget.
   R11   The west band held five units beside two buffers    serious   Bands resized by area; frozen masks and candidate   Placement run, per-band
         at 67 to 76% density against 27% in the east.                 list beside the leaf units.                         density in the floorplan
                                                                                                                           check
   S1    An occasion has no slot of its own: a late DCI      serious   DMRS beats carry a slot tag; the occasion's slot    Bench ``late_occasion``
         lands one slot late, or in a cleared word read as             seeds the Gold sequence and starts the slot
         slot n + 32; a late DMRS gets the wrong Gold seed.            formats; writes to ended slots are discarded.
   S2    The next occasion's DMRS results replace those      serious   Pass flags and presence are stored with the         Bench ``dmrs_handover``
         still in use, pruning a real DCI and moving burst             occasion and handed over at its tlast; burst edges
         edges into an earlier report.                                 reach the map in the occasion's own update.
   S3    A configuration packet after a partial occasion     serious   A configuration beat aborts a partial occasion,     Bench ``config_order``
         hangs the west stream.                                        frees its buffer and flags it; then it waits only
                                                                       for decoding and map update.
   S4    The overflow flag would change a record already     minor     The flag goes into the first record written after   Bench ``backpressure``
         presented on the east port.                                   the drop, never into a queued or presented one.
   S5    Slots without a monitoring occasion are never       serious   A slot report is issued at slot end for every slot  Bench ``map_ring``
         reported.                                                     that no occasion report read.
   ====  ==================================================  ========  ==================================================  ===========================

Recomputation found no fault in the memory depths (216, 63 and 256
words), the cycle budget of 2,264 cycles per candidate and 36,224 per
occasion, the macro area of 3,287 um2, the pin counts, the west port
budget of 648 ps, the bank step at the slow corner, or the 10.5 mW of
macro power. The strap pitch of the power grid is derived in the
specification, section Power grid.
