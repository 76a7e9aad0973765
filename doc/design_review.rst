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

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Occasions closer than planned: a buffer freed at decode end lets a third tlast restart its report timer and a report is lost; at 20,000 cycles apart late candidates change the map after the report.
     - serious
     - Buffer freed when its report is sent. Minimum spacing stated (interface specification, section 6). Decoder deadline per occasion, abandoned candidates flagged, same rule in the model.
     - Bench ``close_occasions``
   * - R2
     - A registered m_axis_tready cannot run the east handshake: a record transfers twice, or is lost after tready falls.
     - serious
     - m_axis_tready drives the east skid slice's load enables in the same cycle, within its 523 ps budget.
     - Bench ``backpressure``; port budget in timing
   * - R3
     - A synchronous reset never reaches flops behind a closed clock gate, so the map clear never starts and tready stays low or unknown.
     - serious
     - Every clock gate is open during reset. The minimum reset length (16 cycles) covers synchronizer, gate and reset tree.
     - Bench ``reset``; four-state reset check
   * - R4
     - The map ring is never recycled and its index is undefined: stale COT after 32 slots, a long COT overwrites the current slot, tim_slot_num wraps at 20.
     - serious
     - Ring indexed by a free-running slot count, words cleared at slot end, writes clipped, COT remaining per subband in a register, slot latched once per report.
     - Bench ``map_ring``
   * - R5
     - Long east back-pressure has no defined outcome and would stall the map engine, decoder and west stream.
     - minor
     - Reports that find no room are dropped whole; the first record written afterwards carries the overflow flag.
     - Bench ``backpressure``
   * - R6
     - A configuration accepted between an occasion's DMRS and soft bits changes the candidate list in flight; a subband-count change lands on an earlier report.
     - minor
     - Configuration accepted only between occasions with the decoder and map update idle; report-time parameters latched per occasion.
     - Bench ``config_order``
   * - R7
     - The first record leaves 3 to 4 cycles after 48,000 and varies when a DRS or map write holds the single-port map.
     - serious
     - Report read at cycle 48,000 - D with D fixed and listed; report reads have absolute priority on the map port.
     - Bench ``workload`` (latency figures), ``drs_burst``
   * - R8
     - Survivor selection copied partial sums and CRC but not the LLRs in flops; a cloned path mixes two paths' state and the list differs from the model.
     - serious
     - All path state held in flops follows the surviving parent; only bank-held stages go by pointer.
     - Bench ``list_clones``; decoder unit test
   * - R9
     - The platform's fakeram models OR each write into the stored word; the map clear does nothing and RTL and gate simulation disagree.
     - serious
     - Own overwrite models for the four macro types, named as the sign-off macro models.
     - Macro wrapper unit test
   * - R10
     - Stage 3 reads the word that stage 4 finishes writing in the same cycle; the macro has no write-to-read arc, and 64 bubbles per decode were missing from the budget.
     - minor
     - Registered write-through in the bank wrapper; the model returns X on a same-cycle collision.
     - Decoder unit test; ``decode_max_cycles``
   * - R11
     - The west band held five units beside two buffers at 67 to 76% density against 27% in the east.
     - serious
     - Bands resized by area; frozen masks and candidate list beside the leaf units.
     - Placement run, per-band density in the floorplan check
   * - S1
     - An occasion has no slot of its own: a late DCI lands one slot late, or in a cleared word read as slot n + 32; a late DMRS gets the wrong Gold seed.
     - serious
     - DMRS beats carry a slot tag; the occasion's slot seeds the Gold sequence and starts the slot formats; writes to ended slots are discarded.
     - Bench ``late_occasion``
   * - S2
     - The next occasion's DMRS results replace those still in use, pruning a real DCI and moving burst edges into an earlier report.
     - serious
     - Pass flags and presence are stored with the occasion and handed over at its tlast; burst edges reach the map in the occasion's own update.
     - Bench ``dmrs_handover``
   * - S3
     - A configuration packet after a partial occasion hangs the west stream.
     - serious
     - A configuration beat aborts a partial occasion, frees its buffer and flags it; then it waits only for decoding and map update.
     - Bench ``config_order``
   * - S4
     - The overflow flag would change a record already presented on the east port.
     - minor
     - The flag goes into the first record written after the drop, never into a queued or presented one.
     - Bench ``backpressure``
   * - S5
     - Slots without a monitoring occasion are never reported.
     - serious
     - A slot report is sent at slot end for every slot that no occasion report read.
     - Bench ``map_ring``
   * - S6
     - Two occasions whose tlast beats come under about 40 cycles apart (tiny CORESETs without DMRS beats) give the later one wrong candidate counts and no map update, because its candidate walk waits for the earlier report time, a few cycles before its own report.
     - serious
     - The block holds s_axis_tready low after each occasion's tlast until edge 63, and an occasion has at least two beats, so tlast beats are at least 64 cycles apart; the model holds the stream the same way. This is an RTL change after the freeze, made for this failing case.
     - Bench ``close_occasions`` (occasions E to H)
   * - S7
     - An occasion without DMRS energy followed 64 cycles later by one with energy: the later one's map update, with its burst edges, must come at its cycle 46,000, before the earlier report reads the slot, but it waited for the later one's candidate walk, which waited for the earlier report time. Found by a search of random legal sequences.
     - serious
     - An occasion whose base leaves no candidate a budget (above 43,600) walks its list as soon as the decoder is free; abandonment still follows base alone. RTL change after the freeze, made for this failing case.
     - Bench ``close_occasions`` (occasions I and J)
   * - I1
     - Interleaver plan: the start value of the per-path syndromes was not given. Started at the CRC register after the 24 ones, as the 1.0 CRC register was, six of six clean codewords at N = 256 and K = 100 fail; left from the previous candidate, the second of three clean candidates fails.
     - serious
     - Every syndrome is cleared at each decode start; the shared register alone starts after the 24 ones.
     - Decoder unit bench (candidates in a row); every bench case
   * - I2
     - Interleaver plan: a mask whose information count differs from k was undefined. The plan loads the entry register from k and steps by the mask, while the model followed the mask (mask of 64 positions with k = 60 passed in the model and failed in the plan) and raised an error on a mask of over 164 positions.
     - minor
     - Such a candidate is decoded and reported failed, in the interface specification (section 3.5), the function specification (section 3.4), the model and the RTL.
     - Bench ``edge_values``; model unit test
   * - I3
     - Interleaver plan: k outside 36 to 152 was undefined although the field holds 0 to 255. At k = 158 the entries 6 to 11 have no payload flip-flop and the hand-off shift is negative.
     - minor
     - Such a candidate is decoded and reported failed, as in I2.
     - Bench ``edge_values``
   * - I4
     - Interleaver plan: the claim that the entry search fits the two cycles between selections had no register or exception behind it, and two selections of one leaf pair are not spaced by the text.
     - minor
     - The search, the write select and the constant select are single-cycle paths from the entry register with no exception (trial synthesis: 533 ps arrival at a 600 ps clock). The entry's constant and RNTI bit are registered one cycle ahead of use, which holds because no selection comes in the cycle after a decode start or another selection.
     - Sign-off ``timing``; assertion ``selections_two_apart`` in the interleaver, run in every bench case; count of close selections in the decoder unit bench
   * - I5
     - Interleaver plan: the README still listed the interleaver as missing, the RNTI bit was called a constant, and the plan gave no area figure.
     - minor
     - Texts corrected; the area of the trial synthesis is given in the specification, section 4.1.
     - None (documents)

   * - G1
     - SRAM gates: the 50 ps lead is measured against the nearest leaf of clk_core, but the registers that drive the macro inputs sit behind unit gates, so against them the lead is 23 to 67 ps at FF and 67 to 153 ps at SS, and the channel bank's worst hold path kept 12.3 ps of it.
     - moderate
     - The lead is kept against the nearest leaf, which the tree stage can measure as it builds, and held to 50 to 70 ps. Hold on the macro inputs is met with no hold cell and setup with at least +30.8 ps (route-8). Specification, section 5.1, gives the lead against the launching registers and each macro's slack.
     - Sign-off ``slack``, runs route-8 and clean-3; stage hold-cell report
   * - G2
     - SRAM gates: the path banks' write data lose the lead at SS. At global route of gates-4 the twelve worst setup ends were path-bank write data (+27.4 ps); the plan's claim of at least 173 ps on the macro inputs was wrong.
     - moderate
     - Claim removed. The routed figures are +30.8 to +46.5 ps on the path banks (run route-8), where path bank 3's write data is the block's worst setup path.
     - Sign-off ``slack``, runs route-8 and clean-3
   * - G3
     - SRAM gates: gates take their clock from high branches, up to 159 um away. In route-7 the gate clock pins reach 98.7 ps of slew at SS and the LLR banks' two clock pins, on one ICGx4, 121 ps at SS (51 ps at FF), against 20 to 35 ps in release 1.1.
     - moderate
     - Each gate drives a clock buffer at its macro's pins, takes the nearest branch that gives a lead of 50 to 70 ps, and reaches a branch over 50 um away through a repeater halfway. In route-8 the gates' clock pins have at most 25.6 ps at SS, but the channel bank's 64.5 ps on the net of the decoder's unit gate, and the macros' clock pins at most 50.1 ps.
     - Extractions of route-7 and route-8 (runs records route-7 and gates)
   * - G4
     - SRAM gates: with no branch above the nearest leaf the tree stage left a gate unconnected, and with too few branches it kept a lead short of 50 ps without a word.
     - minor
     - The stage stops on either.
     - Stage run with a lead of 500 ps stops on the occupancy map's gate
   * - G5
     - SRAM gates: the plan said that the gates have no reset term and that macros see no edge in reset, and gave no latency for the gated clocks.
     - minor
     - Section 5.1 reworded: the unit enables carry the reset, an access in flight at reset still happens, and the latencies are given.
     - None (documents)
   * - G6
     - SRAM gates: no test showed that one gate on clk_core with the unit enable equals a gate behind the unit's gate. The unit bench ties the unit enable high, and no bench case has an access while a unit gate is closed.
     - minor
     - Cascade bench added: the gated wrappers against release 1.1's wrappers behind a unit gate, from power-up unknowns, with closed unit gates, resets in mid-access and scan stretches.
     - ``make -C tests/unit/macros cascade``; fails on a wrapper without the unit enable
   * - G7
     - SRAM gates: the unit enable puts the reset synchronizer on the worst enable path of six gates.
     - none
     - None needed: the gate enables keep at least 189 ps of setup at SS and 145 ps of hold at FF (gates-4).
     - Sign-off ``slack``
   * - L1
     - Limits of release 1.3: the size check allowed 1.5 times the setting ``cells``, so a delay-mapped synthesis could reach 150,000 cells.
     - serious
     - Both grades' limits set a size ratio of 1.0 (at most 100,000 synthesized cells).
     - Sign-off ``size`` in the whole run of each grade
   * - L2
     - Limits of release 1.3: a 1 GHz power bound that scaled the leakage with the clock could never bind.
     - serious
     - 1 GHz bound 5.59 mW above its macro figures (1.2's dynamic power at 1 GHz with its leakage kept, plus 10%); the 900 MHz bound, 5.17 mW above them, binds the layout (specification, section 14.1).
     - Power goals of both configurations
   * - L3
     - Limits of release 1.3: the typical-only SRAM views were derated by 10% where the kit's cells are 1.31 to 1.42 times slower at SS, so a read was signed off 46 to 70 ps optimistic.
     - serious
     - Both grades derate the macros by 35%, early and late; SRAM path figures are estimates in the integration datasheet.
     - Sign-off ``sdc`` and every SRAM path at SS in both grades (run grade-0 re-timed release 1.2 under it)
   * - L4
     - Limits of release 1.3: the drop budget was spent twice, and the 1 GHz grade's active macros draw 10/9 of the 900 MHz figures.
     - serious
     - The 1 GHz limits scale the macro figures by 10/9; the datasheet gives the top's share from the larger of the two grades' drops.
     - Sign-off ``ir`` of both grades; integration datasheet, section Power
   * - L5
     - Restating release 1.2's missed power target after the fact would rewrite a recorded result.
     - minor
     - The 1.2 row stays a miss against 11.0 mW, with its cause and its figure above the macro figures (4.70 mW against half of 1.1's 11.82 mW).
     - README, release history
   * - L6
     - The bench and the power workload take the period from the design description, and the power check needs the SDC's period within 1%.
     - minor
     - The 1 GHz configuration has its own design description at 1.000 ns, written with its SDC and configuration by ``scripts/grade_1ghz.py``.
     - Sign-off ``bench`` and ``power`` of the 1 GHz configuration; CI compares the written files
   * - L7
     - ``m_axis_tready`` reaches the east slice's load enables in the same cycle and was estimated at -16.5 ps at 1 GHz.
     - minor
     - A class of its own in the measure (run grade-0: +13.7 ps at 1 GHz on release 1.2's layout).
     - Port paths in both grades' sign-off; ``make grade-paths``
   * - V1
     - Closing the faster grade does not close both: the first layout at 1 GHz (grade-1) routed 487,074 um against the 900 MHz grade's bound of 484,277 um, 18,676 um of the growth on M5 to M7.
     - serious
     - Synthesis maps for the primary grade and the layout is placed and repaired at 1 GHz (grade-3: 6% less global-route wire). Every trial is judged on the primary grade's goals as well as on slack.
     - Sign-off ``routing`` and ``goals`` of the primary grade (route-10, clean-4)
   * - V2
     - The 35% derate moved every macro read arc by 54.5 ps: the occupancy map's read hold at SS fell from +70.4 to +15.9 ps, the block's worst hold at SS, and the SRAM gates' lead is bounded only by input hold at FF.
     - minor
     - Section 14.2 corrected; the lead is bounded by the map reads' hold at SS as well as by the macro inputs' hold at FF (sections 5.1 and 14.3).
     - Sign-off ``slack`` hold at SS in both modes and grades
   * - V3
     - The 35% derate covered the macro arcs but not their setup checks: path bank 3's write still took a 50.0 ps setup time, 15.5 to 21 ps optimistic on the plan's own premise.
     - minor
     - Both func SDCs and the shift SDC derate the macros' setup checks late by 35%; hold checks keep the view's figure, since an early derate would shorten them.
     - SRAM write paths at SS in both grades (setup time 67.5 ps), ``make grade-paths``
   * - V4
     - The plan's power argument was wrong: a tenfold rise of the 0.09 mW cell leakage exceeds the 0.47 mW left under the 900 MHz bound.
     - minor
     - The plan rests on the measured trials and runs the power check of both grades on each (grade-1: 15.31 and 16.87 mW).
     - Sign-off ``power`` of both grades
   * - V5
     - The plan expected a few hundred more SLVT cells; grade-1 had 1,541 more (6.8%).
     - minor
     - Estimate replaced by the measured share.
     - Own check of the SLVT share
   * - V6
     - The fallback of a 10 ps cut in the SRAM gates' lead would take three gates below the tree stage's 50 ps floor, and the stage would stop.
     - minor
     - Fallback restated as a lower ``MACRO_CLOCK_LEAD`` bounded by the measured input hold at FF and the read hold at SS. Not needed: no SRAM path failed.
     - Tree stage log; hold of macro inputs at FF and map reads at SS
   * - V7
     - ``m_axis_tready`` ends at a clock gate's enable, whose clock arrives about 100 ps before the mean register arrival that its budget counts from, so the real room at 1 GHz is about 310 ps, not 412 ps.
     - minor
     - Section 14.1 gives the room against the gate's clock; the class stays apart in every measure.
     - Sign-off setup of ``m_axis_tready`` at SS in both grades
   * - V8
     - Neither mode times ``scan_en``: both hold it by case analysis, so its fall at the scan flip-flops and gate test pins before the first functional edge is unchecked, as in release 1.2.
     - minor
     - Release 1.4: mode shift leaves ``scan_en`` free with the scan ports' budget, so its fall is timed into 11,413 scan enables and 1,319 clock gate test pins; the functional inputs, which now reach their registers in that mode, have a crossing entry of their own there.
     - Sign-off of the base (run base-1): ``scan_en`` setup +6,636.5 ps at SS, hold +41.1 ps at FF, ``crossings``, ``sdc`` and ``constrained`` passed
   * - V9
     - The specification and the datasheet still gave a 10% macro derate and one period, and section 5.1 claimed that the derate scaled the macro hold check.
     - minor
     - Sections 1, 3, 5, 5.1 and 8 and the datasheet updated to 35% and both grades.
     - Reading of the documents; sign-off ``sdc`` of both grades
   * - V10
     - The class script looked up bus ports with escaped brackets and stopped on the first bus port (STA-0511).
     - minor
     - Bus ports and macro pins are looked up unescaped where the escaped name finds nothing.
     - ``make grade-paths`` on route-10 and clean-4
   * - E1
     - The early tlast transfer has a second trigger that needs no buffer wait: an occasion [DMRS beat, soft-bit beat with tlast] with both buffers free. The tlast beat transfers at the next edge and waits about 110 cycles in the slice while the Gold sequence is seeded, so its report leaves about 48,110 cycles after its last soft bit. A fix in the take rules acts a cycle late, because ``s_axis_tready`` is registered.
     - serious
     - The triggers were listed from the RTL first (interface specification, section 3.8), and the fix is a rule on the next state of ``s_axis_tready`` that reads the west pins (section 3.9 of the ECO's copy). One occasion for each trigger.
     - Bench ``close_occasions`` of the ECO (occasions K to R), failing on the base at RTL
   * - E2
     - The bench allows twelve runs and all twelve are taken, so a thirteenth run for the new occasions fails the design and bench checks of both ECO configurations.
     - serious
     - The occasions join ``close_occasions``; the ECO's case patch extends its generator, which writes the stimulus and expected data in the patched copy. The locked case files stay as they are.
     - ``design`` and ``bench`` of both ECO configurations
   * - E3
     - A spare flip-flop kept from resizing stops the tree builder, one off the chains breaks full scan, and a frozen exception for an unused flop fails the frozen check.
     - serious
     - No spare flip-flop. Frozen exceptions only for the nets that the ECO changes.
     - Base sign-off (scan, clocks); ``frozen`` of both ECO configurations
   * - E4
     - A plain incremental detailed route on the routed database moves neighbouring nets and clock trunks, and holding M1 needs ``layers`` in the frozen table, which sees the vias at the spare pins.
     - serious
     - Only the ECO's nets are routed, with every other net held as special wiring in a session from the DEF, and spliced back; M1 is held through ``layers`` with the touched nets excepted; the timing is compared endpoint by endpoint with the base.
     - ``frozen`` (base_layers, layers, clock_tree) and timing of both ECO configurations; the ECO's endpoint comparison
   * - E5
     - The ECO configurations carried the locked limits but not the base's bounds on power, wire and cell area, so the layout that ships would go unchecked against them.
     - minor
     - The ECO configurations repeat the base's goals beside their own.
     - ``goals`` of both ECO configurations
   * - E6
     - The ready rule changes port cycles in a locked case (``close_occasions``), while the documents said that port cycles were unchanged.
     - minor
     - The interface specification, the model and the integration datasheet name the changed handshake cycles.
     - Bench of the ECO
   * - E7
     - The kit may lack a cell of a listed spare function.
     - minor
     - The spare script picks each function's cell from the libraries by its Liberty function, and stops if one is missing.
     - Placement stage log; own spare check
   * - T1
     - The first form of the fix left one trigger that release 1.3 allowed: a later DMRS symbol of one or two beats just before the tlast (occasion P, 48,211 cycles on the base), and forbade it by a new source rule, which narrowed the interface.
     - minor
     - The rule compares the symbol on the pins with that of the last beat taken and holds the edge after a captured DMRS beat, so no source rule is needed; 20 gates instead of 10.
     - Occasion P of bench case ``early_tlast`` at 48,000; the random west-slice benches of the fix, 0 late takes in 3,600 occasions
   * - T2
     - The acceptance text said that no beat transfers while both buffers are owned; the beat at edge 1 after a tlast still does and waits in the slice.
     - minor
     - Interface specification, section 3.7, names the exception.
     - Reading; a reset in the middle of each new stall, simulated at 40 points, reported at 48,000
   * - T3
     - The gate form of the first fix read a net for ``dmrs_take`` that does not exist alone in the netlist, and the nearest net differs from it for a tlast on a DMRS beat, so the equivalence check could fail.
     - minor
     - The final rule reads no ``dmrs_take``; every net is found by query and the ECO netlist is proved equal to the patched RTL.
     - Equivalence of the ECO (the project's and the sign-off's ``equiv``, ``rtl``)
   * - T4
     - A reserved beat whose ``tuser[5:2]`` equals the next symbol's index, taken just before a later symbol's first beat, hides that symbol from the rule; a tlast within two beats then waits for the seeding (48,112 cycles).
     - minor
     - ``dmrs_symbol`` is loaded on DMRS takes alone, so the compare sees the last DMRS symbol; 9 more spare gates (a hold multiplexer per bit and its select) in front of the register, which keeps its clock gate.
     - Occasion S of bench case ``early_tlast``: 48,000 cycles at RTL and on both netlists (run eco-2), 48,211 on release 1.3's logic at RTL and on both netlists (run eco-2, defect section); the second reviewer's benches, 0 late takes in 218,813 tlast handshakes
   * - T5
     - A configuration packet of one beat (a header with tlast and no data beat) waiting in the slice lets the DMRS beat behind it be taken from the slice a cycle later, unseen by every term of the rule, and a tlast beat then transfers during the seeding (48,112 cycles; up to 402 cycles late with aborts).
     - minor
     - Not fixed: the interface specification, section 3.3, forbids such packets. It is listed as a trigger of an illegal source in section 3.8. Holding ready while a DMRS beat waits in the slice would close it with a few spare gates.
     - The second reviewer's west-slice bench with one-beat packets allowed (69 late takes in 5,000) and a directed case at the top; no case of the project's bench
   * - T6
     - Every register takes the reset synchronously, so ``s_axis_tready``, ``drs_tready`` and ``m_axis_tvalid`` keep their values up to the first edge after ``rst_core_n`` falls, while the interface specification said they were low in reset. Release 1.3 behaves the same.
     - minor
     - Superseded by row M5: the ready outputs are now gated with the reset.
     - Reading; the first reviewer's top-level bench flags the edge; the reset bench of row M5
   * - D1
     - The case generator fixed the list size at 4 and wrote stimulus and expected records together, so the derivative's expected records had no tool. At L = 2 the ``list_clones`` script stops: its slip seeds name path slots 2 and 3, and its codewords were chosen to need four paths, so at L = 2 all eight list-only codewords fail as with one path and the run no longer tests the list.
     - serious
     - A script writes the expected records of every other case again from its stimulus, checked byte for byte, with the model at L = 2. The generator takes the list size as a parameter, and ``list_clones`` is drawn at L = 2: codewords that fail with one path and pass with two, ties, slips in slots 0 and 1 (block specification, section 17.1).
     - The derivative's bench and gate simulation (runs l2-1 and clean-7); ``make l2-list-spoiled``, on which a survivor selection that keeps only the best child fails ``list_clones``
   * - D2
     - The west band keeps all its logic and both soft-bit buffers while the core height drops from 128 to about 112 um: at the base's band edge (57.4 um) its density rises from 49.6% to about 60%, and at the base's share of the width (0.321) to about 75%, past the floorplan check's 60% per band.
     - minor
     - Band edges derived again by area at the derivative's height: 64.8, 59.5 and 33.8 um (block specification, section 17.3).
     - Per-band density in the floorplan check on the derivative's placement: 49.6%, 53.0% and 46.2% (runs l2-1 and clean-7)
   * - D3
     - The derivative's views carried the cell name siaya_cot, as release 1.4's do, so a chip or library holding both products has two different cells of one name.
     - minor
     - The hand-off views name the cell siaya_cot_l2; sign-off keeps the top module siaya_cot.
     - The derivative's hand-off check, which reads the views under the new name and fails on a view that carries another (``make l2-handoff-check``, runs l2-1 and clean-7)
   * - M1
     - A DRS detection that transfers after an occasion report has read its slot is written into the slot and cleared at its end, with no slot report, so no record carries it; one held behind a report read is written into the next slot, already read, after its own slot's report was sent; one that transfers 65 or 66 cycles before a read misses the report, because the guard counted on the report timer lasts 66 cycles at the port.
     - serious
     - A DRS write with an effect into a read slot gives it its slot report at the end; a pending DRS write goes before a pending slot end and goes to the slot of its transfer; the guard starts 61 cycles before the read at the sequencer (interface specification, sections 4, 7.3 and 8).
     - Bench cases ``drs_burst`` (its records regenerated), ``drs_after_read`` and ``report_windows``; the map unit bench's held-DRS phases; faults ``drs_after_read``, ``held_drs_slot`` and ``guard_early`` of the sign-off configuration
   * - M2
     - A slot strobe 65 to 67 cycles before a report read waited for the report, for the same cause as the late DRS reports of row M1.
     - minor
     - The same guard: a slot strobe sampled 65 or more cycles before the read ends its slot, with its slot report, first (interface specification, sections 7.3 and 8).
     - Bench case ``report_windows``; fault ``guard_early``
   * - M3
     - With a slot strobe at the map update's edge, the sequencer latched C - n before the strobe and read the symbol index after it, so the COT count came one slot too long (452 for 438).
     - serious
     - The slot age and the symbol index are latched together at the start of the update, and every later symbol strobe decrements the count (interface specification, section 7.2).
     - The map unit bench's sweep of the strobe over 17 edges around the update; fault ``cot_tear``
   * - M4
     - The occasion's slot was an 8-bit count, so C - n was taken modulo 256, and an update 256 or 257 slots after slot n set the burst flag, wrote the DCI into the live slot and set the COT count.
     - minor
     - Ingress and the occasion table carry the occasion's age in slots, saturating at 255 (interface specification, section 7.2).
     - Bench case ``slot_age``; fault ``slot_age_wrap``
   * - M5
     - The ready outputs took the reset synchronously, so at the first edge after ``rst_core_n`` fell a source saw a transfer that the block dropped; a lost configuration header lets its data beats be decoded as a header, which can write any table, the SFC table among them.
     - serious
     - ``s_axis_tready`` and ``drs_tready`` are gated by a reset synchronizer of their own, set at once by ``rst_core_n``; the path is bounded to 800 ps with the output budget counted in (interface specification, section 9).
     - The reset bench of the ready outputs (``tests/reset_ports``); fault ``ready_in_reset``
   * - M6
     - The mend of row M1 counted DRS writes alone. A burst flag or DCI field that a map update writes into a slot after an occasion report has read it is cleared unseen when that slot ends before the next report reads it, which happens in about one slot end in 25 at the workload's spacing.
     - serious
     - Every write into a read slot, each read-modify-write of an update sequence as well as a DRS write with an effect, clears its reported flag, so the slot gets its slot report at its end; the model keeps the same rule (interface specification, section 7.3).
     - Bench case ``update_after_read``; the map unit bench, whose reference keeps the same rule; fault ``update_after_read`` of the sign-off configuration

Recomputation found no fault in the memory depths (216, 63 and 256
words), the cycle budget of 2,264 cycles per candidate and 36,224 per
occasion, the macro area of 3,287 um2, the pin counts, the west port
budget of 648 ps, the bank step at the slow corner, or the 10.5 mW of
macro power. The strap pitch of the power grid is derived in the
specification, section Power grid.

The review of the interleaver plan also worked the syndrome test against
the model's CRC check (9,600 blocks, K from 24 to 164, with and without
bit errors) and a bit-level model of the planned registers against the
model's decoder (668 decodes, every K from 36 to 152), and found them
equal. It found the added decode cycles to be none and the cell estimate
plausible (2,465 cells in a trial synthesis, utilization about 1.4 points
higher). The built RTL was then run against it: the decoder unit bench
decodes 428 to 433 candidates at each list size, with survivor copies
across path slots, abandoned and pruned candidates, candidates out of
rule and four resets inside a decode, each followed by candidates that
decode as the model does, and every bench case passes. Synthesis of the
release netlist gave 2,832 cells more than release 1.0 (57,069 against
54,237) and 1.5 points more utilization at the floorplan (54.5% against
53.0%); the decode cycles did not change (2,123 at most in the
workload).

The SRAM clock gates were reviewed against the requirements of release
1.2 and the plan of the block specification, section 5.1, once the RTL,
the tree stage and a global route (run gates-4) stood. The review ran the
top-level testbench, the unit benches and a cascade bench of its own
(800,024 compares, 0 mismatches, which fails on two planted faults), and
read the tree and the timing at global route. It found no fault in the
function: a read in the first cycle after an idle stretch, the ping-pong
switch of the soft-bit buffers, the map engine's read-modify-write, the
order of SFC writes and reads, the gate latch phase and power-up unknowns
behave as in release 1.1, the register file's two clock pins differ by
0.6 ps, and every macro input kept at least 15.9 ps of hold at FF and
every macro output 113 ps. It did not run detailed routing, power, the
scan shift check or the gate-level simulation; those ran in route-7.

The plan of release 1.4 (spare cells, the exit from shift and a
metal-only fix of the early tlast transfers) was reviewed by reading, with
no tool run (rows E1 to E7). The list of early tlast transfers and the
fix were then reviewed by a reviewer who had no part in them, against the
requirements, the interface specification and the west slice's RTL, with
simulations of their own (a random bench of the west slice, directed cases
at the top and the locked bench): rows T1 to T3. The extended fix was not
reviewed afresh; the reviewer's benches were run on it, and they found
the case of row T4. Its fix, loading ``dmrs_symbol`` on DMRS takes alone,
was then reviewed by a second reviewer who had no part in it, against the
requirements, the patched interface specification and RTL, with a west
slice bench of their own (4,500 random runs of 50 occasions with reserved
beats, aborts and resets, 0 late takes), a comparison of DMRS search's
seeds, accepts and results between both forms, and directed cases at the
top: rows T5 and T6. The reviewer ran neither the netlists nor the
project's bench.

The plan of Siaya-COT L2, the derivative at list size 2, was reviewed by
reading and arithmetic, with no tool run (rows D1 to D3). Each row is
covered by a run of the derivative.

The faults of rows M1 to M6 were shown in simulation at the ports of the
logic that release 1.4 and Siaya-COT L2 share. Each mend has a test that
fails on the logic before it and passes after it, and the sign-off's
faults check plants each fault back and requires its test to fail. The
mends need flip-flops, so both products were laid out again.

The limits of release 1.3 carry the fixes of a review of the speed-grade
plan made by reading and arithmetic, with no tool run (rows L1 to L7). The
plan of the block specification, section 14, was then reviewed apart
from its making, against the requirements, the limits, run grade-0 and
the first layout at 1 GHz (grade-1), with sign-off runs of its own (power
and drop at 1 GHz, routing, the constraint checks) and the class script
on both grades (rows V1 to V10). The review found the layout closing
both grades' timing, hold at FF positive after the Vt swap, the leaf loop
at +64.6 ps at SS at 1 GHz and the port budgets met, and recomputed the
power bounds, the macro figures and the port arithmetic. It did not run
DRC, LVS, equivalence, the gate-level simulation or the hand-off views on
the trial; those ran in route-10 and clean-4.
