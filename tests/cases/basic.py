#!/usr/bin/env python3
# =============================================================================
# basic.py : every table, one occasion, one applied DCI
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=101)

setup = Setup(num_cce=16, num_subbands=4, cce_subband=[c // 4 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0,  al_log2=0, n=7, mask=0, k=40),     # puncturing
    Candidate(cce_start=1,  al_log2=0, n=7, mask=0, k=40),
    Candidate(cce_start=2,  al_log2=1, n=8, mask=0, k=100),    # shortening
    Candidate(cce_start=4,  al_log2=2, n=6, mask=0, k=40),     # repetition, N = 64
    Candidate(cce_start=8,  al_log2=3, n=9, mask=0, k=152),    # repetition, N = 512
    Candidate(cce_start=12, al_log2=2, n=6, mask=0, k=40),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([j % 56, (j + 1) % 56]) for j in range(40)]
setup.sfc[9] = casegen.sfc_word([46, 1, 0])

# bring-up
stim.reset(16, at=1)
stim.configure(setup)
stim.beat(casegen.KIND_OTHER, 0x0123456789ABCDEF)
slot_start = stim.slot(13, at=2000)

# one occasion early in slot 13, two DCIs for other RNTIs and one for ours
ours = stim.transmit(setup, 4, sfi=9, available=[1, 0, 1, 1], cot=2)
others = [stim.transmit(setup, 0, rnti=0x1111), stim.transmit(setup, 2, rnti=0x2222)]
end = stim.occasion(setup, slot_num=13, tag=13 & 3, transmissions=[ours] + others, first_symbol=0,
                    at=slot_start + 3000)

# symbol strobes and DRS before the report
for s in range(1, 3):
    stim.later(slot_start + s * casegen.SYMBOL_CYCLES, stim.symbol)
stim.later(end + 20000, stim.drs, 2)
stim.later(end + 30000, stim.drs, 7)
stim.later(end + 30500, stim.drs, 1, detected=False)
stim.end()

records, model = stim.write()
report = records[-5:]
summary = summary_fields(report[-1])
require([casegen.kind(r) for r in records] == [2] * 4 + [1] * 4 + [3], "slot report of slot 0, then the occasion")
require(summary["passed"] == 1 and summary["applied"] == 1, "one DCI applied")
require(summary["pruned"] > 0 and summary["decoded"] > 1, "pruned and failed candidates")
require(map_fields(report[0])["written"] == 1 and map_fields(report[2])["drs"] == 1, "map flags")
