#!/usr/bin/env python3
# =============================================================================
# dmrs_handover.py : next occasion's DMRS during decoding
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=1010)

# CCEs 0-4 are subband 0, 5-9 subband 1, 10-14 subband 2, 15-19 subband 3, 20-23 subband 4
setup = Setup(num_cce=24, num_subbands=5)
for start in (0, 4, 8, 12, 16, 20):
    setup.candidates.append(Candidate(cce_start=start, al_log2=2, n=8, mask=0, k=100))
for start in (2, 6, 10, 14, 18, 22):
    setup.candidates.append(Candidate(cce_start=start, al_log2=1, n=7, mask=0, k=64))
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j + 2) % 56]) for j in range(128)]

subbands = {0: range(0, 5), 1: range(5, 10), 2: range(10, 15), 3: range(15, 20), 4: range(20, 24)}


def lit(*bands):
    return [c for b in bands for c in subbands[b]]


stim.reset(16, at=1)
stim.configure(setup)
slot_start = 1000
beats = casegen.occasion_length(setup)
stim.later(slot_start, stim.slot, 8)
for s in range(1, 14):
    stim.later(slot_start + s * casegen.SYMBOL_CYCLES, stim.symbol)
stim.flush(until=slot_start)

# A lights subbands 0 to 2
tx = stim.transmit(setup, 1, sfi=1, available=[1, 1, 1, 1, 1], cot=3)
a = stim.occasion(setup, 8, 0, [tx], lit_cces=lit(0, 1, 2), at=slot_start + 2000)

# B's DMRS (subbands 2 to 4) follows A's tlast while A is decoding. Its soft
# bits come later, so that 46,000 - base = 19,300 and eight candidates fit.
gap = 21300 - 64 - beats
tx = stim.transmit(setup, 10, sfi=2, available=[0, 0, 1, 1, 1], cot=4)
b = stim.occasion(setup, 8, 0, [tx], lit_cces=lit(2, 3, 4), at=a + 64, soft_gap=gap)
require(b - a == 21300 - 1, "B spacing")

# C in the next slot, after B's report, lights subband 0 only: a new edge
# against B, though A had it too
stim.later(b + 48500, stim.slot, 9)
stim.flush(until=b + 49000)
tx = stim.transmit(setup, 0, sfi=3, available=[1, 0, 0, 0, 0], cot=5)
c = stim.occasion(setup, 9, 9 & 3, [tx], lit_cces=lit(0), at=b + 49001)
stim.end()

records, model = stim.write()
reports = []
for r in records:
    if casegen.kind(r) == 1 and r.ordinal != 0xFF:
        reports.append([])
    if casegen.kind(r) == 1:
        reports[-1].append(map_fields(r)["burst"])
require(reports == [[1, 1, 1, 0, 0], [1, 1, 1, 1, 1], [1, 0, 0, 0, 0]], "burst edges %r" % reports)
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["decoded"] for s in summaries] == [8, 8, 3], "decoded %r" % [s["decoded"] for s in summaries])
