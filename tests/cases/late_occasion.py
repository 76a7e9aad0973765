#!/usr/bin/env python3
# =============================================================================
# late_occasion.py : occasions whose slot tag points to an earlier slot
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=909)

setup = Setup(num_cce=12, num_subbands=2, coreset_symbols=2, cce_subband=[c // 6 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=80),
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=80),
    Candidate(cce_start=8, al_log2=2, n=8, mask=0, k=80),
    Candidate(cce_start=0, al_log2=3, n=9, mask=0, k=152),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([j % 56, (j + 10) % 56, (j + 20) % 56, (j + 30) % 56]) for j in range(128)]

stim.reset(16, at=1)
stim.configure(setup)

# Slot 17 is short and slot 18 long, so that A's update falls in slot 18
starts = [1000, 21000, 81000, 91000, 101000, 111000, 121000, 131000, 141000, 151000]
numbers = [17, 18, 19, 0, 1, 2, 3, 4, 5, 6]
for start, stop, number in zip(starts, starts[1:], numbers):
    stim.strobes(start, 1, stop - start, first_number=number)

# A carries the DMRS of symbols 12 and 13 of slot 17 but arrives after the
# strobe of slot 18. The first of its four slot formats is discarded.
stim.flush(until=starts[1] + 200)
tx = stim.transmit(setup, 1, sfi=40, available=[1, 0], cot=9)
a = stim.occasion(setup, 17, 17 & 3, [tx], first_symbol=12, lit_cces=range(4, 8), at=starts[1] + 201)

# B arrives in slot 0 with the tag of slot 18, two slots back
stim.flush(until=starts[3] + 4000)
tx = stim.transmit(setup, 3, sfi=3, available=[0, 1], cot=12)
b = stim.occasion(setup, 18, 18 & 3, [tx], first_symbol=0, lit_cces=range(0, 8), at=starts[3] + 4001)
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["applied"] for s in summaries] == [1, 1], "both DCIs found with the tag's Gold seed")
occasion_a = [map_fields(r) for r in records if casegen.kind(r) == 1][:2]
require(occasion_a[0]["slot_num"] == 18 and occasion_a[0]["symbols"] == casegen.slotformat.symbols(50),
        "A's report shows the second format in slot 18")
slot_19 = [map_fields(r) for r in records if casegen.kind(r) == 2 and map_fields(r)["slot_num"] == 19]
require(slot_19 and slot_19[0]["symbols"] == casegen.slotformat.symbols(4), "third format in slot 19")
