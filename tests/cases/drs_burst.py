#!/usr/bin/env python3
# =============================================================================
# drs_burst.py : DRS reports and burst edges over four occasions
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=1111)

# CCE c is in subband c / 4, subbands 0 to 3 reported
setup = Setup(num_cce=16, num_subbands=4, coreset_symbols=1, cce_subband=[c // 4 for c in range(24)])
for start in range(0, 16, 4):
    setup.candidates.append(Candidate(cce_start=start, al_log2=2, n=8, mask=0, k=72))
for start in range(2, 16, 4):
    setup.candidates.append(Candidate(cce_start=start, al_log2=1, n=7, mask=0, k=48))
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j + 17) % 56]) for j in range(128)]


def lit(*bands):
    return [c for b in bands for c in range(4 * b, 4 * b + 4)]


stim.reset(16, at=1)
stim.configure(setup)

# Slot 1 ends after B's report, C and D fall in slot 2
stim.strobes(1000, 1, 73000, first_number=1)
stim.strobes(74000, 1, casegen.SLOT_CYCLES, first_number=2)
stim.flush(until=1000)

# B has no DMRS beats, so every candidate is pruned and nothing of B can
# stall the west stream and move A's DRS reports against A's report read.
# D can stall by up to 1,024 cycles ahead of C's report, so C's early DRS
# report keeps that much more distance.
plan = [
    (3000,  1, (0, 1),    0),     # A
    (25000, 1, None,      None),  # B, every candidate pruned
    (76000, 2, (0, 1, 2), 2),     # C, edges on 0 to 2 again after B
    (98000, 2, (1, 3),    3),     # D, a new edge on 3 only
]
# (subband, detected, cycle after tlast); the report read is near 48,000
drs_plan = {
    0: [(2, True, 47800), (3, True, 48100)],
    1: [(1, True, 47200), (2, False, 47500), (5, True, 47850), (0, True, 48200)],
    2: [(3, True, 46000), (1, True, 48150)],
    3: [(2, True, 47750)],
}
ends = []
for i, (start, slot, bands, index) in enumerate(plan):
    txs = [stim.transmit(setup, index, sfi=i, available=[1, 1, 0, 1], cot=i)] if index is not None else []
    stim.flush(until=start)
    end = stim.occasion(setup, slot, slot & 3, txs, lit_cces=lit(*(bands or ())), at=start + 1,
                        dmrs=bands is not None)
    ends.append(end)
    for subband, detected, offset in drs_plan[i]:
        stim.later(end + offset, stim.drs, subband, detected=detected)
stim.end()

records, model = stim.write()
reports = []
for r in records:
    if casegen.kind(r) == 1 and r.ordinal != 0xFF:
        reports.append([])
    if casegen.kind(r) == 1:
        f = map_fields(r)
        reports[-1].append((f["burst"], f["drs"]))
require([[b for b, d in rep] for rep in reports] == [[1, 1, 0, 0], [1, 1, 0, 0], [1, 1, 1, 0], [1, 1, 1, 1]],
        "burst edges %r" % reports)
require([[d for b, d in rep] for rep in reports] == [[0, 0, 1, 0], [0, 1, 1, 1], [0, 0, 0, 1], [0, 1, 1, 1]],
        "DRS flags %r" % reports)
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require(summaries[1]["pruned"] == 8 and summaries[1]["applied"] == 0, "B fully pruned")
